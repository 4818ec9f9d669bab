#!/usr/bin/env python3
"""Chain lengths from the flow's chain description, as plusargs for the scan bench."""

import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\w+|DFF\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
MEMBER = re.compile(r"^\s+(\S+)$")


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    with open(path) as description:
        for number, line in enumerate(description, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                chain, port_in, port_out, length = map(int, header.groups())
                if not chain == port_in == port_out == len(chains):
                    fail(f"{path}:{number}: chain {chain} out of order or on the wrong ports")
                chains.append({"length": length, "members": []})
            elif member and chains:
                # The database escapes brackets in names and the netlist does not.
                chains[-1]["members"].append(member.group(1).replace("\\", ""))
            else:
                fail(f"{path}:{number}: unparsed line: {line!r}")
    return chains


def read_flops(path):
    flops = set()
    with open(path) as netlist:
        for line in netlist:
            match = SCAN_FLOP.match(line)
            if match:
                name = match.group(2)
                flops.add(name[1:] if name.startswith("\\") else name)
    return flops


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_chains.py CHAIN_DESCRIPTION NETLIST PLUSARGS_OUT")
    description, netlist, plusargs = sys.argv[1:]

    try:
        chains = read_chains(description)
        flops = read_flops(netlist)
    except OSError as error:
        fail(str(error))
    if len(chains) != CHAINS:
        fail(f"{description} describes {len(chains)} chains, not {CHAINS}")

    listed = []
    for number, chain in enumerate(chains):
        if chain["length"] != len(chain["members"]):
            fail(f"chain {number} claims {chain['length']} flops and lists {len(chain['members'])}")
        listed.extend(chain["members"])
    if len(set(listed)) != len(listed):
        fail("a flop is listed twice")

    if not flops:
        fail(f"no flops found in {netlist}")
    absent = sorted(set(listed) - flops)
    unchained = sorted(flops - set(listed))
    if absent:
        fail(f"{len(absent)} listed flops are not in the netlist, first {absent[0]}")
    if unchained:
        fail(f"{len(unchained)} flops of the netlist are in no chain, first {unchained[0]}")

    lengths = [chain["length"] for chain in chains]
    with open(plusargs, "w") as output:
        output.write(" ".join(f"+chain_length_{number}={length}" for number, length in enumerate(lengths)) + "\n")
    print(f"scan chains: {len(chains)} chains, {len(listed)} flops, {min(lengths)} to {max(lengths)} long")


if __name__ == "__main__":
    main()
