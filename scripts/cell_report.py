#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "logic"}
VT_SUFFIXES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                    name = None
    return sizes


def read_instances(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        sys.exit(f"cell_report: no module in {path}")
    names = {name for name, _ in modules}
    instances = {}
    for name, body in modules:
        cells = []
        # the header's port list ends at the first semicolon
        statements = body.split(";")[1:]
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in KEYWORDS:
                continue
            match = re.match(r"(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\S+?)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                sys.exit(f"cell_report: unparsed statement in module {name}: {statement[:80]}")
            cells.append(match.group(1))
        instances[name] = cells
    return instances, names


def flatten(instances, module, modules, counts, depth=0):
    if depth > 64:
        sys.exit("cell_report: module hierarchy too deep")
    for cell in instances[module]:
        if cell in modules:
            flatten(instances, cell, modules, counts, depth + 1)
        else:
            counts[cell] += 1


def kind_of(cell, macros):
    base = cell.split("_ASAP7_")[0]
    if cell in macros:
        return "macro"
    if base.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if base.startswith(("TIEHI", "TIELO")):
        return "tie"
    if base.startswith("ICG"):
        return "clock gate"
    if base.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="cell counts, area and Vt mix of a gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="kvsched")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    lef_directory = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    cell_lefs = sorted(glob.glob(os.path.join(lef_directory, "asap7sc7p5t_28_*_1x_*.lef")))
    macro_lefs = arguments.lef or [os.path.join(lef_directory, "fakeregfile_64x64.lef")]
    sizes = read_lef_sizes(cell_lefs)
    macro_sizes = read_lef_sizes(macro_lefs)
    sizes.update(macro_sizes)

    instances, modules = read_instances(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"cell_report: top {arguments.top} not in {arguments.netlist}")
    counts = collections.Counter()
    flatten(instances, arguments.top, modules, counts)

    unknown = sorted(cell for cell in counts if cell not in sizes)
    if unknown:
        sys.exit(f"cell_report: cells without a LEF view: {' '.join(unknown[:10])}")

    kinds = collections.Counter()
    areas = collections.Counter()
    vt_counts = collections.Counter()
    flop_cells = collections.Counter()
    for cell, count in counts.items():
        kind = kind_of(cell, macro_sizes)
        kinds[kind] += count
        areas[kind] += count * sizes[cell]
        if kind == "flop":
            flop_cells[cell] += count
        if kind not in ("macro", "physical"):
            vt_counts[VT_SUFFIXES.get(cell.rsplit("_", 1)[-1], "other")] += count

    total = sum(kinds.values())
    standard = total - kinds["macro"] - kinds["physical"]
    rows = [
        ("instances", total),
        ("standard cells (no macros or physical cells)", standard),
        ("standard cells without buffers and ties", standard - kinds["buffer"] - kinds["tie"]),
        ("combinational logic (no buffers, inverters or ties)", kinds["logic"]),
        ("buffers", kinds["buffer"]),
        ("inverters", kinds["inverter"]),
        ("ties", kinds["tie"]),
        ("flops", kinds["flop"]),
        ("clock gates", kinds["clock gate"]),
        ("macros", kinds["macro"]),
        ("physical cells", kinds["physical"]),
    ]
    print(f"netlist {arguments.netlist}")
    for label, value in rows:
        print(f"{label:<52} {value:>8}")

    cell_area = sum(areas.values()) - areas["macro"] - areas["physical"]
    print(f"{'standard cell area um2':<52} {cell_area:>10.1f}")
    print(f"{'flop area um2':<52} {areas['flop']:>10.1f}")
    print(f"{'macro area um2':<52} {areas['macro']:>10.1f}")
    print(f"{'total area um2 (physical cells aside)':<52} {cell_area + areas['macro']:>10.1f}")

    for vt in ("LVT", "SLVT", "RVT", "SRAM", "other"):
        if vt_counts[vt] or vt in ("LVT", "SLVT"):
            share = 100.0 * vt_counts[vt] / standard if standard else 0.0
            print(f"{'Vt ' + vt + ' (share of standard cells)':<52} {vt_counts[vt]:>8} {share:6.1f}%")

    for cell, count in sorted(flop_cells.items()):
        print(f"{'flop cell ' + cell:<52} {count:>8}")


if __name__ == "__main__":
    main()
