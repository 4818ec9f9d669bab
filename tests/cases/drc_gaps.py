# Small M2 layouts for the die DRC check, written to $output
#
# case=bad: a 30 nm stub 14 nm from the side of a long wire, a gap that the
# flow's deck passes, and a lone 18 x 20 nm piece under the deck's minimum
# M2 area. case=good: the same with a 30 nm gap and an 18 x 30 nm piece.

import pya

bad = case == "bad"

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("drc_" + case)
m2 = layout.layer(20, 0)
shapes = top.shapes(m2)

shapes.insert(pya.Box(0, 0, 500, 18))
gap = 14 if bad else 30
shapes.insert(pya.Box(100, 18 + gap, 130, 36 + gap))

shapes.insert(pya.Box(2000, 2000, 2018 + (2 if bad else 12), 2018))

layout.write(output)
