#!/usr/bin/env python3
"""Zero-delay Verilog models of the kit's cells, from their Liberty functions."""

import gzip
import io
import re
import sys

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def to_verilog(function):
    """Translate a Liberty Boolean function into a Verilog expression."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    # Liberty also writes AND as a space between operands
    text = re.sub(r"([A-Za-z0-9_)])\s+(?=[A-Za-z0-9_(~])", r"\1 & ", text)
    return text


def read_cells(paths):
    cells = {}
    for path in paths:
        cell = None
        group = None
        depth = 0
        with open_liberty(path) as liberty:
            for line in liberty:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", stripped)
                if match:
                    cell = {"pins": {}, "ff": None, "icg": False}
                    cells[match.group(1)] = cell
                    depth = 0
                if cell is None:
                    continue
                match = re.match(r"(pin|ff|latch|statetable)\s*\(([^)]*)\)", stripped)
                if match and depth == 1:
                    kind = match.group(1)
                    names = [name.strip(' "') for name in match.group(2).split(",")]
                    if kind == "pin":
                        group = {"name": names[0]}
                        cell["pins"][names[0]] = group
                    elif kind == "ff":
                        group = {"vars": names}
                        cell["ff"] = group
                    elif kind == "latch":
                        group = {"vars": names}
                        cell["latch"] = group
                    else:
                        group = {}
                        cell["latch"] = True
                if "clock_gating_integrated_cell" in stripped:
                    cell["icg"] = True
                match = re.match(r"(direction|function|state_function|next_state|clocked_on|clear|preset|data_in|enable)\s*:\s*\"?([^\";]*)\"?\s*;",
                                 stripped)
                if match and group is not None and depth == 2:
                    group[match.group(1)] = match.group(2).strip()
                depth += stripped.count("{") - stripped.count("}")
                if depth <= 1:
                    group = None
                if depth <= 0 and "}" in stripped:
                    cell = None
    return cells


def write_model(name, cell):
    """Return the model's text, or None for a cell whose function is not given."""
    pins = cell["pins"]
    inputs = [pin for pin, group in pins.items() if group.get("direction") == "input"]
    outputs = [pin for pin, group in pins.items() if group.get("direction") == "output"]
    latch = cell.get("latch")
    plain_latch = isinstance(latch, dict) and "data_in" in latch and "enable" in latch
    if not outputs or (latch and not cell["icg"] and not plain_latch):
        return None
    out = io.StringIO()
    out.write(f"module {name} ({', '.join(inputs + outputs)});\n")
    for pin in inputs:
        out.write(f"  input {pin};\n")
    for pin in outputs:
        out.write(f"  output {pin};\n")

    # The clock gate latches its enables while the clock is low.
    if cell["icg"]:
        enables = [pin for pin in inputs if pin != "CLK"]
        out.write("  reg enabled;\n")
        out.write(f"  always @(CLK or {' or '.join(enables)}) if (!CLK) enabled <= {' | '.join(enables)};\n")
        out.write(f"  assign {outputs[0]} = CLK & enabled;\n")
        out.write("endmodule\n\n")
        return out.getvalue()

    # A plain latch, such as a scan lockup, follows its data while enabled.
    if plain_latch and not cell["icg"]:
        state, inverse = latch["vars"]
        out.write(f"  reg {state};\n")
        out.write(f"  wire {inverse} = ~{state};\n")
        out.write(f"  always @(*) if ({to_verilog(latch['enable'])}) {state} = {to_verilog(latch['data_in'])};\n")

    if cell["ff"]:
        state, inverse = cell["ff"]["vars"]
        clock = cell["ff"]["clocked_on"]
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!").strip("() ")
        events = [f"{edge} {clock}"]
        branches = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind in cell["ff"]:
                condition = cell["ff"][kind]
                signal = IDENTIFIER.search(condition).group(0)
                events.append(("negedge " if "!" in condition else "posedge ") + signal)
                branches.append((to_verilog(condition), value))
        out.write(f"  reg {state};\n")
        out.write(f"  wire {inverse} = ~{state};\n")
        out.write(f"  always @({' or '.join(events)})\n")
        for index, (condition, value) in enumerate(branches):
            out.write(f"    {'if' if index == 0 else 'else if'} ({condition}) {state} <= {value};\n")
        out.write(f"    {'else ' if branches else ''}{state} <= {to_verilog(cell['ff']['next_state'])};\n")

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            return None
        out.write(f"  assign {pin} = {to_verilog(function)};\n")
    out.write("endmodule\n\n")
    return out.getvalue()


def main():
    output = sys.argv[1]
    cells = read_cells(sys.argv[2:])
    written = 0
    skipped = []
    with open(output, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for name in sorted(cells):
            text = write_model(name, cells[name])
            if text is None:
                skipped.append(name)
            else:
                out.write(text)
                written += 1
    print(f"cell models: {written} written to {output}, {len(skipped)} without a function: {' '.join(skipped)}")


if __name__ == "__main__":
    main()
