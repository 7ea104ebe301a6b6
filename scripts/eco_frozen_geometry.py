#!/usr/bin/env python3
import argparse
import os
import re
import sys


def block_masters(lefs):
    masters = set()
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    masters.add(name)
                elif name and len(words) == 2 and words[0] == "END" and words[1] == name:
                    name = None
    return masters


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        yield " ".join(text)


def read_def(path, blocks):
    geometry = {"die": None, "rows": [], "pins": {}, "macros": {}, "components": 0}
    section = None
    section_lines = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if section == "PINS":
                        for statement in statements(section_lines):
                            if statement.startswith("- "):
                                geometry["pins"][statement.split()[1]] = re.sub(r"\s+", " ", statement)
                    section = None
                    section_lines = []
                elif section == "PINS":
                    section_lines.append(line)
                elif section == "COMPONENTS" and words[0] == "-":
                    geometry["components"] += 1
                    if len(words) > 2 and words[2] in blocks:
                        geometry["macros"][words[1]] = " ".join(words[2:])
                continue
            if words[0] == "DIEAREA":
                geometry["die"] = " ".join(words[1:])
            elif words[0] == "ROW":
                geometry["rows"].append(" ".join(words[1:]))
            elif words[0] in ("PINS", "COMPONENTS"):
                section = words[0]
    return geometry


def core(rows):
    boxes = []
    for row in rows:
        words = row.replace(";", " ").split()
        x, y, count, step = int(words[2]), int(words[3]), int(words[6]), int(words[10])
        boxes.append((x, y, x + count * step))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[1] for b in boxes))


def compare(kind, frozen, changed, misses):
    for name in sorted(set(frozen) | set(changed)):
        if name not in changed:
            misses.append(f"{kind} {name} is missing")
        elif name not in frozen:
            misses.append(f"{kind} {name} is new")
        elif frozen[name] != changed[name]:
            misses.append(f"{kind} {name} differs: {frozen[name]} against {changed[name]}")


def main():
    parser = argparse.ArgumentParser(description="macros, pins and outline of an ECO's DEF against the frozen DEF")
    parser.add_argument("frozen")
    parser.add_argument("changed")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that define the macros (CLASS BLOCK)")
    arguments = parser.parse_args()

    for path in [arguments.frozen, arguments.changed] + arguments.lef:
        if not os.path.isfile(path):
            print(f"eco_frozen_geometry: FAIL (cannot read {path})")
            sys.exit(1)
    blocks = block_masters(arguments.lef)
    if not blocks:
        print("eco_frozen_geometry: FAIL (no macro of CLASS BLOCK in the LEF files)")
        sys.exit(1)

    frozen = read_def(arguments.frozen, blocks)
    changed = read_def(arguments.changed, blocks)
    for path, geometry in ((arguments.frozen, frozen), (arguments.changed, changed)):
        empty = [part for part in ("die", "rows", "pins", "macros") if not geometry[part]]
        if empty:
            print(f"eco_frozen_geometry: FAIL ({path} has no {', '.join(empty)})")
            sys.exit(1)

    misses = []
    if frozen["die"] != changed["die"]:
        misses.append(f"die area differs: {frozen['die']} against {changed['die']}")
    if core(frozen["rows"]) != core(changed["rows"]):
        misses.append(f"core differs: {core(frozen['rows'])} against {core(changed['rows'])}")
    if sorted(frozen["rows"]) != sorted(changed["rows"]):
        misses.append(f"rows differ: {len(frozen['rows'])} against {len(changed['rows'])}")
    compare("pin", frozen["pins"], changed["pins"], misses)
    compare("macro", frozen["macros"], changed["macros"], misses)

    for miss in misses[:20]:
        print(f"eco_frozen_geometry: MISS: {miss}")
    if len(misses) > 20:
        print(f"eco_frozen_geometry: MISS: {len(misses) - 20} more")
    summary = (f"die {changed['die'].rstrip(' ;')}, {len(changed['rows'])} rows, {len(changed['pins'])} pins, "
               f"{len(changed['macros'])} macros")
    if misses:
        print(f"eco_frozen_geometry: FAIL ({len(misses)} differences; {summary})")
        sys.exit(1)
    print(f"eco_frozen_geometry: PASS ({summary} as frozen; {frozen['components']} and "
          f"{changed['components']} components)")


if __name__ == "__main__":
    main()
