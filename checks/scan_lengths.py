#!/usr/bin/env python3
"""Flip-flops per scan chain, from the chain order files and the netlists."""

import argparse
import re
import sys

CHAINS = 4
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")


def cells_of(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if found:
                cells[found.group(2).lstrip("\\")] = found.group(1)
    return cells


def chain_counts(path, cells):
    """Scan flip-flops of each chain. Latches in the order file add no shift cycle."""
    counts = [0] * CHAINS
    positions = [[] for _ in range(CHAINS)]
    with open(path) as order:
        for number, line in enumerate(order, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected 'chain position instance', got: {line.strip()}")
            chain, position = int(fields[0]), int(fields[1])
            name = fields[2].replace("\\", "")
            if not 0 <= chain < CHAINS:
                sys.exit(f"{path}:{number}: chain {chain} out of range")
            if name not in cells:
                sys.exit(f"{path}:{number}: {name} is not in the netlist")
            positions[chain].append(position)
            if cells[name].startswith("sg13g2_sdf"):
                counts[chain] += 1
            elif not cells[name].startswith("sg13g2_dl"):
                sys.exit(f"{path}:{number}: {name} is a {cells[name]}, neither a scan flip-flop nor a latch")
    for chain in range(CHAINS):
        if sorted(positions[chain]) != list(range(len(positions[chain]))):
            sys.exit(f"{path}: positions of chain {chain} are not 0 to {len(positions[chain]) - 1}")
        if counts[chain] == 0:
            sys.exit(f"{path}: chain {chain} has no flip-flop")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--row-netlist", required=True)
    parser.add_argument("--row-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains", help="the top's own segments; the rows then count four times")
    parser.add_argument("--out", required=True, help="Verilator arguments with the lengths")
    args = parser.parse_args()

    lengths = chain_counts(args.row_chains, cells_of(args.row_netlist))
    if args.top_chains:
        top = chain_counts(args.top_chains, cells_of(args.top_netlist))
        lengths = [4 * row + own for row, own in zip(lengths, top)]

    with open(args.out, "w") as out:
        for chain, length in enumerate(lengths):
            out.write(f"-GLENGTH{chain}={length}\n")
    print("chain lengths: " + ", ".join(str(length) for length in lengths))


if __name__ == "__main__":
    main()
