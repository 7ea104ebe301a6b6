#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="Vt mix of the standard cells of a flat gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--slvt-max", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=["fakeregfile_64x64"])
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        print(f"vt_mix: FAIL (cannot read {arguments.netlist})")
        sys.exit(1)
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if text.count("endmodule") != 1:
        print(f"vt_mix: FAIL ({arguments.netlist} is not one flat module)")
        sys.exit(1)

    counts = collections.Counter()
    macros = 0
    physical = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        cell = words[0]
        if cell in arguments.macro:
            macros += 1
            continue
        match = re.match(r"^(\w+?)_ASAP7_75t_([A-Z]+)$", cell)
        if not match:
            print(f"vt_mix: FAIL (unknown cell {cell})")
            sys.exit(1)
        if match.group(1).startswith(PHYSICAL):
            physical += 1
            continue
        if match.group(2) not in FLAVORS:
            print(f"vt_mix: FAIL (unknown flavor of {cell})")
            sys.exit(1)
        counts[FLAVORS[match.group(2)]] += 1

    standard = sum(counts.values())
    if standard == 0:
        print(f"vt_mix: FAIL (no standard cells in {arguments.netlist})")
        sys.exit(1)
    print(f"netlist {arguments.netlist}")
    print(f"{'flavor':<8} {'cells':>8} {'share %':>8}")
    for flavor in ("LVT", "SLVT", "RVT", "SRAM"):
        if counts[flavor] or flavor in ("LVT", "SLVT"):
            print(f"{flavor:<8} {counts[flavor]:>8} {100.0 * counts[flavor] / standard:>8.1f}")
    print(f"{'total':<8} {standard:>8} {100.0:>8.1f}")
    print(f"macros {macros}, physical cells {physical}, not counted")

    share = 100.0 * counts["SLVT"] / standard
    verdict = "PASS" if share <= arguments.slvt_max else "FAIL"
    print(f"vt_mix: {verdict} (SLVT {share:.1f}% of {standard} standard cells, at most {arguments.slvt_max:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
