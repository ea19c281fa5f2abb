#!/usr/bin/env python3
"""Bad input for the scan shift check: one flip-flop of a chain is bypassed."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=2)
    args = parser.parse_args()
    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")

    members = {}
    with open(args.chains) as order:
        for line in order:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, name = line.split()
            if int(chain) == args.chain:
                members[int(position)] = name.replace("\\", "")
    middle = len(members) // 2
    skipped = members[middle - 1]
    target = members[middle]

    with open(args.netlist) as netlist:
        text = netlist.read()

    # The flip-flop in the middle takes its scan data from the net that feeds
    # the one before it, so the chain is one flip-flop shorter.
    def scan_data_of(name):
        found = re.search(r"\s\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        if not found:
            sys.exit(f"{name} is not in {args.netlist}")
        pin = re.search(r"\.SCD\(([^()]*)\)", found.group(1))
        if not pin:
            sys.exit(f"{name} has no SCD pin in {args.netlist}")
        return found, pin

    skipped_instance, skipped_pin = scan_data_of(skipped)
    target_instance, target_pin = scan_data_of(target)
    start = target_instance.start(1) + target_pin.start(1)
    end = target_instance.start(1) + target_pin.end(1)
    text = text[:start] + skipped_pin.group(1) + text[end:]

    with open(args.out, "w") as out:
        out.write(text)
    print(f"chain {args.chain}: {target} takes SCD from {skipped_pin.group(1).strip()}, "
          f"so {skipped} is bypassed and the chain is {len(members) - 1} long")


if __name__ == "__main__":
    main()
