#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys

FACTOR = 1.10
CAPACITANCE_LAYERS = ("M2", "M3", "M4", "M5")
CELL_NAME = re.compile(r"^(?P<stem>\w+?)x(?P<whole>\d*)(?:p(?P<fraction>\d+))?[a-z]?_ASAP7_75t_(?P<flavor>[A-Z]+)$")


def fail(message):
    print(f"kit_update: FAIL ({message})")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


# An unchanged file keeps its time stamp, so that a layout that depends on it is not run again.
def write_text(path, text):
    if os.path.isfile(path):
        with open(path) as existing:
            if existing.read() == text:
                return
    with open(path, "w") as output:
        output.write(text)


# platform settings

def make_variables(config, platform):
    variables = {"PLATFORM_DIR": platform, "LIB_MODEL": "NLDM"}
    text = read_text(config).replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*(\?=|\+=|:=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in variables:
            continue
        if operator == "+=" and name in variables:
            variables[name] += " " + value.strip()
        else:
            variables[name] = value.strip()
    return variables


def expand(value, variables, depth=0):
    if depth > 8:
        fail(f"cannot expand {value}")
    def replace(match):
        name = match.group(1)
        if name not in variables:
            fail(f"unknown make variable {name} in {value}")
        return expand(variables[name], variables, depth + 1)
    return re.sub(r"\$\((\w+)\)", replace, value)


def platform_files(platform, design_config):
    variables = make_variables(os.path.join(platform, "config.mk"), platform)
    design = make_variables(design_config, platform)
    for name in ("TECH_LEF", "RCX_RULES", "SET_RC_TCL", "LIB_DIR", "WC_NLDM_LIB_FILES"):
        if name in design:
            fail(f"{design_config} sets {name}, which this script takes from the platform")
    files = {}
    for name in ("TECH_LEF", "RCX_RULES", "SET_RC_TCL", "WC_NLDM_LIB_FILES_T"):
        if name not in variables:
            fail(f"{name} is not set in the platform's config.mk")
        files[name] = expand(variables[name], variables)
    return files


# The templates name a flavor as PLACEHOLDERVT, so the flavors are taken from the files that the templates match.
def liberty_by_flavor(templates):
    flavors = collections.defaultdict(list)
    for template in templates.split():
        pattern = template.replace("PLACEHOLDERVT", "*")
        prefix, suffix = template.split("PLACEHOLDERVT")
        matches = glob.glob(pattern)
        if not matches:
            fail(f"no Liberty file matches {pattern}")
        for path in matches:
            flavors[path[len(prefix):len(path) - len(suffix)]].append(path)
    return flavors


# liberty

BRACE = re.compile(r"[{}]")


def group_end(text, opening):
    depth = 0
    for brace in BRACE.finditer(text, opening):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.end()
    fail("unbalanced braces in a Liberty group")


def groups(text, keyword):
    found = []
    position = 0
    pattern = re.compile(r"(?<![\w])" + keyword + r"\s*\(\s*\"?(\w*)\"?\s*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        end = group_end(text, match.end() - 1)
        found.append((match.group(1), text[match.end():end - 1]))
        position = end


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


# Drive is read as the output transition per unit load: the slope between the two largest loads of every
# transition table, averaged over input slews, arcs and both edges. A stronger cell has the smaller slope.
def transition_slope(pin_body):
    slopes = []
    for edge in ("rise_transition", "fall_transition"):
        for _, table in groups(pin_body, edge):
            loads = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table)
            values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
            if not loads or not values:
                return None
            loads = numbers(loads.group(1))
            values = numbers(values.group(1))
            width = len(loads)
            if width < 2 or len(values) % width:
                return None
            for row in range(len(values) // width):
                line = values[row * width:(row + 1) * width]
                slopes.append((line[-1] - line[-2]) / (loads[-1] - loads[-2]))
    return sum(slopes) / len(slopes) if slopes else None


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    cells = {}
    for name, body in groups(text, "cell"):
        inputs = []
        outputs = []
        for pin, pin_body in groups(body, "pin"):
            direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
            if not direction:
                fail(f"pin {pin} of {name} in {path} has no direction")
            if direction.group(1) == "input":
                inputs.append(pin)
            elif direction.group(1) == "output":
                outputs.append((pin, function.group(1) if function else None, pin_body))
        cells[name] = {
            "inputs": sorted(inputs),
            "outputs": outputs,
            "sequential": any(group in body and re.search(r"(?<![\w])" + group + r"\s*\(", body)
                              for group in ("ff", "latch", "statetable")),
        }
    if not cells:
        fail(f"no cells in {path}")
    return cells


# boolean functions

def parse_function(text, inputs):
    tokens = re.findall(r"\w+|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"cannot read the function {text}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def alternatives():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return lambda values: any(term(values) for term in terms)

    def product():
        factors = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return lambda values: all(factor(values) for factor in factors)

    def exclusive():
        operands = [negation()]
        while peek() == "^":
            take()
            operands.append(negation())
        return lambda values: sum(operand(values) for operand in operands) % 2 == 1

    def negation():
        if peek() == "!":
            take()
            operand = negation()
            return lambda values: not operand(values)
        operand = primary()
        while peek() == "'":
            take()
            operand = (lambda inner: lambda values: not inner(values))(operand)
        return operand

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            inner = alternatives()
            if take() != ")":
                fail(f"unbalanced parentheses in {text}")
            return inner
        if token in ("0", "1"):
            return lambda values: token == "1"
        if token in inputs:
            return lambda values: values[token]
        fail(f"unknown term {token} in the function {text}")

    evaluate = alternatives()
    if peek() is not None:
        fail(f"cannot read the function {text}")
    return evaluate


def truth_table(function, inputs):
    evaluate = parse_function(function, inputs)
    table = []
    for index in range(1 << len(inputs)):
        values = {pin: bool(index >> bit & 1) for bit, pin in enumerate(inputs)}
        table.append(evaluate(values))
    return table


def minimal_sets(table, count, value):
    sets = []
    for index in range(1 << count):
        members = frozenset(bit for bit in range(count) if index >> bit & 1)
        if value:
            hit = table[index]
        else:
            hit = not table[((1 << count) - 1) & ~index]
        if hit and not any(smaller < members for smaller in sets):
            sets = [other for other in sets if not members < other] + [members]
    return sets


def disjoint_cover(sets, count):
    total = sum(len(members) for members in sets)
    return total == count and len(frozenset().union(*sets)) == count


# An AOI or OAI cell is the complement of a monotone function of all its inputs that is neither one AND nor one OR.
# Its name follows from the sizes of the AND groups (AOI) or OR groups (OAI) when each input is used once.
def inverting_class(table, count):
    complement = [not value for value in table]
    for bit in range(count):
        for index in range(1 << count):
            if not index >> bit & 1:
                if complement[index] and not complement[index | 1 << bit]:
                    return None
        if all(table[index] == table[index ^ 1 << bit] for index in range(1 << count)):
            return None
    products = minimal_sets(complement, count, True)
    sums = minimal_sets(complement, count, False)
    if len(products) == 1 or all(len(members) == 1 for members in products):
        return None
    if disjoint_cover(products, count):
        return "AOI" + "".join(str(size) for size in sorted((len(members) for members in products), reverse=True))
    if disjoint_cover(sums, count):
        return "OAI" + "".join(str(size) for size in sorted((len(members) for members in sums), reverse=True))
    return "compound"


# kit cells

def drive_of(match):
    whole = match.group("whole") or "0"
    fraction = match.group("fraction")
    return float(f"{whole}.{fraction}") if fraction else float(whole)


def kit_cells(flavors):
    cells = []
    for _, paths in sorted(flavors.items()):
        for path in sorted(paths):
            for name, cell in read_liberty(path).items():
                match = CELL_NAME.match(name)
                if cell["sequential"] or len(cell["outputs"]) != 1 or not match:
                    continue
                pin, function, pin_body = cell["outputs"][0]
                count = len(cell["inputs"])
                if function is None or count not in (1, 3, 4):
                    continue
                if not (match.group("whole") or match.group("fraction")):
                    fail(f"no drive in the name {name}")
                table = truth_table(function, cell["inputs"])
                if count == 1 and table == [False, True]:
                    kind = "buffer"
                elif count == 1 and table == [True, False]:
                    kind = "inverter"
                elif count in (3, 4):
                    kind = inverting_class(table, count)
                else:
                    kind = None
                if kind is None:
                    continue
                cells.append({
                    "name": name, "stem": match.group("stem"), "flavor": match.group("flavor"),
                    "drive": drive_of(match), "slope": transition_slope(pin_body),
                    "inputs": count, "kind": kind, "function": tuple(table),
                })
    return cells


def families(cells):
    grouped = collections.defaultdict(list)
    for cell in cells:
        grouped[(cell["stem"], cell["flavor"])].append(cell)
    for (stem, flavor), members in grouped.items():
        if len({member["function"] for member in members}) != 1:
            fail(f"cells of {stem} in flavor {flavor} differ in function")
        kind = members[0]["kind"]
        if stem.startswith(("AOI", "OAI")) and kind != stem:
            fail(f"{stem} in flavor {flavor} reads as {kind} from its Liberty function")
        ordered = sorted(members, key=lambda member: member["drive"])
        for weaker, stronger in zip(ordered, ordered[1:]):
            if weaker["slope"] is None or stronger["slope"] is None:
                fail(f"no output transition table for {weaker['name']} or {stronger['name']}")
            if stronger["drive"] > weaker["drive"] and stronger["slope"] >= weaker["slope"]:
                fail(f"{stronger['name']} is no stronger than {weaker['name']} in the Liberty")
    return grouped


def drive_text(drive):
    whole = int(drive)
    fraction = f"{drive:.2f}".split(".")[1].rstrip("0")
    return f"x{whole if whole else ''}{'p' + fraction if fraction else ''}"


def banned_cells(cells):
    grouped = families(cells)
    least_over_flavors = {}
    for (stem, _), members in grouped.items():
        least = min(member["drive"] for member in members)
        least_over_flavors[stem] = min(least, least_over_flavors.get(stem, least))

    banned = {}
    for (stem, flavor), members in sorted(grouped.items()):
        kind = members[0]["kind"]
        complex_gate = kind not in ("buffer", "inverter")
        if not complex_gate and flavor != "SL":
            continue
        whole = [member["drive"] for member in members if member["drive"] >= 1]
        least_whole = min(whole) if whole else None
        if complex_gate:
            plain = kind != "compound"
            group = "aoi-oai"
        else:
            plain = stem in ("BUF", "INV")
            group = "slvt-" + kind
        for member in members:
            readings = []
            if plain and member["drive"] == least_over_flavors[stem]:
                readings.append("narrow")
            if member["drive"] < 1 or member["drive"] == least_whole:
                readings.append("wide")
            if not readings:
                continue
            if "narrow" in readings and "wide" not in readings:
                fail(f"{member['name']} is banned in the narrow reading only")
            if member["drive"] < 1 and member["drive"] != least_over_flavors[stem]:
                reason = "drive below one"
            elif member["drive"] == least_over_flavors[stem]:
                reason = "least drive"
            else:
                reason = "least whole drive"
            if stem.startswith("HB"):
                reason += ", hold buffer"
            elif stem.startswith("CK"):
                reason += ", clock inverter"
            elif kind == "compound":
                reason += ", compound gate"
            banned[member["name"]] = {
                "readings": readings, "group": group, "function": stem if kind == "compound" else kind,
                "inputs": member["inputs"], "drive": drive_text(member["drive"]), "flavor": flavor,
                "reason": reason,
            }
    return banned


def reading_notes(banned):
    plain = sorted({entry["function"] for entry in banned.values()
                    if entry["group"] == "aoi-oai" and "narrow" in entry["readings"]})
    compound = sorted({entry["function"] for entry in banned.values() if "compound" in entry["reason"]})
    return [
        "narrow: AOI and OAI are the two-level gates in which each input enters one group (" + ", ".join(plain) + ")",
        "narrow: every x suffix is a drive, and the least drive of a function over all flavors is banned",
        "narrow: the buffers are BUF and the inverters INV",
        "wide: AOI and OAI also cover the compound inverting gates (" + ", ".join(compound) + ")",
        "wide: the drives below one are banned with the least drive of one or more, in each flavor",
        "wide: hold buffers (HB) count as buffers and clock inverters (CKINVDC) as inverters",
    ]


def write_banned(banned, directory, flavors):
    wide = sorted(name for name, entry in banned.items() if "wide" in entry["readings"])
    if not wide:
        fail("the banned list is empty")
    write_text(os.path.join(directory, "banned_cells.txt"), "".join(name + "\n" for name in wide))
    lines = ["# written by scripts/kit_update.py from the installed Liberty of flavors " + " ".join(sorted(flavors))]
    lines += ["# " + note for note in reading_notes(banned)]
    lines.append(f"{'cell':<28} {'readings':<12} {'group':<16} {'function':<9} {'inputs':>6} "
                 f"{'drive':<7} {'flavor':<7} reason")
    for name in sorted(banned):
        entry = banned[name]
        lines.append(f"{name:<28} {','.join(entry['readings']):<12} {entry['group']:<16} "
                     f"{entry['function']:<9} {entry['inputs']:>6} {entry['drive']:<7} "
                     f"{entry['flavor']:<7} {entry['reason']}")
    write_text(os.path.join(directory, "banned_cells_readings.txt"), "\n".join(lines) + "\n")
    narrow = sum("narrow" in entry["readings"] for entry in banned.values())
    return narrow, len(wide)


# capacitance

def scale(text):
    value = float(text)
    if value == 0:
        return text
    if "E" in text:
        decimals = len(text.split("E")[0].split(".")[1]) if "." in text else 5
        return f"{value * FACTOR:.{decimals}E}"
    return f"{value * FACTOR:.6g}"


def derive_lef(source, target):
    changes = []
    layer = None
    text = read_text(source)
    anywhere = bool(re.search(r"^\s*(?:CAPACITANCE|EDGECAPACITANCE)\s", text, re.M))
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        start = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if start:
            layer = start.group(1)
            continue
        if layer and re.match(r"^\s*END\s+" + re.escape(layer) + r"\s*$", line):
            layer = None
            continue
        if layer not in CAPACITANCE_LAYERS:
            continue
        match = re.match(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$", line, re.S)
        if match:
            lines[index] = match.group(1) + scale(match.group(2)) + match.group(3)
            changes.append((layer, match.group(1).split()[0], match.group(2), scale(match.group(2))))
    write_text(target, "".join(lines))
    return changes, anywhere


# Rows of OVER, UNDER, DIAGUNDER and OVERUNDER tables hold spacing, coupling, fringe and resistance. RESOVER
# tables hold resistance against the neighbours' spacing and no capacitance, so they are copied unchanged.
def derive_rules(source, target):
    changes = collections.Counter()
    metal = None
    kind = None
    in_table = False
    lines = read_text(source).splitlines(keepends=True)
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            metal = f"M{words[1]}"
            kind = words[2]
            continue
        if words[:2] == ["DIST", "count"]:
            in_table = True
            continue
        if words[:2] == ["END", "DIST"]:
            in_table = False
            continue
        if not in_table or metal not in CAPACITANCE_LAYERS or kind == "RESOVER":
            continue
        if len(words) != 4:
            fail(f"unexpected row at line {index + 1} of {source}")
        scaled = [words[0], scale(words[1]), scale(words[2]), words[3]]
        lines[index] = " ".join(scaled) + line[len(line.rstrip("\n")):]
        changes[metal] += sum(float(value) != 0 for value in words[1:3])
    write_text(target, "".join(lines))
    return changes


def derive_layer_rc(source, target):
    changes = []
    lines = read_text(source).splitlines(keepends=True)
    for index, line in enumerate(lines):
        match = re.match(r"^(\s*set_layer_rc\s+.*-layer\s+(\S+)\s+.*-capacitance\s+)(\S+)(.*)$", line, re.S)
        if match and match.group(2) in CAPACITANCE_LAYERS:
            lines[index] = match.group(1) + scale(match.group(3)) + match.group(4)
            changes.append((match.group(2), match.group(3), scale(match.group(3))))
    write_text(target, "".join(lines))
    return changes


def main():
    parser = argparse.ArgumentParser(description="banned cells and raised wire capacitance of the kit update")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--design-config", default="flow/config.mk")
    parser.add_argument("--out", default="build/kit")
    arguments = parser.parse_args()

    files = platform_files(arguments.platform, arguments.design_config)
    os.makedirs(arguments.out, exist_ok=True)

    flavors = liberty_by_flavor(files["WC_NLDM_LIB_FILES_T"])
    banned = banned_cells(kit_cells(flavors))
    narrow, wide = write_banned(banned, arguments.out, flavors)
    print(f"liberty: flavors {' '.join(sorted(flavors))}, {len(flavors[sorted(flavors)[0]])} files each")
    print(f"banned cells: {narrow} in the narrow reading, {wide} in the wide reading (banned_cells.txt)")

    lef, anywhere = derive_lef(files["TECH_LEF"], os.path.join(arguments.out, "tech.lef"))
    print(f"tech.lef from {files['TECH_LEF']}: {len(lef)} capacitance values on M2 to M5")
    for layer, keyword, before, after in lef:
        print(f"  {layer} {keyword} {before} -> {after}")
    if not lef:
        where = "on M2 to M5" if anywhere else "on any layer"
        print(f"  the installed LEF sets no CAPACITANCE or EDGECAPACITANCE {where}, so the copy is unchanged")

    rules = derive_rules(files["RCX_RULES"], os.path.join(arguments.out, "rcx.rules"))
    if not rules:
        fail(f"no capacitance of M2 to M5 in {files['RCX_RULES']}")
    print(f"rcx.rules from {files['RCX_RULES']}: "
          + ", ".join(f"{layer} {rules[layer]}" for layer in CAPACITANCE_LAYERS) + " nonzero capacitance values")

    layer_rc = derive_layer_rc(files["SET_RC_TCL"], os.path.join(arguments.out, "layer_rc.tcl"))
    if sorted(layer for layer, _, _ in layer_rc) != list(CAPACITANCE_LAYERS):
        fail(f"{files['SET_RC_TCL']} does not set the capacitance of each of M2 to M5 once")
    print(f"layer_rc.tcl from {files['SET_RC_TCL']}:")
    for layer, before, after in layer_rc:
        print(f"  {layer} -capacitance {before} -> {after}")
    print(f"kit_update: written to {arguments.out}")


if __name__ == "__main__":
    main()
