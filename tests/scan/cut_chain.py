#!/usr/bin/env python3
"""Copy of a netlist with the SI pin of one chain flop tied low."""

import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: cut_chain.py NETLIST CHAIN_DESCRIPTION CHAIN POSITION OUTPUT")
    netlist, description, chain, position, output = sys.argv[1:]

    # Flop at the given position of the chain
    chains = []
    with open(description) as lines:
        for line in lines:
            if line.startswith("chain "):
                chains.append([])
            elif chains and line.strip():
                chains[-1].append(line.strip().replace("\\", ""))
    members = chains[int(chain)] if int(chain) < len(chains) else []
    if int(position) >= len(members):
        sys.exit(f"chain {chain} has no flop at position {position}")
    flop = members[int(position)]

    # Its instance runs from the line that names it to the closing ");"
    cut = 0
    inside = False
    with open(netlist) as source, open(output, "w") as target:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[1] in (flop, "\\" + flop):
                inside = True
            if inside and ".SI(" in line:
                start = line.index(".SI(")
                end = line.index(")", start)
                line = line[:start] + ".SI(1'b0" + line[end:]
                cut += 1
            if inside and ");" in line:
                inside = False
            target.write(line)
    if cut != 1:
        sys.exit(f"tied {cut} SI pins for {flop}, not one")
    print(f"tied SI of {flop}, flop {position} of chain {chain}, low")


if __name__ == "__main__":
    main()
