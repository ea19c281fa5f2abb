#!/usr/bin/env python3
"""Bad input for the grid current check: one via segment moved off the die, away from every via."""

import argparse
import csv
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", help="the sign-off run's ir folder")
    parser.add_argument("out")
    parser.add_argument("--net", default="VSS")
    parser.add_argument("--lower", default="Metal5")
    parser.add_argument("--upper", default="TopMetal1")
    args = parser.parse_args()

    source = Path(args.ir) / f"{args.net}.current.csv"
    if not source.is_file():
        sys.exit(f"missing {source}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in Path(args.ir).glob("*.current.csv"):
        if path.name != source.name:
            shutil.copyfile(path, out / path.name)

    # the via segment with the most current
    with open(source, newline="") as table:
        rows = list(csv.reader(table))
    hottest = None
    for index, row in enumerate(rows[1:], start=1):
        if {row[0], row[3]} == {args.lower, args.upper}:
            if hottest is None or abs(float(row[6])) > abs(float(rows[hottest][6])):
                hottest = index
    if hottest is None:
        sys.exit(f"{source} has no segment from {args.lower} to {args.upper}")
    row = rows[hottest]
    row[1] = row[4] = "-10.0000"
    row[2] = row[5] = "-10.0000"
    with open(out / source.name, "w", newline="") as table:
        csv.writer(table, lineterminator="\n").writerows(rows)
    print(f"{args.net} line {hottest + 1}: {args.lower} to {args.upper} segment moved to (-10, -10)")


if __name__ == "__main__":
    main()
