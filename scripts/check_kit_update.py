#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

FACTOR = 1.10
TOLERANCE = 2e-5
LAYERS = ("M2", "M3", "M4", "M5")
CORNERS = ("SS", "TT", "FF")
SHOWN = 12


def platform_setting(platform, name):
    path = os.path.join(platform, "config.mk")
    if not os.path.isfile(path):
        return None
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?" + name + r"\s*\??=\s*(\S+)\s*$", line)
            if match:
                return match.group(1).replace("$(PLATFORM_DIR)", platform).replace("$(LIB_MODEL)", "NLDM")
    return None


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read().splitlines()


# capacitance positions of one line, by file kind, with the parser state carried between lines

def lef_positions(words, state):
    if len(words) == 2 and words[0] == "LAYER":
        state["layer"] = words[1]
    elif len(words) == 2 and words[0] == "END" and words[1] == state.get("layer"):
        state["layer"] = None
    if words[:1] in (["CAPACITANCE"], ["EDGECAPACITANCE"]):
        state["anywhere"] = state.get("anywhere", 0) + 1
    if state.get("layer") not in LAYERS:
        return []
    if words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
        return [2]
    if words[:1] == ["EDGECAPACITANCE"]:
        return [1]
    return []


def rules_positions(words, state):
    if words[:1] == ["Metal"] and len(words) >= 3:
        state["layer"] = "M" + words[1]
        state["table"] = words[2]
        return []
    if words[:2] == ["DIST", "count"]:
        state["rows"] = True
        return []
    if words[:2] == ["END", "DIST"]:
        state["rows"] = False
        return []
    if state.get("rows") and state.get("layer") in LAYERS and state.get("table") != "RESOVER":
        return [1, 2]
    return []


def layer_rc_positions(words, state):
    if words[:1] == ["set_layer_rc"] and "-layer" in words and "-capacitance" in words:
        layer = words[words.index("-layer") + 1]
        if layer in LAYERS:
            state["layer"] = layer
            return [words.index("-capacitance") + 1]
    return []


def compare(label, installed, derived, positions):
    faults = []
    scaled = {layer: 0 for layer in LAYERS}
    zeros = 0
    state = {}
    for path in (installed, derived):
        if not os.path.isfile(path):
            return [f"cannot read {path}"], scaled, zeros, state
    before = read_lines(installed)
    after = read_lines(derived)
    if len(before) != len(after):
        return [f"{len(after)} lines against {len(before)} in the installed file"], scaled, zeros, state
    for number, (old, new) in enumerate(zip(before, after), start=1):
        old_words = old.split()
        new_words = new.split()
        capacitance = positions(old_words, state)
        if len(old_words) != len(new_words):
            faults.append(f"line {number} changed: '{old.strip()}' -> '{new.strip()}'")
            continue
        for index, (old_word, new_word) in enumerate(zip(old_words, new_words)):
            if index not in capacitance:
                if old_word != new_word:
                    faults.append(f"line {number} changed outside the capacitance of M2 to M5: "
                                  f"'{old.strip()}' -> '{new.strip()}'")
                    break
                continue
            try:
                old_value = float(old_word)
                new_value = float(new_word)
            except ValueError:
                faults.append(f"line {number}: '{old_word}' -> '{new_word}' is not a number")
                continue
            if old_value == 0:
                zeros += 1
                if new_value != 0:
                    faults.append(f"line {number}: {state['layer']} zero capacitance became {new_word}")
                continue
            ratio = new_value / old_value
            if abs(ratio / FACTOR - 1) > TOLERANCE:
                faults.append(f"line {number}: {state['layer']} capacitance {old_word} -> {new_word} "
                              f"is x{ratio:.4f}, not x{FACTOR:.2f}")
            else:
                scaled[state["layer"]] += 1
    return faults, scaled, zeros, state


def report(label, faults, note):
    for fault in faults[:SHOWN]:
        print(f"  {label}: {fault}")
    if len(faults) > SHOWN:
        print(f"  {label}: {len(faults) - SHOWN} more faults")
    if faults:
        print(f"{label}: FAIL ({len(faults)} fault{'s' if len(faults) != 1 else ''})")
    else:
        print(f"{label}: PASS ({note})")
    return not faults


def liberty_cells(directory):
    cells = {corner: set() for corner in CORNERS}
    paths = glob.glob(os.path.join(directory, "asap7sc7p5t_*.lib*"))
    for path in paths:
        corner = next((corner for corner in CORNERS if f"_{corner}_" in os.path.basename(path)), None)
        if corner is None:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rb") as liberty:
            names = re.findall(rb"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", liberty.read())
        cells[corner].update(name.decode() for name in names)
    return cells


def check_banned(kit, liberty_directory):
    faults = []
    listing = os.path.join(kit, "banned_cells.txt")
    readings = os.path.join(kit, "banned_cells_readings.txt")
    for path in (listing, readings):
        if not os.path.isfile(path):
            return [f"cannot read {path}"], 0
    names = [line.strip() for line in read_lines(listing)]
    if not names or any(not re.fullmatch(r"\w+", name) for name in names):
        return ["the list is empty or holds a line that is not one cell name"], 0
    if len(set(names)) != len(names):
        faults.append("the list names a cell twice")

    cells = liberty_cells(liberty_directory)
    for corner in CORNERS:
        if not cells[corner]:
            return [f"no Liberty of corner {corner} in {liberty_directory}"], len(names)
    for name in names:
        missing = [corner for corner in CORNERS if name not in cells[corner]]
        if missing:
            faults.append(f"{name} is not a cell of the installed Liberty at {' '.join(missing)}")

    tagged = {}
    for line in read_lines(readings):
        words = line.split()
        if not words or line.startswith("#") or words[0] == "cell":
            continue
        if len(words) < 2 or not set(words[1].split(",")) <= {"narrow", "wide"}:
            faults.append(f"unparsed line of the readings: '{line.strip()}'")
            continue
        tagged[words[0]] = set(words[1].split(","))
    wide = {name for name, readings in tagged.items() if "wide" in readings}
    narrow = {name for name, readings in tagged.items() if "narrow" in readings}
    if wide != set(names):
        faults.append(f"the wide reading of the readings file and the list differ in {len(wide ^ set(names))} cells")
    if not narrow or not narrow <= wide:
        faults.append("the narrow reading is empty or not within the wide one")
    return faults, len(names)


def main():
    parser = argparse.ArgumentParser(description="compare the derived kit update with the installed kit")
    parser.add_argument("--kit", default="build/kit", help="folder of the derived files")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--installed", help="folder with tech.lef, rcx.rules and layer_rc.tcl to compare against "
                                            "instead of the platform's files")
    arguments = parser.parse_args()

    if arguments.installed:
        installed = {name: os.path.join(arguments.installed, name)
                     for name in ("tech.lef", "rcx.rules", "layer_rc.tcl")}
    else:
        installed = {"tech.lef": platform_setting(arguments.platform, "TECH_LEF"),
                     "rcx.rules": platform_setting(arguments.platform, "RCX_RULES"),
                     "layer_rc.tcl": platform_setting(arguments.platform, "SET_RC_TCL")}
    liberty_directory = platform_setting(arguments.platform, "LIB_DIR")
    if None in installed.values() or liberty_directory is None:
        print(f"kit_update_check: FAIL (cannot find the kit's files in {arguments.platform}/config.mk)")
        sys.exit(1)

    passed = True
    checks = (("tech.lef", lef_positions), ("rcx.rules", rules_positions), ("layer_rc.tcl", layer_rc_positions))
    for label, positions in checks:
        derived = os.path.join(arguments.kit, label)
        print(f"{label}: {installed[label]} against {derived}")
        faults, scaled, zeros, state = compare(label, installed[label], derived, positions)
        total = sum(scaled.values())
        counts = ", ".join(f"{layer} {scaled[layer]}" for layer in LAYERS)
        if label == "tech.lef" and not faults and total == 0:
            note = ("identical; the installed LEF sets no CAPACITANCE or EDGECAPACITANCE on any layer"
                    if not state.get("anywhere") else "identical; no capacitance statement on M2 to M5")
        else:
            note = f"x{FACTOR:.2f} on {total} values ({counts}), {zeros} zero values kept, nothing else changed"
            if not faults and label != "tech.lef" and not all(scaled.values()):
                faults.append(f"no capacitance scaled on some of M2 to M5 ({counts})")
        passed &= report(label, faults, note)

    print(f"banned_cells.txt: {os.path.join(arguments.kit, 'banned_cells.txt')} against {liberty_directory}")
    faults, count = check_banned(arguments.kit, liberty_directory)
    passed &= report("banned_cells.txt", faults, f"{count} cells, each in the Liberty at {' '.join(CORNERS)}, "
                                                 f"and the same as the wide reading")

    print(f"kit_update_check: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
