#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys


def config_words(config, name):
    # Only the lists written out count: a line that make derives from them (with a $( expression) is left out.
    words = []
    with open(config) as settings:
        for line in settings:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?" + name + r"\s*[:+]?=\s*(.*)$", line)
            if match and "$(" not in match.group(1):
                words += match.group(1).split()
    return words


def main():
    parser = argparse.ArgumentParser(description="cells of a flat gate netlist that the layout's don't-use list bars")
    parser.add_argument("netlist")
    parser.add_argument("--config", default="flow/config.mk")
    # SDFH flops are swapped in after the floorplan by flow/scan_swap.tcl, and ICGx2 is the cell of the clock-gate
    # wrapper, whose SLVT twin the ECO gives the gates whose enables miss (flow/eco.tcl); the list bars them so that
    # the flow adds none of its own.
    parser.add_argument("--allow", action="append", default=["SDFH*", "ICGx2_ASAP7_75t_L", "ICGx2_ASAP7_75t_SL"],
                        help="cells of the list that the design places on purpose")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.config):
        if not os.path.isfile(path):
            print(f"banned_cells: FAIL (cannot read {path})")
            sys.exit(1)
    patterns = config_words(arguments.config, "DONT_USE_CELLS")
    if not patterns:
        print(f"banned_cells: FAIL (no DONT_USE_CELLS in {arguments.config})")
        sys.exit(1)
    # The layout frees the LVT hold buffers for repair from the clock tree on.
    hold_buffers = config_words(arguments.config, "HOLD_BUFFER_CELLS")
    if not hold_buffers:
        print(f"banned_cells: FAIL (no HOLD_BUFFER_CELLS in {arguments.config})")
        sys.exit(1)
    arguments.allow += hold_buffers

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if text.count("endmodule") != 1:
        print(f"banned_cells: FAIL ({arguments.netlist} is not one flat module)")
        sys.exit(1)

    cells = collections.Counter()
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        cells[words[0]] += 1
    if not cells:
        print(f"banned_cells: FAIL (no cells in {arguments.netlist})")
        sys.exit(1)

    banned = collections.Counter()
    for cell, count in cells.items():
        if any(fnmatch.fnmatchcase(cell, allowed) for allowed in arguments.allow):
            continue
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
            banned[cell] = count
    print(f"netlist {arguments.netlist}, {sum(cells.values())} cells of {len(cells)} kinds")
    print(f"don't-use list {' '.join(patterns)}, placed on purpose {' '.join(arguments.allow)}")
    for cell, count in banned.most_common():
        print(f"{cell:<32} {count:>8}")
    if banned:
        print(f"banned_cells: FAIL ({sum(banned.values())} cells of {len(banned)} barred kinds)")
        sys.exit(1)
    print("banned_cells: PASS (no cell of the don't-use list)")


if __name__ == "__main__":
    main()
