#!/usr/bin/env python3
"""Overflow map from a global router congestion report.

Sums the overflow of each congested tile over 40 x 20 um bins (x across,
y up) and counts the named nets in the tiles, buses folded to one name.
Used for the maps in runs/.

    congestion_map.py REPORT [X0 X1 Y0 Y1]   (net counts only inside the box)
"""

import collections
import re
import sys

ITEM = re.compile(r"violation type: (\w+) congestion\n\tsrcs: ([^\n]*)\n\tcomment: capacity:(\d+) "
                  r"usage:(\d+) overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\)")


def main():
    if len(sys.argv) not in (2, 6):
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    box = [float(value) for value in sys.argv[2:]] or None
    items = ITEM.findall(text)
    if not items and "violation type" in text:
        sys.exit("unparsed congestion report")
    grid = collections.Counter()
    directions = collections.Counter()
    nets = collections.Counter()
    for direction, sources, _capacity, _usage, overflow, x, y in items:
        x, y = float(x), float(y)
        grid[(int(x // 40) * 40, int(y // 20) * 20)] += int(overflow)
        directions[direction] += int(overflow)
        if box and not (box[0] <= x <= box[1] and box[2] <= y <= box[3]):
            continue
        for name in sources.split():
            name = name.split(":", 1)[1]
            nets[re.sub(r"\\\[\d+\\\]", "[]", name) if name.startswith("u_") else "other"] += 1
    print(f"{len(items)} tiles, overflow {sum(directions.values())}: "
          + ", ".join(f"{key} {value}" for key, value in directions.items()))
    columns = sorted({key[0] for key in grid})
    print("y\\x  " + " ".join(f"{x:6d}" for x in columns))
    for y in sorted({key[1] for key in grid}, reverse=True):
        print(f"{y:4d} " + " ".join(f"{grid.get((x, y), 0):6d}" for x in columns))
    for name, count in nets.most_common(8):
        print(f"{count:7d} {name}")


if __name__ == "__main__":
    main()
