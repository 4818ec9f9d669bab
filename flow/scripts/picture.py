# Layout picture from the shapes that picture.tcl writes

import pya

colors = {
    "core": 0xf4f4f4,
    "macro": 0x7f8fa6,
    "tap": 0xc8c8c8,
    "logic": 0x3c8dbc,
    "buffer": 0x8cc152,
    "flop": 0xe9573f,
    "gate": 0x000000,
    "pin": 0xf6bb42,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tou")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colors, 1)}
for line in open(shapes_file):
    kind, *numbers = line.split()
    if kind not in layers:
        continue
    x0, y0, x1, y1 = (float(number) for number in numbers)
    top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for kind, color in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(colors).index(kind) + 1}/0@1"
    node.fill_color = color
    node.frame_color = color if kind not in ("core", "macro") else 0x404040
    node.dither_pattern = 0
    node.width = 0 if kind not in ("core", "macro") else 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(png_file, 1400, 470)
