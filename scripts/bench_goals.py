#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib


# Figures from bench logs (FIGURE NAME VALUE becomes bench_NAME) or from a sign-off report.json.
def read_figures(paths):
    figures = {}
    sources = {}
    for path in paths:
        if not os.path.isfile(path):
            return None, f"cannot read {path}"
        if path.endswith(".json"):
            with open(path) as report:
                found = json.load(report).get("figures", {})
        else:
            with open(path) as log:
                text = log.read()
            if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL$", text, re.M):
                return None, f"{path} does not end in BENCH PASS"
            found = {f"bench_{name}": float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-\d.eE+]+)$", text, re.M)}
        for name, value in found.items():
            figures.setdefault(name, value)
            sources.setdefault(name, path)
    return (figures, sources), None


def main():
    parser = argparse.ArgumentParser(description="bench figures against the goals of a limits file")
    parser.add_argument("inputs", nargs="+", help="bench logs or a report.json")
    parser.add_argument("--limits", default="signoff/kvsched.limits.toml")
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as limits:
        goals = [goal for goal in tomllib.load(limits).get("goal", []) if goal["figure"].startswith("bench_")]
    if not goals:
        print(f"bench_goals: FAIL (no bench goal in {arguments.limits})")
        sys.exit(1)
    result, problem = read_figures(arguments.inputs)
    if problem:
        print(f"bench_goals: FAIL ({problem})")
        sys.exit(1)
    figures, sources = result

    misses = 0
    print(f"{'figure':<24} {'value':>10} {'bound':>10}  source")
    for goal in goals:
        name = goal["figure"]
        bound = f">= {goal['min']:g}" if "min" in goal else f"<= {goal['max']:g}"
        if name not in figures:
            print(f"{name:<24} {'missing':>10} {bound:>10}")
            misses += 1
            continue
        value = figures[name]
        if ("min" in goal and value < goal["min"]) or ("max" in goal and value > goal["max"]):
            misses += 1
        print(f"{name:<24} {value:>10g} {bound:>10}  {sources[name]}")
    if misses:
        print(f"bench_goals: FAIL ({misses} of {len(goals)} goals missed or missing)")
        sys.exit(1)
    print(f"bench_goals: PASS ({len(goals)} goals)")


if __name__ == "__main__":
    main()
