#!/usr/bin/env python3
"""Counts the markers of the whole-die DRC and fails on any outside the stock rules."""

import argparse
import collections
import json
import re
import sys
import xml.etree.ElementTree as ElementTree

# The deck's rules that the failing inputs and the layouts' misses name
DECK_RULES = ("M2.S.1", "M3.S.1", "M2.A.1", "M4.W.5", "M6.S.2", "V6.S.1-2-3")
GAP_RULES = tuple(f"M{layer}.S.any" for layer in range(1, 10))
PLACES = 5


def stop(message):
    print(f"DRC FAIL: {message}")
    sys.exit(2)


def read_report(path, needed):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read {path}: {error}")
    listed = root.find("categories")
    names = {}
    for category in listed if listed is not None else []:
        # The deck writes M1.S.2 under a blank name, so its description names it.
        name = category.findtext("name") or ""
        names[name] = name.strip() or (category.findtext("description") or "?").split()[0]
    missing = [rule for rule in needed if rule not in names]
    if missing or root.find("items") is None:
        stop(f"{path} lacks the rules {' '.join(missing) or '(items)'}, so its deck did not run in full")
    markers = collections.defaultdict(list)
    for item in root.find("items"):
        name = item.findtext("category") or ""
        if len(name) > 1 and name[0] == name[-1] == "'":
            name = name[1:-1]
        value = item.findtext("values/value") or ""
        point = re.search(r"\(([-0-9.e]+),([-0-9.e]+)", value)
        if name not in names or point is None:
            stop(f"{path} holds a marker that cannot be read: {name!r} {value[:80]}")
        markers[names[name]].append((float(point.group(1)), float(point.group(2))))
    return root.findtext("top-cell"), len(names), markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stock", help="rules of the flow's stock design, counted and not failed")
    parser.add_argument("--write-stock", help="write the deck's broken rules here, from a stock design's run")
    parser.add_argument("deck")
    parser.add_argument("gaps")
    arguments = parser.parse_args()

    top, deck_rules, deck = read_report(arguments.deck, DECK_RULES)
    _, gap_rules, gaps = read_report(arguments.gaps, GAP_RULES)

    if arguments.write_stock:
        if gaps:
            stop(f"the gap measure marks the stock design {top}: {' '.join(sorted(gaps))}")
        with open(arguments.write_stock, "w") as stock_file:
            json.dump({"generated": f"by make drc-stock, from the deck's markers on the flow's {top} design",
                       "rules": sorted(deck)}, stock_file, indent=2)
            stock_file.write("\n")
        print(f"DRC stock rules of {top}: {' '.join(sorted(deck))}")
        return

    stock = set()
    if arguments.stock:
        try:
            with open(arguments.stock) as stock_file:
                stock = set(json.load(stock_file)["rules"])
        except (OSError, ValueError, KeyError) as error:
            stop(f"cannot read {arguments.stock}: {error}")

    failed = 0
    rules = 0
    for source, markers in (("deck", deck), ("gaps", gaps)):
        for rule in sorted(markers):
            places = " ".join(f"({x:.3f}, {y:.3f})" for x, y in markers[rule][:PLACES])
            kind = "stock" if source == "deck" and rule in stock else source
            print(f"DRC {kind} {rule}: {len(markers[rule])} markers, at {places} um")
            if kind != "stock":
                failed += len(markers[rule])
                rules += 1

    counted = f"{deck_rules} deck rules of which {len(stock)} stock, {gap_rules} gap rules"
    if failed:
        print(f"DRC FAIL: {failed} markers of {rules} rules on {top} ({counted})")
        sys.exit(1)
    print(f"DRC PASS: no marker outside the stock rules on {top} ({counted})")


if __name__ == "__main__":
    main()
