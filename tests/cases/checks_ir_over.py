#!/usr/bin/env python3
"""Bad input for the IR budget check: a level's sign-off report with one drop over its limit."""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="the level's sign-off output")
    parser.add_argument("out")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--percent", type=float, required=True)
    args = parser.parse_args()

    source = Path(args.signoff) / "report.json"
    if not source.is_file():
        sys.exit(f"missing {source}")
    report = json.loads(source.read_text())
    items = [item for item in report["checks"]["ir"]["items"] if item["name"] == f"drop/{args.net}"]
    if len(items) != 1:
        sys.exit(f"{source} has no ir item drop/{args.net}")
    item = items[0]
    item["text"] = re.sub(r"^[0-9.eE+-]+ %", f"{args.percent:g} %", item["text"])
    figure = report["checks"]["ir"]["figures"]["ir_drop_pct"]
    figure["value"] = max(figure["value"], args.percent)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "report.json").write_text(json.dumps(report, indent=1))
    ir = out / "ir"
    if ir.is_symlink():
        ir.unlink()
    ir.symlink_to((Path(args.signoff) / "ir").resolve())
    print(f"{args.net} drop in {out / 'report.json'}: {item['text']}")


if __name__ == "__main__":
    main()
