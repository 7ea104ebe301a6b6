#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

TOKEN = re.compile(r"\s*(!|\*|&|\+|\||\^|\(|\)|[A-Za-z_][A-Za-z0-9_]*|[01])")


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open_liberty(path) as liberty:
        for line in liberty:
            words = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", words)
            if match and cell is None:
                cell = {"name": match.group(1), "pins": {}, "ff": None, "gate": None}
                cells[cell["name"]] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", words)
                if match and pin is None:
                    pin = cell["pins"].setdefault(match.group(1), {})
                    pin_depth = depth
                match = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", words)
                if match and pin is not None and depth == pin_depth + 1:
                    pin[match.group(1)] = match.group(2).strip()
                match = re.match(r"ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", words)
                if match:
                    cell["ff"] = {"state": match.group(1), "inverse": match.group(2)}
                match = re.match(r"(clocked_on|next_state|clear|preset)\s*:\s*\"([^\"]*)\"", words)
                if match and cell["ff"] is not None:
                    cell["ff"][match.group(1)] = match.group(2)
                match = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", words)
                if match:
                    cell["gate"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# Liberty function to a Verilog expression: ! is not, * and & are and, + and | are or, ^ is exclusive or.
def expression(function, names):
    position = 0
    output = []
    previous = None
    while position < len(function):
        match = TOKEN.match(function, position)
        if not match:
            raise ValueError(f"cannot read function {function!r}")
        token = match.group(1)
        position = match.end()
        operand = token not in "!*&+|^()"
        if operand and previous in ("operand", ")"):
            raise ValueError(f"operands without an operator in {function!r}")
        if operand and token not in ("0", "1") and token not in names:
            raise ValueError(f"unknown pin {token} in {function!r}")
        output.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token if not operand else "operand"
    return " ".join(output)


def ports(cell, kinds):
    return [name for name, pin in cell["pins"].items() if pin.get("direction") in kinds]


def model(cell):
    name = cell["name"]
    inputs = ports(cell, ("input",))
    outputs = ports(cell, ("output",))
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # The clock gate is a latch open while CLK is low, whose enable is ENA or SE, and'ed with CLK.
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"} or outputs != ["GCLK"]:
            raise ValueError("clock gate of an unknown kind")
        lines += ["  reg enabled;", "  always @(CLK or ENA or SE)", "    if (!CLK)", "      enabled = ENA | SE;",
                  "  assign GCLK = CLK & enabled;"]

    # The scan flops carry no ff group in the kit's Liberty: QN holds the inverse of SI with SE high, else of D.
    elif name.startswith("SDFH"):
        if set(inputs) != {"CLK", "D", "SE", "SI"} or outputs != ["QN"]:
            raise ValueError("scan flop with unknown pins")
        lines += ["  reg state;", "  always @(posedge CLK)", "    state <= ~(SE ? SI : D);", "  assign QN = state;"]

    elif cell["ff"] is not None:
        ff = cell["ff"]
        if "clear" in ff or "preset" in ff or ff.get("clocked_on") not in inputs:
            raise ValueError("flop with a set, reset or inverted clock")
        state = expression(ff["next_state"], inputs)
        lines += ["  reg state;", f"  always @(posedge {ff['clocked_on']})", f"    state <= {state};"]
        for pin in outputs:
            function = cell["pins"][pin].get("function", "")
            if function not in (ff["state"], ff["inverse"]):
                raise ValueError(f"output {pin} is {function!r}")
            lines.append(f"  assign {pin} = {'~' if function == ff['inverse'] else ''}state;")

    else:
        for pin in outputs:
            if "function" not in cell["pins"][pin]:
                raise ValueError(f"output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(cell['pins'][pin]['function'], inputs)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Verilog models of standard cells from Liberty")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(read_cells(path))
    if not cells:
        sys.exit("cell_models: no cells read")

    written = 0
    physical = 0
    unsupported = []
    with open(arguments.output, "w") as verilog:
        verilog.write(f"// generated by tb/scan/cell_models.py from {len(arguments.liberty)} Liberty files\n")
        verilog.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            cell = cells[name]
            # fillers, taps and decaps have no signal pins
            if not ports(cell, ("input", "output")):
                verilog.write(f"module {name} ();\nendmodule\n")
                physical += 1
                continue
            # A cell without a model stops elaboration of any netlist that uses it.
            try:
                verilog.write(model(cell) + "\n")
            except ValueError as error:
                unsupported.append(f"{name}: {error}")
                continue
            written += 1
    print(f"cell_models: {written} cells and {physical} physical cells written to {arguments.output}")
    for reason in unsupported:
        print(f"cell_models: no model, {reason}")


if __name__ == "__main__":
    main()
