#!/usr/bin/env python3
"""Net capacitance of a global route estimate against a routed extraction.

    flow/scripts/spef_compare.py ESTIMATE.spef ROUTED.spef [--top 30]
"""

import argparse
import statistics
import sys

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def read_spef(path):
    names = {}
    caps = {}
    scale = 1.0
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                _, name, total = line.split()[:3]
                caps[names.get(name, name).replace("\\", "")] = float(total) * scale
    if not caps:
        sys.exit(f"{path}: no *D_NET records")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("routed")
    parser.add_argument("--top", type=int, default=30)
    args = parser.parse_args()
    estimate = read_spef(args.estimate)
    routed = read_spef(args.routed)

    common = sorted(set(estimate) & set(routed))
    print(f"nets: {len(estimate)} estimated, {len(routed)} routed, {len(common)} in both")
    if not common:
        sys.exit("no net in both files")

    # Ratio by size of the estimate
    bins = [(0, 1), (1, 5), (5, 20), (20, 50), (50, 1e9)]
    print("estimate fF   nets   routed/estimate (median)   sum routed / sum estimate")
    for low, high in bins:
        group = [n for n in common if low <= estimate[n] < high]
        if not group:
            continue
        ratios = [routed[n] / estimate[n] for n in group if estimate[n] > 0]
        total = sum(routed[n] for n in group) / max(sum(estimate[n] for n in group), 1e-9)
        median = statistics.median(ratios) if ratios else float("nan")
        print(f"{low:>4g} to {high:<6g} {len(group):>7} {median:>12.3f} {total:>26.3f}")
    total = sum(routed[n] for n in common) / sum(estimate[n] for n in common)
    print(f"all nets: sum routed / sum estimate {total:.3f}")

    print(f"largest increases (fF):")
    for name in sorted(common, key=lambda n: routed[n] - estimate[n], reverse=True)[: args.top]:
        print(f"  {routed[name] - estimate[name]:+8.2f}  {estimate[name]:8.2f} -> {routed[name]:8.2f}  {name}")


if __name__ == "__main__":
    main()
