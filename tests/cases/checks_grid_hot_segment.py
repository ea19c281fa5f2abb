#!/usr/bin/env python3
"""Bad input for the grid current check: one segment's current multiplied."""

import argparse
import csv
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", help="the sign-off run's ir folder")
    parser.add_argument("out")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--layer", default="Metal1")
    parser.add_argument("--factor", type=float, default=100.0)
    args = parser.parse_args()

    source = Path(args.ir) / f"{args.net}.current.csv"
    if not source.is_file():
        sys.exit(f"missing {source}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in Path(args.ir).glob("*.current.csv"):
        if path.name != source.name:
            shutil.copyfile(path, out / path.name)

    # the segment of the layer with the most current
    with open(source, newline="") as table:
        rows = list(csv.reader(table))
    hottest = None
    for index, row in enumerate(rows[1:], start=1):
        if row[0] == args.layer and row[3] == args.layer:
            if hottest is None or abs(float(row[6])) > abs(float(rows[hottest][6])):
                hottest = index
    if hottest is None:
        sys.exit(f"{source} has no {args.layer} segment")
    row = rows[hottest]
    row[6] = "%.4e" % (float(row[6]) * args.factor)
    with open(out / source.name, "w", newline="") as table:
        csv.writer(table, lineterminator="\n").writerows(rows)
    ends = [float(value) for value in (row[1], row[2], row[4], row[5])]
    print("%s %s (%.3f, %.3f) to (%.3f, %.3f) now carries %s A" % (args.net, args.layer, *ends, row[6]))


if __name__ == "__main__":
    main()
