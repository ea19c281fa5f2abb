#!/usr/bin/env python3
"""Setup paths of the same endpoints at the end of global route and routed, side by side.

Usage: flow/route_trace.py GLOBAL_ROUTE_PREFIX ROUTED_PREFIX [ROWS]
The prefixes are the files that trace_paths (flow/route_trace.tcl) writes.
"""
import json
import sys


def read_paths(prefix):
    # the timer's warnings can come ahead of the report in the same file
    with open(prefix + ".json") as handle:
        text = handle.read()
    checks = json.loads(text[text.index("{"):])["checks"]
    paths = {}
    for check in checks:
        if check.get("path_type") != "max":
            continue
        points = check["source_path"]
        start = points[0]["pin"]
        launch = points[0]["arrival"]
        cells = wires = 0.0
        started = False
        previous = None
        loads = {}
        for point in points:
            if point["pin"] == start:
                started = True
            elif started:
                delay = point["arrival"] - previous["arrival"]
                if "capacitance" in point:
                    cells += delay
                    loads[point["net"]] = point["capacitance"]
                else:
                    wires += delay
            previous = point
        capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
        paths[check["endpoint"]] = {
            "slack": check["slack"], "launch": launch, "cells": cells, "wires": wires,
            "capture": capture, "margin": check.get("margin", 0.0), "loads": loads,
        }
    if not paths:
        sys.exit(f"route trace: no setup path in {prefix}.json")
    return paths


def read_lengths(prefix):
    lengths = {}
    with open(prefix + ".lengths") as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "tool":
                continue
            if len(fields) != 4 or fields[0] not in ("grt:", "drt:"):
                sys.exit(f"route trace: unread line in {prefix}.lengths: {line.strip()}")
            lengths[fields[1]] = float(fields[2])
    return lengths


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    routed_rows = int(sys.argv[3]) if len(sys.argv) > 3 else 15
    before = read_paths(sys.argv[1])
    after = read_paths(sys.argv[2])
    before_lengths = read_lengths(sys.argv[1])
    after_lengths = read_lengths(sys.argv[2])
    common = [name for name in after if name in before]
    if not common:
        sys.exit("route trace: the two views share no endpoint")

    ns = 1e9
    print(f"{'endpoint':48} {'global':>8} {'routed':>8} {'launch':>8} {'cells':>8} {'wires':>8} {'capture':>8}")
    worst = sorted(common, key=lambda name: after[name]["slack"])
    for name in worst[:routed_rows]:
        a, b = before[name], after[name]
        print(f"{name[-48:]:48} {a['slack'] * ns:8.3f} {b['slack'] * ns:8.3f} "
              f"{(b['launch'] - a['launch']) * ns:+8.3f} {(b['cells'] - a['cells']) * ns:+8.3f} "
              f"{(b['wires'] - a['wires']) * ns:+8.3f} {(b['capture'] - a['capture']) * ns:+8.3f}")

    # means over every shared endpoint
    count = len(common)
    def mean(key):
        return sum(after[name][key] - before[name][key] for name in common) / count * ns
    print(f"\n{count} shared endpoints, mean change from global route to routed (ns): "
          f"slack {mean('slack'):+.3f}, launch clock {mean('launch'):+.3f}, cells {mean('cells'):+.3f}, "
          f"wires {mean('wires'):+.3f}, capture clock {mean('capture'):+.3f}, setup time {mean('margin'):+.3f}")

    # loads and lengths of the nets that both views' paths share
    nets = {}
    for name in common:
        for net, load in before[name]["loads"].items():
            if net in after[name]["loads"]:
                nets[net] = (load, after[name]["loads"][net])
    measured = [net for net in nets if net in before_lengths and net in after_lengths]
    if not measured:
        sys.exit("route trace: no net with a length in both views")
    load_before = sum(nets[net][0] for net in measured)
    load_after = sum(nets[net][1] for net in measured)
    length_before = sum(before_lengths[net] for net in measured)
    length_after = sum(after_lengths[net] for net in measured)
    detours = [net for net in measured if after_lengths[net] > 1.25 * before_lengths[net] + 10]
    detour_load = sum(nets[net][1] - nets[net][0] for net in detours)
    print(f"{len(measured)} nets on both views' paths: load {load_before * 1e12:.2f} pF at global route, "
          f"{load_after * 1e12:.2f} pF routed ({load_after / load_before:.3f}); wire "
          f"{length_before / 1000:.2f} mm and {length_after / 1000:.2f} mm ({length_after / length_before:.3f})")
    print(f"{len(detours)} nets routed over 1.25 times their global route's length, with "
          f"{detour_load * 1e12:+.2f} pF of the {(load_after - load_before) * 1e12:+.2f} pF change")


if __name__ == "__main__":
    main()
