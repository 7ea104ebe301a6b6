#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys


def fail(message):
    print(f"banned_instances: FAIL ({message})")
    sys.exit(1)


def read_list(path, reading):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    names = []
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "cell":
                continue
            if reading is None:
                if len(words) != 1:
                    fail(f"{path} holds a line that is not one cell name: {line.strip()}")
                names.append(words[0])
            elif len(words) > 1 and reading in words[1].split(","):
                names.append(words[0])
    if not names:
        fail(f"no banned cells in {path}" + (f" for the {reading} reading" if reading else ""))
    return set(names)


def dont_use_patterns(config):
    if not os.path.isfile(config):
        fail(f"cannot read {config}")
    patterns = []
    with open(config) as settings:
        for line in settings:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?DONT_USE_CELLS\s*[:+]?=\s*(.*)$", line)
            if match:
                patterns += match.group(1).split()
    if not patterns:
        fail(f"no DONT_USE_CELLS in {config}")
    return patterns


def main():
    parser = argparse.ArgumentParser(description="instances of banned cells in a flat gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--list", default="build/kit/banned_cells.txt")
    parser.add_argument("--reading", choices=("narrow", "wide"),
                        help="read --list as the readings file and take the cells of this reading")
    parser.add_argument("--config", help="design settings whose DONT_USE_CELLS mark the cells the flow already bars")
    parser.add_argument("--all", action="store_true", help="list the banned cells that have no instance too")
    arguments = parser.parse_args()

    banned = read_list(arguments.list, arguments.reading)
    patterns = dont_use_patterns(arguments.config) if arguments.config else None
    if not os.path.isfile(arguments.netlist):
        fail(f"cannot read {arguments.netlist}")
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if text.count("endmodule") != 1:
        fail(f"{arguments.netlist} is not one flat module")

    cells = collections.Counter()
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        cells[words[0]] += 1
    if not cells:
        fail(f"no cells in {arguments.netlist}")

    found = {cell: cells[cell] for cell in banned if cells[cell] or arguments.all}
    print(f"netlist {arguments.netlist}, {sum(cells.values())} instances of {len(cells)} cells")
    print(f"banned list {arguments.list}" + (f", {arguments.reading} reading" if arguments.reading else "")
          + f", {len(banned)} cells")
    if patterns:
        print(f"don't-use list {' '.join(patterns)}")
    header = f"{'cell':<28} {'instances':>9}" + ("  barred by the don't-use list" if patterns else "")
    print(header)
    for cell in sorted(found, key=lambda name: (-found[name], name)):
        line = f"{cell:<28} {found[cell]:>9}"
        if patterns:
            line += "  " + ("yes" if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns) else "no")
        print(line)
    total = sum(found.values())
    kinds = sum(1 for count in found.values() if count)
    print(f"{'total':<28} {total:>9}")
    if total:
        print(f"banned_instances: FAIL ({total} instances of {kinds} banned cells)")
        sys.exit(1)
    print(f"banned_instances: PASS (no instance of the {len(banned)} banned cells)")


if __name__ == "__main__":
    main()
