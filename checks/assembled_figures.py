#!/usr/bin/env python3
"""Bench goals of the top against the figures of a workload run."""

import re
import sys
import tomllib
from pathlib import Path


def main():
    limits_path, log_path = sys.argv[1:3]
    goals = [goal for goal in tomllib.loads(Path(limits_path).read_text()).get("goal", [])
             if goal.get("figure", "").startswith("bench_")]
    if not goals:
        print(f"ASSEMBLED BENCH FAIL: {limits_path} holds no bench goal")
        return 1

    # The bench prints each figure without the bench_ prefix of the goal.
    figures = {}
    for name, value in re.findall(r"^FIGURE (\w+) (\S+)\s*$", Path(log_path).read_text(), re.M):
        figures[f"bench_{name}"] = value

    failures = []
    for goal in goals:
        name = goal["figure"]
        bounds = []
        if "max" in goal:
            bounds.append(f"at most {goal['max']}")
        if "min" in goal:
            bounds.append(f"at least {goal['min']}")
        if name not in figures:
            failures.append(f"no figure {name[len('bench_'):]} in {log_path}")
            continue
        try:
            value = float(figures[name])
        except ValueError:
            failures.append(f"{name} reads {figures[name]}, not a number")
            continue
        print(f"{name} {figures[name]}, goal {' and '.join(bounds)}")
        if "max" in goal and value > goal["max"]:
            failures.append(f"{name} is {figures[name]}, over {goal['max']}")
        if "min" in goal and value < goal["min"]:
            failures.append(f"{name} is {figures[name]}, under {goal['min']}")

    for failure in failures:
        print(f"ASSEMBLED BENCH FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
