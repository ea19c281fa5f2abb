#!/usr/bin/env python3
"""Static IR drop of each level and of both levels together."""

import argparse
import csv
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path


class CheckError(Exception):
    pass


def level_limit(path):
    with open(path, "rb") as limits:
        table = tomllib.load(limits)
    try:
        return float(table["limits"]["ir_drop_pct"])
    except KeyError:
        raise CheckError(f"{path} sets no [limits] ir_drop_pct")


def own_drops(folder):
    """Worst drop of each supply net in percent of the supply, from the run's ir check."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise CheckError(f"missing {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") not in ("pass", "fail"):
        raise CheckError(f"{path} holds no ir check that ran")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        figure = re.match(r"([0-9.eE+-]+) % .* ([0-9.eE+-]+) mV at (.*)$", item.get("text", ""))
        if not figure:
            raise CheckError(f"{path}: ir item {name} is not read: {item.get('text')}")
        drops[name[len("drop/"):]] = (float(figure.group(1)), float(figure.group(2)), figure.group(3))
    if not drops:
        raise CheckError(f"{path}: the ir check gives no drop per net")
    return drops


def supply_volts(folder, nets):
    """Nominal voltage of each net, from the solver's log in the ir folder."""
    volts = {}
    for net in nets:
        path = Path(folder) / "ir" / f"{net}.log"
        if not path.is_file():
            raise CheckError(f"missing {path}")
        found = re.search(r"^Supply voltage\s*:\s*(\S+) V", path.read_text(), re.MULTILINE)
        if not found:
            raise CheckError(f"{path} gives no supply voltage")
        volts[net] = float(found.group(1))
    return volts


def drop_at_partitions(folder, nets, pattern):
    """Worst drop of each net at the supply pins of the partition instances, in mV."""
    volts = supply_volts(folder, nets)
    supply = max(volts.values())
    if supply <= 0:
        raise CheckError(f"no positive supply in the logs of {folder}/ir")
    worst = {}
    for net in nets:
        path = Path(folder) / "ir" / f"{net}.voltage.csv"
        if not path.is_file():
            raise CheckError(f"missing {path}")
        with open(path, newline="") as table:
            reader = csv.DictReader(table)
            for row in reader:
                if not fnmatch.fnmatchcase(row["Instance"], pattern):
                    continue
                try:
                    millivolts = abs(float(row["Voltage"]) - volts[net]) * 1e3
                except (TypeError, ValueError):
                    raise CheckError(f"{path}: line {reader.line_num} is not read")
                if net not in worst or millivolts > worst[net][0]:
                    worst[net] = (millivolts, f"{row['Instance']}/{row['Terminal']} "
                                              f"({row['X location']}, {row['Y location']})")
        if net not in worst:
            raise CheckError(f"{path} holds no pin of an instance {pattern}")
    return supply, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["spb_row", "spb_top"])
    parser.add_argument("--row", required=True, help="sign-off output of spb_row")
    parser.add_argument("--top", required=True, help="sign-off output of spb_top")
    parser.add_argument("--row-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--total-pct", type=float, required=True)
    parser.add_argument("--partitions", default="u_row*", help="instance names of the partition at the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failed = False

    def verdict(passed, text):
        nonlocal failed
        failed |= not passed
        line = f"IR BUDGET {'PASS' if passed else 'FAIL'}: {text}"
        print(line)
        lines.append(line)

    def note(text):
        print(text)
        lines.append(text)

    # partition's own drop
    row_drops = None
    try:
        row_limit = level_limit(args.row_limits)
        row_drops = own_drops(args.row)
        for net, (percent, millivolts, place) in sorted(row_drops.items()):
            note(f"spb_row {net} own drop {percent:.4f}% ({millivolts:.3f} mV at {place})")
        net, (percent, _, _) = max(row_drops.items(), key=lambda item: item[1][0])
        verdict(percent <= row_limit, f"spb_row own drop {percent:.4f}% ({net}), at most {row_limit:g}%")
    except (CheckError, OSError, ValueError) as error:
        verdict(False, f"spb_row own drop: {error}")

    if args.level == "spb_top":

        # top's own drop
        try:
            top_limit = level_limit(args.top_limits)
            top_drops = own_drops(args.top)
            for net, (percent, millivolts, place) in sorted(top_drops.items()):
                note(f"spb_top {net} own drop {percent:.4f}% ({millivolts:.3f} mV at {place})")
            net, (percent, _, _) = max(top_drops.items(), key=lambda item: item[1][0])
            verdict(percent <= top_limit, f"spb_top own drop {percent:.4f}% ({net}), at most {top_limit:g}%")
        except (CheckError, OSError, ValueError) as error:
            verdict(False, f"spb_top own drop: {error}")

        # both levels on each rail
        try:
            if row_drops is None:
                raise CheckError("the partition's own drop is not known")
            supply, at_partitions = drop_at_partitions(args.top, sorted(row_drops), args.partitions)
            totals = {}
            for net, (millivolts, place) in sorted(at_partitions.items()):
                top_part = 100.0 * millivolts / (1e3 * supply)
                totals[net] = (top_part + row_drops[net][0], top_part, row_drops[net][0])
                note(f"spb_top {net} drop at the partitions {top_part:.4f}% ({millivolts:.3f} mV at {place})")
            net, (total, top_part, row_part) = max(totals.items(), key=lambda item: item[1][0])
            verdict(total <= args.total_pct,
                    f"both levels {total:.4f}% ({net}: {top_part:.4f}% at the partitions and "
                    f"{row_part:.4f}% inside), at most {args.total_pct:g}%")
        except (CheckError, OSError, ValueError, KeyError) as error:
            verdict(False, f"both levels: {error}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
