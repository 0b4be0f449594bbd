# Logic difference between the released and the resynthesized top

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict


# Cell library

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def liberty_expression(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b(\w+)\s+(?=[\w(~])", r"\1 & ", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    return expression.strip() or "0"


def read_liberty(paths):
    """Cells by name: output functions as Python expressions, or sequential."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            inputs, outputs = [], {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", body, re.S):
                pin_name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin_name)
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin_name] = liberty_expression(function.group(1)) if function else None
            cells.setdefault(name, {"sequential": sequential, "inputs": inputs, "outputs": outputs})
    return cells


def read_lef_pins(paths):
    """Macro pins and their directions, by macro."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1).lower() if direction else "input"
            macros[macro.group(1)] = pins
    return macros


# Flat structural Verilog

def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path, cells, macros):
        self.path = path
        self.cells = cells
        self.macros = macros
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.ranges = {}
        self.read(read_text(path))
        self.index()

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return [None]
        if expression.startswith("{"):
            items = [item for item in re.split(r",(?![^\[]*\])", expression[1:-1])]
            result = []
            for item in items:
                result += self.expand(item)
            return result
        constant = re.fullmatch(r"\d*'b([01xz]+)", expression)
        if constant:
            return [f"1'b{bit}" for bit in constant.group(1)]
        return self.bits(plain_name(expression)) if not re.search(r"\[\d+\]\s*$", expression) else [plain_name(expression)]

    def read(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        statements = re.findall(r"((?:\\\S+\s|[^;\\])+);", body)
        for statement in statements:
            statement = statement.strip()
            declaration = re.match(r"^(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, names = declaration.group(1), declaration.group(5)
                for name in names.split(","):
                    name = plain_name(name)
                    if declaration.group(2):
                        self.ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if kind == "input":
                        self.inputs += self.bits(name)
                    elif kind == "output":
                        self.outputs += self.bits(name)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(self.expand(left), self.expand(right)):
                    self.instances[f"assign:{target}"] = {"master": "assign", "pins": {"A": source, "Y": target}}
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                continue
            master, name, connections = instance.group(1), plain_name(instance.group(2)), instance.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
                nets = self.expand(pin.group(2))
                if len(nets) == 1:
                    pins[pin.group(1)] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin.group(1)}[{bit}]"] = net
            self.instances[name] = {"master": master, "pins": pins}

    def kind(self, master):
        if master == "assign":
            return "buffer"
        cell = self.cells.get(master)
        if cell is None:
            return "macro" if master in self.macros else "physical"
        if cell["sequential"]:
            return "sequential"
        return "combinational"

    def direction(self, master, pin):
        if master == "assign":
            return "output" if pin == "Y" else "input"
        cell = self.cells.get(master)
        if cell is not None:
            return "output" if pin in cell["outputs"] else "input"
        return self.macros.get(master, {}).get(pin, "input")

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, instance in self.instances.items():
            instance["kind"] = self.kind(instance["master"])
            for pin, net in instance["pins"].items():
                if net is None:
                    continue
                if self.direction(instance["master"], pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def registers(self):
        return {name for name, instance in self.instances.items() if instance["kind"] == "sequential"}


# Signal values

def source_key(netlist, net):
    """The name of a cut point that drives a net, shared by both netlists."""
    if net is None:
        return ("const", "0")
    if net.startswith("1'b"):
        return ("const", net[3])
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        kind = netlist.instances[name]["kind"]
        if kind in ("sequential", "macro"):
            return ("pin", name, pin)
        return None
    if net in netlist.inputs:
        return ("port", net)
    return ("const", "0")


def random_word(key, width, seed):
    digest = hashlib.sha256(repr((key, seed)).encode()).digest()
    return random.Random(digest).getrandbits(width)


class Simulator:
    def __init__(self, netlist):
        self.netlist = netlist
        self.functions = {}
        for master, cell in netlist.cells.items():
            for pin, expression in cell["outputs"].items():
                if expression is not None and not cell["sequential"]:
                    self.functions[(master, pin)] = compile(expression, master, "eval")

    def value(self, net, values, word):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = source_key(self.netlist, current)
            if key is not None:
                if key[0] == "const":
                    values[current] = 0 if key[1] != "1" else word(("const", "1"))
                else:
                    values[current] = word(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            instance = self.netlist.instances[name]
            master = instance["master"]
            input_pins = ["A"] if master == "assign" else self.netlist.cells[master]["inputs"]
            missing = [instance["pins"].get(input_pin) for input_pin in input_pins]
            missing = [net for net in missing if net is not None and net not in values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            environment = {"ONE": -1}
            environment.update({input_pin: values.get(instance["pins"].get(input_pin), 0) if instance["pins"].get(input_pin) else 0
                           for input_pin in input_pins})
            if master == "assign":
                values[current] = environment["A"]
            elif (master, pin) in self.functions:
                values[current] = eval(self.functions[(master, pin)], {}, environment)
            else:
                values[current] = 0
        return values[net]


def cone(netlist, net):
    """Combinational cells and cut points in the fan-in of a net."""
    cells, sources = set(), set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = source_key(netlist, current)
        if key is not None:
            sources.add(key)
            continue
        name, _ = netlist.driver[current]
        cells.add(name)
        for pin, input_net in netlist.instances[name]["pins"].items():
            if netlist.direction(netlist.instances[name]["master"], pin) == "input":
                stack.append(input_net)
    return cells, sources



# Structure of a cone, seen through buffers, inverter pairs and drive strengths

def cell_class(netlist, master, pin):
    if master == "assign":
        return "buffer"
    expression = netlist.cells[master]["outputs"].get(pin)
    inputs = netlist.cells[master]["inputs"]
    if expression is not None and len(inputs) == 1:
        compact = expression.replace(" ", "").strip("()")
        if compact == inputs[0]:
            return "buffer"
        if compact in ("~" + inputs[0], "~(" + inputs[0] + ")"):
            return "inverter"
    return (expression, tuple(inputs))


def structure(netlist, net, memo):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = source_key(netlist, current)
        if key is not None:
            memo[current] = hash(key)
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        instance = netlist.instances[name]
        kind = cell_class(netlist, instance["master"], pin)
        inputs = ["A"] if instance["master"] == "assign" else netlist.cells[instance["master"]]["inputs"]
        nets = [instance["pins"].get(input_pin) for input_pin in inputs]
        missing = [n for n in nets if n is not None and n not in memo]
        if missing:
            stack.extend(missing)
            continue
        stack.pop()
        children = [memo[n] if n is not None else hash(("const", "0")) for n in nets]
        inverse = memo.setdefault(("inverse",), {})
        if kind == "buffer":
            memo[current] = children[0]
        elif kind == "inverter":
            if children[0] in inverse:
                memo[current] = inverse[children[0]]
            else:
                memo[current] = hash(("inverter", children[0]))
                inverse[memo[current]] = children[0]
        else:
            memo[current] = hash((kind, pin, tuple(children)))
    return memo[net]


# Satisfiability of a miter of two cones, in ABC

def truth_rows(netlist, master, pin):
    inputs = netlist.cells[master]["inputs"]
    code = compile(netlist.cells[master]["outputs"][pin], master, "eval")
    rows = []
    for value in range(1 << len(inputs)):
        environment = {"ONE": -1}
        environment.update({name: -((value >> bit) & 1) for bit, name in enumerate(inputs)})
        if eval(code, {}, environment) & 1:
            rows.append("".join(str((value >> bit) & 1) for bit in range(len(inputs))) + " 1")
    return inputs, rows


def cone_blif(netlist, net, prefix, lines, sources):
    cells, cut = cone(netlist, net)
    sources |= cut

    def name_of(n):
        if n is None:
            return "const0"
        key = source_key(netlist, n)
        if key is not None:
            return "const1" if key == ("const", "1") else "const0" if key[0] == "const" else "s_" + hashlib.md5(repr(key).encode()).hexdigest()
        return prefix + hashlib.md5(n.encode()).hexdigest()

    for name in cells:
        instance = netlist.instances[name]
        master = instance["master"]
        for pin, out_net in instance["pins"].items():
            if out_net is None or netlist.direction(master, pin) != "output":
                continue
            if master == "assign":
                lines.append(f".names {name_of(instance['pins']['A'])} {name_of(out_net)}\n1 1")
                continue
            inputs, rows = truth_rows(netlist, master, pin)
            signals = " ".join(name_of(instance["pins"].get(input_pin)) for input_pin in inputs)
            lines.append(f".names {signals} {name_of(out_net)}" + "".join("\n" + row for row in rows))
    return name_of(net)


def prove_equal(pairs, old, new, work):
    """ABC's answer for each pair of endpoint nets: True (equal), False, or None."""
    commands = []
    for index, (old_net, new_net) in enumerate(pairs):
        lines, sources = [], set()
        old_out = cone_blif(old, old_net, "o_", lines, sources)
        new_out = cone_blif(new, new_net, "n_", lines, sources)
        names = ["s_" + hashlib.md5(repr(key).encode()).hexdigest() for key in sources if key[0] != "const"]
        path = os.path.join(work, f"miter_{index}.blif")
        with open(path, "w") as file:
            file.write(".model miter\n.inputs " + " ".join(sorted(set(names)) or ["unused"]) + "\n.outputs difference\n")
            file.write(".names const0\n.names const1\n1\n")
            file.write("\n".join(lines) + "\n")
            file.write(f".names {old_out} {new_out} difference\n10 1\n01 1\n.end\n")
        commands.append(f"read_blif {path}; strash; sat")
    answers = []
    for start in range(0, len(commands), 200):
        batch = commands[start:start + 200]
        result = subprocess.run(["yosys-abc", "-c", "; ".join(batch)], capture_output=True, text=True)
        verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", result.stdout, re.M)
        verdicts += [None] * (len(batch) - len(verdicts))
        answers += [True if v == "UNSATISFIABLE" else False if v == "SATISFIABLE" else None for v in verdicts]
    return answers


# Endpoints compared between the netlists: data and clock pins of registers and clock
# gates, macro inputs and output ports. Scan pins and lockup latches are the layout's own.
SCAN_PINS = {"SI", "SE"}


def endpoints(netlist, scan_ports):
    result = {}
    for name, instance in netlist.instances.items():
        if instance["kind"] not in ("sequential", "macro"):
            continue
        if name.startswith("scan_lockup_"):
            continue
        for pin, net in instance["pins"].items():
            if pin in SCAN_PINS or netlist.direction(instance["master"], pin) == "output":
                continue
            result[("pin", name, pin)] = net
    for port in netlist.outputs:
        if any(re.fullmatch(pattern, port) for pattern in scan_ports):
            continue
        result[("port", port)] = port
    return result


def main():
    parser = argparse.ArgumentParser(description="compare the released top with the resynthesized one")
    parser.add_argument("--released", required=True)
    parser.add_argument("--resynthesized", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--prefix", default="eco_", help="prefix of the names of new cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    say(f"eco diff: reading the cell libraries ({len(arguments.liberty)} files)")
    cells = read_liberty(arguments.liberty)
    macros = read_lef_pins(arguments.lef)
    say(f"eco diff: reading {arguments.released}")
    old = Netlist(arguments.released, cells, macros)
    say(f"eco diff: reading {arguments.resynthesized}")
    new = Netlist(arguments.resynthesized, cells, macros)
    unknown = sorted({i["master"] for n in (old, new) for i in n.instances.values() if i["kind"] == "physical" and i["pins"]})
    if unknown:
        sys.exit(f"eco diff: masters with pins but no model: {' '.join(unknown)}")

    scan_ports = [r"scan_out\[\d+\]"]
    old_ends = endpoints(old, scan_ports)
    new_ends = endpoints(new, scan_ports)
    old_registers = old.registers() - {n for n in old.registers() if n.startswith("scan_lockup_")}
    new_registers = new.registers()
    added_registers = sorted(new_registers - old_registers)
    removed_registers = sorted(old_registers - new_registers)
    say(f"eco diff: {len(old_registers)} registers released, {len(new_registers)} resynthesized, "
        f"{len(added_registers)} new, {len(removed_registers)} gone")

    # Simulate both netlists on the same random cut-point values
    width = arguments.patterns
    cache = {}

    def word(key):
        if key not in cache:
            cache[key] = random_word(key, width, 1) if key != ("const", "1") else (1 << width) - 1
        return cache[key]

    mask = (1 << width) - 1
    old_simulator, new_simulator = Simulator(old), Simulator(new)
    old_values, new_values = {}, {}
    changed = []
    common = sorted(set(old_ends) & set(new_ends))
    for end in common:
        old_word = old_simulator.value(old_ends[end], old_values, word) & mask if old_ends[end] else 0
        new_word = new_simulator.value(new_ends[end], new_values, word) & mask if new_ends[end] else 0
        if old_word != new_word:
            changed.append(end)
    say(f"eco diff: {len(common)} endpoints in both, {len(changed)} differ on {width} random patterns")
    # Prove the endpoints that simulation could not tell apart, unless their structures match
    old_memo, new_memo = {}, {}
    unproven = []
    for end in common:
        if end in changed or old_ends[end] is None or new_ends[end] is None:
            continue
        if structure(old, old_ends[end], old_memo) != structure(new, new_ends[end], new_memo):
            unproven.append(end)
    say(f"eco diff: {len(common) - len(changed) - len(unproven)} equal in structure, "
        f"{len(unproven)} to prove in ABC")
    work = os.path.join(os.path.dirname(os.path.abspath(arguments.tcl)), "miters")
    os.makedirs(work, exist_ok=True)
    answers = prove_equal([(old_ends[end], new_ends[end]) for end in unproven], old, new, work)
    for end, answer in zip(unproven, answers):
        if answer is not True:
            changed.append(end)
            say(f"eco diff: {' '.join(end[1:])} {'differs by proof' if answer is False else 'undecided, taken as changed'}")
    changed.sort()
    only_old = sorted(set(old_ends) - set(new_ends))
    only_new = sorted(set(new_ends) - set(old_ends))
    say(f"eco diff: {len(changed)} endpoints differ, {len(only_new)} only resynthesized, {len(only_old)} only released")

    # Cells of the replaced logic in the released netlist
    # A cell also in the cone of an endpoint that stays is kept.
    replaced_ends = set(changed) | set(only_old)
    kept_cells = set()
    for end, net in old_ends.items():
        if end not in replaced_ends and net is not None:
            kept_cells |= cone(old, net)[0]
    # The scan path into a lockup latch can pass a buffer that repair shared with logic, and
    # the chain is joined around a removed register at the net of its scan input.
    for name, instance in old.instances.items():
        if instance["kind"] == "sequential":
            for pin in SCAN_PINS:
                if instance["pins"].get(pin):
                    kept_cells |= cone(old, instance["pins"][pin])[0]
        if name.startswith("scan_lockup_") and instance["pins"].get("D"):
            kept_cells |= cone(old, instance["pins"]["D"])[0]
    for port in old.outputs:
        if any(re.fullmatch(pattern, port) for pattern in scan_ports):
            kept_cells |= cone(old, port)[0]
    removed_cells = set()
    for end in replaced_ends:
        if old_ends[end] is not None:
            removed_cells |= cone(old, old_ends[end])[0] - kept_cells
    removed_cells = {name for name in removed_cells if not name.startswith("assign:")}

    # Cells of the new logic in the resynthesized netlist
    new_ends_replaced = set(changed) | set(only_new)
    added_cells = set()
    for end in new_ends_replaced:
        if new_ends[end] is not None:
            added_cells |= cone(new, new_ends[end])[0]
    added_cells = {name for name in added_cells if not name.startswith("assign:")}

    def reference(net):
        if net is None:
            return {"const": 0}
        if net.startswith("1'b"):
            return {"const": int(net[3] == "1")}
        key = source_key(new, net)
        if key is None:
            return {"new": arguments.prefix + "net_" + net.strip("_").replace("$", "_")}
        if key[0] == "pin":
            if key[1] in added_registers:
                return {"new": arguments.prefix + "net_" + net.strip("_").replace("$", "_")}
            return {"inst": key[1], "pin": key[2]}
        if key[0] == "port":
            return {"port": key[1]}
        return {"const": int(key[1] == "1")}

    cells_out = []
    for name in sorted(added_cells):
        instance = new.instances[name]
        cells_out.append({"name": arguments.prefix + name.strip("_").replace("$", "_"), "source": name,
                          "master": instance["master"],
                          "pins": {pin: reference(net) for pin, net in instance["pins"].items()}})
    registers_out = []
    for name in added_registers:
        instance = new.instances[name]
        pins = {pin: reference(net) for pin, net in instance["pins"].items() if pin != "CLK"}
        clock = instance["pins"].get("CLK")
        _, clock_sources = cone(new, clock) if clock else (set(), set())
        registers_out.append({"name": name, "master": instance["master"], "pins": pins,
                              "clock_root": sorted(clock_sources)[0] if clock_sources else None})
    reconnects = []
    for end in sorted(set(changed)):
        net = new_ends[end]
        entry = {"net": reference(net)}
        if end[0] == "pin":
            entry.update({"inst": end[1], "pin": end[2]})
        else:
            entry["port"] = end[1]
        reconnects.append(entry)

    say(f"eco diff: {len(removed_cells)} released cells replaced, {len(removed_registers)} registers removed")
    say(f"eco diff: {len(added_cells)} cells and {len(added_registers)} registers added")
    for end in changed:
        say("changed  " + " ".join(end[1:]))
    for end in only_new:
        say("new      " + " ".join(end[1:]))
    for end in only_old:
        say("gone     " + " ".join(end[1:]))
    for name in added_registers:
        say(f"register added   {name}")
    for name in removed_registers:
        say(f"register removed {name}")
    for name in sorted(removed_cells):
        say(f"cell removed     {name} {old.instances[name]['master']}")

    # Write the edit for the layout as Tcl lists
    def tcl_reference(entry):
        kind, = [key for key in entry if key != "pin"]
        if kind == "inst":
            return f"inst {{{entry['inst']}}} {{{entry['pin']}}}"
        return f"{kind} {{{entry[kind]}}}"

    def tcl_pins(pins):
        return " ".join(f"{{{pin} {{{tcl_reference(entry)}}}}}" for pin, entry in sorted(pins.items()))

    with open(arguments.tcl, "w") as file:
        file.write("set eco_removed_cells {\n" + "".join(f"  {{{name}}}\n" for name in sorted(removed_cells)) + "}\n")
        file.write("set eco_removed_registers {\n" + "".join(f"  {{{name}}}\n" for name in removed_registers) + "}\n")
        file.write("set eco_cells {\n" + "".join(
            f"  {{{{{cell['name']}}} {cell['master']} {{{tcl_pins(cell['pins'])}}}}}\n" for cell in cells_out) + "}\n")
        file.write("set eco_registers {\n" + "".join(
            f"  {{{{{register['name']}}} {register['master']} {{{tcl_pins(register['pins'])}}} "
            f"{{{' '.join('{' + part + '}' for part in register['clock_root'][1:])}}}}}\n" for register in registers_out) + "}\n")
        file.write("set eco_reconnects {\n" + "".join(
            (f"  {{pin {{{entry['inst']}}} {entry['pin']} {{{tcl_reference(entry['net'])}}}}}\n" if "inst" in entry
             else f"  {{port {{{entry['port']}}} {{}} {{{tcl_reference(entry['net'])}}}}}\n") for entry in reconnects) + "}\n")
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
