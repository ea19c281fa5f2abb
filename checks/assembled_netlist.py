#!/usr/bin/env python3
"""Simulation copies of the top and row netlists for the assembled testbench."""

import argparse
import re
import sys
from pathlib import Path

SUPPLY_PINS = {"VDD", "VSS"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam", "defparam"}

STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;", re.S)
MODULE = re.compile(r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", re.S)
DECLARATION = re.compile(r"\b(input|output|inout)\b([^;]*);")
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+\s|\w+)\s*\((.*)\)\s*;$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S*\s|[^()\\])*)\)")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def port_names(text):
    names = []
    for item in text.split(","):
        words = re.findall(r"\\\S+|[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
        words = [word for word in words if word not in ("input", "output", "inout", "wire", "reg", "logic", "signed")]
        if words:
            names.append(words[-1])
    return names


def read_modules(path):
    """Ports and their directions of every module in a Verilog file."""
    text = COMMENTS.sub("", Path(path).read_text())
    modules = {}
    for match in MODULE.finditer(text):
        name, header, body = match.groups()
        ports = {}
        for item in header.split(","):
            kind = re.match(r"\s*(input|output|inout)\b", item)
            for port in port_names(item):
                ports[port] = kind.group(1) if kind else None
        for kind, names in DECLARATION.findall(body):
            for port in port_names(names):
                if port in ports:
                    ports[port] = kind
        modules[name] = ports
    return modules


def prepare(source, target, models, label):
    text = Path(source).read_text()
    output = []
    counts = {}
    dropped = 0
    supplies = 0
    unknown = set()
    floating = []
    position = 0

    for match in STATEMENT.finditer(text):
        output.append(text[position:match.start()])
        position = match.end()
        statement = match.group(0)
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in KEYWORDS:
            output.append(statement)
            continue
        cell, name, connections = instance.group(1), instance.group(2).strip(), instance.group(3)
        if cell not in models:
            unknown.add(cell)
            output.append(statement)
            continue
        ports = models[cell]

        # cells with no signal port, such as fill and decap
        if not ports:
            dropped += 1
            continue

        # positional connections are passed on as they are
        pins = CONNECTION.findall(connections)
        if connections.strip() and not pins:
            counts[cell] = counts.get(cell, 0) + 1
            output.append(statement)
            continue

        kept = []
        for pin, net in pins:
            if pin in SUPPLY_PINS and pin not in ports:
                supplies += 1
            else:
                kept.append((pin, net))
        connected = {pin for pin, net in kept if net.strip()}
        for port, kind in ports.items():
            if kind == "input" and port not in connected:
                floating.append(f"{name} ({cell}) pin {port}")
        counts[cell] = counts.get(cell, 0) + 1
        if len(kept) != len(pins):
            joined = ",\n    ".join(f".{pin}({net})" for pin, net in kept)
            statement = f"{statement[:instance.start(3)]}{joined});"
        output.append(statement)
    output.append(text[position:])
    Path(target).write_text("".join(output))

    problems = [f"{label}: no model for cell {cell}" for cell in sorted(unknown)]
    problems += [f"{label}: input not connected, {item}" for item in floating[:20]]
    if len(floating) > 20:
        problems.append(f"{label}: {len(floating) - 20} more inputs not connected")
    return counts, dropped, supplies, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--row", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    models = {}
    for path in arguments.models:
        models.update(read_modules(path))
    top_modules = read_modules(arguments.top)
    row_modules = read_modules(arguments.row)

    # Verilator only warns about a second module of the same name and keeps the
    # first, so a top netlist that carries its own spb_row would hide the row netlist.
    problems = []
    if "spb_top" not in top_modules:
        problems.append(f"{arguments.top} defines no module spb_top")
    if "spb_row" not in row_modules:
        problems.append(f"{arguments.row} defines no module spb_row")
    for name in sorted(set(top_modules) & (set(row_modules) | set(models))):
        problems.append(f"{arguments.top} defines {name} again")
    for name in sorted(set(row_modules) & set(models)):
        problems.append(f"{arguments.row} defines {name} again")
    models.update(top_modules)
    models.update(row_modules)

    out = Path(arguments.out)
    results = {}
    for label, source in (("spb_top", arguments.top), ("spb_row", arguments.row)):
        counts, dropped, supplies, found = prepare(source, out / f"{label}.v", models, label)
        problems += found
        results[label] = counts
        cells = sum(count for cell, count in counts.items() if cell != "spb_row")
        print(f"{label}: {cells} instances of {len(counts)} cell types, {dropped} without a signal port "
              f"left out, {supplies} supply pins removed")

    rows = results["spb_top"].get("spb_row", 0)
    banks = sum(count for cell, count in results["spb_top"].items() if cell.startswith("RM_IHPSG13"))
    print(f"spb_top holds {rows} spb_row and {banks} banks")
    if rows == 0:
        problems.append(f"{arguments.top} instantiates no spb_row")

    for problem in problems:
        print(problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
