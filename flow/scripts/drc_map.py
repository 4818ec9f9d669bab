#!/usr/bin/env python3
"""Violation map from a detailed router report (5_route_drc.rpt and the
reports it writes after each iteration).

Counts the markers by type and layer, and over 20 x 10 um bins (x across,
y up), and names the cells whose nets are among the sources most often.
Used for the maps in runs/.

    drc_map.py REPORT [BIN_X BIN_Y]
"""

import collections
import re
import sys

MARKER = re.compile(r"violation type: ([^\n]+)\n\tsrcs: ([^\n]*)\n(?:[^\n]*\n)*?"
                    r"\tbbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")


def main():
    if len(sys.argv) not in (2, 4):
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    bin_x, bin_y = (float(value) for value in sys.argv[2:]) if len(sys.argv) == 4 else (20.0, 10.0)
    markers = MARKER.findall(text)
    if text.count("violation type:") != len(markers):
        sys.exit(f"unparsed report: {text.count('violation type:')} markers, {len(markers)} read")
    kinds = collections.Counter()
    grid = collections.Counter()
    sources = collections.Counter()
    for kind, srcs, x0, y0, x1, y1, layer in markers:
        kinds[(kind.strip(), layer)] += 1
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        grid[(int(x // bin_x), int(y // bin_y))] += 1
        for source in srcs.split():
            kind_name = source.split(":", 1)
            if len(kind_name) == 2 and kind_name[0] == "net":
                name = re.sub(r"\\?\[\d+\\?\]", "[]", kind_name[1])
                name = re.sub(r"\d+", "N", name)
                sources[name] += 1
            elif len(kind_name) == 2:
                sources[kind_name[0]] += 1
    print(f"{len(markers)} markers")
    for (kind, layer), count in kinds.most_common(25):
        print(f"  {count:7d}  {kind} on {layer}")
    if not grid:
        return
    columns = range(max(key[0] for key in grid) + 1)
    rows = sorted({key[1] for key in grid}, reverse=True)
    print(f"markers per {bin_x:g} x {bin_y:g} um bin (rows from the north, y of the bin's south edge):")
    print("   y\\x " + "".join(f"{int(column * bin_x):5d}" for column in columns))
    for row in range(max(rows), -1, -1):
        print(f"{int(row * bin_y):6d} " + "".join(f"{grid.get((column, row), 0):5d}" for column in columns))
    print("sources most often named (numbers folded):")
    for name, count in sources.most_common(20):
        print(f"  {count:7d}  {name}")


if __name__ == "__main__":
    main()
