#!/usr/bin/env python3
"""Bad inputs for the grid current check, made from a sign-off run's ir folder.

hot: the segment from --lower to --upper with the most current carries --factor times it.
lost: that segment moves off the die, away from every via.
"""

import argparse
import csv
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("kind", choices=["hot", "lost"])
    parser.add_argument("ir", help="the sign-off run's ir folder")
    parser.add_argument("out")
    parser.add_argument("--net", required=True)
    parser.add_argument("--lower", required=True)
    parser.add_argument("--upper", required=True)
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

    # the segment with the most current
    with open(source, newline="") as table:
        rows = list(csv.reader(table))
    hottest = None
    for index, row in enumerate(rows[1:], start=1):
        if sorted((row[0], row[3])) == sorted((args.lower, args.upper)):
            if hottest is None or abs(float(row[6])) > abs(float(rows[hottest][6])):
                hottest = index
    if hottest is None:
        sys.exit(f"{source} has no segment from {args.lower} to {args.upper}")
    row = rows[hottest]

    if args.kind == "hot":
        row[6] = "%.4e" % (float(row[6]) * args.factor)
        ends = [float(value) for value in (row[1], row[2], row[4], row[5])]
        message = "%s %s (%.3f, %.3f) to (%.3f, %.3f) now carries %s A" % (args.net, args.lower, *ends, row[6])
    else:
        row[1] = row[4] = "-10.0000"
        row[2] = row[5] = "-10.0000"
        message = f"{args.net} line {hottest + 1}: {args.lower} to {args.upper} segment moved to (-10, -10)"
    with open(out / source.name, "w", newline="") as table:
        csv.writer(table, lineterminator="\n").writerows(rows)
    print(message)


if __name__ == "__main__":
    main()
