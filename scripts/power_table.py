#!/usr/bin/env python3
# Power by unit and kind, and register banks by clock gate

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["flops", "clock gates", "clock tree", "combinational", "SRAM", "other"]
TOLERANCE = 0.001


class InputError(Exception):
    pass


def progress(message):
    print(f"power table: {message}", flush=True)


# Sign-off power per instance

def read_instances(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        where = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(file, 2):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            try:
                values = [float(fields[where[column]]) for column in COLUMNS[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed number in {line!r}")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: a power that is not finite")
            name = fields[where["instance"]]
            if name in rows:
                raise InputError(f"{path}:{number}: {name} appears twice")
            rows[name] = {"cell": fields[where["cell"]], "parts": values[:3], "total": values[3]}
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# Liberty: pin directions, clock pins, functions

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}"\n]*)\s*;?')


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S).replace("\\\n", " ")
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, close, key, value = match.groups()
            if group:
                name = name.strip().strip('"')
                stack.append((group, name))
                if group == "cell" and len(stack) == 2:
                    cells[name] = {"pins": {}, "clock_gate": False}
                elif group in ("pin", "bus") and len(stack) >= 3 and stack[1][0] == "cell":
                    base = name.split("[")[0]
                    cells[stack[1][1]]["pins"].setdefault(base, {})
                continue
            if close:
                if not stack:
                    raise InputError(f"{path}: unbalanced braces")
                stack.pop()
                continue
            if len(stack) < 2 or stack[1][0] != "cell":
                continue
            cell = cells[stack[1][1]]
            value = value.strip().strip('"')
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            elif stack[-1][0] in ("pin", "bus") and len(stack) >= 3:
                pin = cell["pins"][stack[-1][1].split("[")[0]]
                if key in ("direction", "function"):
                    pin.setdefault(key, value)
                elif key in ("clock", "clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin") \
                        and value == "true":
                    pin[key] = True
        if stack:
            raise InputError(f"{path}: unbalanced braces")
    if not cells:
        raise InputError("no cells in the Liberty files")
    return cells


def is_buffer(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = outputs[0].get("function", "").replace(" ", "").replace("(", "").replace(")", "")
    return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")


# Flat Verilog netlist

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.vectors = {}
        aliases = []
        with open(path) as file:
            text = file.read()
        self.text = text
        text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = [(match.lastindex, match.group(match.lastindex), match.start())
                       for match in NETLIST_TOKEN.finditer(text)]
        self.position = 0

        self.expect("module")
        self.name()
        self.skip_to(";")
        while True:
            word = self.name()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    self.error(f"assign of {len(right)} bits to {len(left)}")
                aliases += zip(left, right)
            else:
                self.instance(word)
        if self.position != len(self.tokens):
            self.error("text after endmodule")

        # Join the nets that assign statements name twice
        self.parent = {}
        for left, right in aliases:
            if left is None or right is None:
                continue
            self.parent[self.find(left)] = self.find(right)
        del self.tokens, self.text

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def error(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise InputError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, text):
        kind, value, _ = self.next()
        if value != text:
            self.position -= 1
            self.error(f"expected {text!r}, found {value!r}")

    def name(self):
        kind, value, _ = self.next()
        if kind not in (1, 2):
            self.position -= 1
            self.error(f"expected a name, found {value!r}")
        return value

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def skip_to(self, text):
        while self.next()[1] != text:
            pass

    def number(self):
        kind, value, _ = self.next()
        if kind != 4:
            self.position -= 1
            self.error(f"expected a number, found {value!r}")
        return int(value)

    def declaration(self, word):
        vector = None
        if self.peek() == "[":
            self.next()
            high = self.number()
            self.expect(":")
            low = self.number()
            self.expect("]")
            vector = (high, low)
        while True:
            name = self.name()
            if vector:
                self.vectors[name] = vector
            nets = self.bits_of(name, vector)
            if word == "input":
                self.inputs.update(nets)
            elif word == "output":
                self.outputs.update(nets)
            elif word == "inout":
                self.error("inout ports are not handled")
            separator = self.next()[1]
            if separator == ";":
                return
            if separator != ",":
                self.position -= 1
                self.error(f"unparsed declaration at {separator!r}")

    @staticmethod
    def bits_of(name, vector):
        if vector is None:
            return [name]
        high, low = vector
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, value, _ = self.next()
        if value == "{":
            nets = []
            while True:
                nets += self.expression()
                separator = self.next()[1]
                if separator == "}":
                    return nets
                if separator != ",":
                    self.position -= 1
                    self.error(f"unparsed concatenation at {separator!r}")
        if kind == 3:
            width = int(value.split("'")[0])
            return [None] * width
        if kind not in (1, 2):
            self.position -= 1
            self.error(f"unparsed connection at {value!r}")
        if self.peek() == "[":
            self.next()
            high = self.number()
            if self.peek() == ":":
                self.next()
                low = self.number()
                self.expect("]")
                return self.bits_of(value, (high, low))
            self.expect("]")
            return [f"{value}[{high}]"]
        return self.bits_of(value, self.vectors.get(value))

    def instance(self, cell):
        if self.peek() == "#":
            self.error("parameters on an instance are not handled")
        name = self.name()
        self.expect("(")
        pins = []
        if self.peek() != ")":
            while True:
                self.expect(".")
                pin = self.name()
                self.expect("(")
                nets = [] if self.peek() == ")" else self.expression()
                self.expect(")")
                if len(nets) == 1:
                    pins.append((pin, nets[0]))
                else:
                    pins += [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
                separator = self.next()[1]
                if separator == ")":
                    break
                if separator != ",":
                    self.position -= 1
                    self.error(f"unparsed connection list at {separator!r}")
        else:
            self.next()
        self.expect(";")
        if name in self.instances:
            self.error(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)


# Kinds and units

def kind_of_cell(cell):
    if cell.startswith(("sg13g2_sdf", "sg13g2_df")):
        return "flops"
    if cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
        return "clock gates"
    if cell.startswith("RM_IHPSG13_"):
        return "SRAM"
    if cell.startswith(("sg13g2_tie", "sg13g2_antenna", "sg13g2_fill", "sg13g2_decap")):
        return "other"
    return "combinational"


def physical_only(cell):
    return cell.startswith(("sg13g2_antenna", "sg13g2_fill", "sg13g2_decap"))


def unit_by_name(name):
    if name.startswith("spare_"):
        return "spares"
    if "." in name:
        return name.split(".", 1)[0]
    return None


def majority(counts):
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]


class Design:
    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.cells = {}
        self.driver = {}
        self.sinks = defaultdict(list)

        for name, (cell, pins) in netlist.instances.items():
            if cell not in liberty:
                raise InputError(f"{netlist.path}: cell {cell} of {name} is in no Liberty file")
            self.cells[name] = cell
            for pin, net in pins:
                if net is None:
                    continue
                net = netlist.find(net)
                base = pin.split("[")[0]
                direction = liberty[cell]["pins"].get(base, {}).get("direction")
                if direction == "output":
                    if net in self.driver:
                        raise InputError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    # Antenna diodes load a net but pass nothing on
                    if not physical_only(cell):
                        self.sinks[net].append((name, pin))
                else:
                    raise InputError(f"{cell} has no direction for pin {pin} of {name}")
        for port in netlist.inputs:
            self.driver[netlist.find(port)] = (None, port)
        for port in netlist.outputs:
            self.sinks[netlist.find(port)].append((None, port))

        self.kind = {name: kind_of_cell(cell) for name, cell in self.cells.items()}
        self.output_nets = defaultdict(list)
        for net, (name, pin) in self.driver.items():
            if name is not None:
                self.output_nets[name].append(net)

    def pin(self, name, pin):
        return self.liberty[self.cells[name]]["pins"][pin.split("[")[0]]

    def is_clock_pin(self, name, pin):
        attributes = self.pin(name, pin)
        if self.kind[name] == "clock gates":
            return attributes.get("clock_gate_clock_pin", False)
        return attributes.get("clock", False)

    def fanout(self, name):
        for net in self.output_nets[name]:
            yield from self.sinks[net]

    # Find the clock tree: buffers and inverters that drive only clock pins and each other
    def find_clock_tree(self):
        candidates = {name for name, cell in self.cells.items()
                      if self.kind[name] == "combinational" and is_buffer(self.liberty[cell])}
        changed = True
        while changed:
            changed = False
            for name in list(candidates):
                sinks = list(self.fanout(name))
                if not sinks or any(sink is None or not (sink in candidates or self.is_clock_pin(sink, pin))
                                    for sink, pin in sinks):
                    candidates.discard(name)
                    changed = True
        for name in candidates:
            self.kind[name] = "clock tree"
        return candidates

    def clock_sinks(self, name, memo):
        if name in memo:
            return memo[name]
        units = set()
        for sink, pin in self.fanout(name):
            if self.kind[sink] == "clock tree":
                units |= self.clock_sinks(sink, memo)
            else:
                units.add(self.unit[sink])
        memo[name] = units
        return units

    # Find the nearest clock gate behind a clock pin, through buffers and inverters
    def gate_of(self, name, pin_name):
        net = self.netlist.find(dict(self.netlist.instances[name][1])[pin_name])
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            source, pin = self.driver[net]
            if source is None:
                return None
            if self.kind[source] == "clock gates":
                return source
            cell = self.liberty[self.cells[source]]
            if not is_buffer(cell):
                return None
            inputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "input"]
            connections = dict(self.netlist.instances[source][1])
            if connections.get(inputs[0]) is None:
                return None
            net = self.netlist.find(connections[inputs[0]])
        return None

    def assign_units(self):
        self.unit = {}
        for name in self.cells:
            if self.kind[name] in ("flops", "clock gates", "SRAM"):
                self.unit[name] = unit_by_name(name) or "top"
            elif self.kind[name] != "clock tree":
                named = unit_by_name(name)
                if named:
                    self.unit[name] = named
                elif physical_only(self.cells[name]):
                    self.unit[name] = "physical"

        # Give output ports the unit of the registers and macros behind them
        sequential = ("flops", "clock gates", "SRAM")
        port_unit = {}
        for port in self.netlist.outputs:
            counts = Counter()
            stack = [self.netlist.find(port)]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen or net not in self.driver:
                    continue
                seen.add(net)
                source, _ = self.driver[net]
                if source is None:
                    continue
                if self.kind[source] in sequential:
                    counts[self.unit[source]] += 1
                    continue
                for pin, input_net in self.netlist.instances[source][1]:
                    if input_net is not None and self.pin(source, pin).get("direction") == "input":
                        stack.append(self.netlist.find(input_net))
            port_unit[port] = majority(counts) if counts else "top"

        # Collect the endpoints each logic cell reaches first, as bit sets, in reverse topological order
        endpoints = {}
        masks = defaultdict(int)

        def endpoint(key, unit):
            if key not in endpoints:
                endpoints[key] = len(endpoints)
                masks[unit] |= 1 << endpoints[key]
            return 1 << endpoints[key]

        logic = [name for name in self.cells if self.kind[name] in ("combinational", "other")
                 and not physical_only(self.cells[name])]
        logic_set = set(logic)
        reach = {}
        loops = 0
        state = {}
        for start in logic:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    bits = 0
                    for sink, pin in self.fanout(name):
                        if sink is None:
                            bits |= endpoint(("port", pin), port_unit[pin])
                        elif sink in logic_set:
                            bits |= reach.get(sink, 0)
                        elif self.kind[sink] != "clock tree":
                            bits |= endpoint(("cell", sink), self.unit[sink])
                    reach[name] = bits
                    state[name] = 2
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    loops += 1
                    continue
                state[name] = 1
                stack.append((name, True))
                for sink, _ in self.fanout(name):
                    if sink in logic_set and state.get(sink) != 2:
                        if state.get(sink) == 1:
                            loops += 1
                        else:
                            stack.append((sink, False))

        split = 0
        unreached = 0
        assigned = 0
        for name in logic:
            if name in self.unit:
                continue
            counts = {unit: (reach[name] & mask).bit_count() for unit, mask in masks.items()}
            counts = {unit: count for unit, count in counts.items() if count}
            if not counts:
                self.unit[name] = "unreached"
                unreached += 1
                continue
            if len(counts) > 1:
                split += 1
            self.unit[name] = majority(counts)
            assigned += 1

        # Give clock tree cells the unit of their sinks
        memo = {}
        trunk = 0
        self.trunk_by_spares = set()
        for name in self.cells:
            if self.kind[name] == "clock tree":
                units = self.clock_sinks(name, memo)
                if len(units) == 1:
                    self.unit[name] = next(iter(units))
                else:
                    self.unit[name] = "clock trunk"
                    trunk += 1
                    if len(units - {"spares"}) == 1:
                        self.trunk_by_spares.add(name)
        return {"logic_assigned": assigned, "logic_split": split, "logic_unreached": unreached,
                "logic_loops": loops, "clock_trunk": trunk, "clock_trunk_by_spares": len(self.trunk_by_spares)}


# Activity: static probability of pins and ports

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    skipped = 0
    with open(path) as file:
        lines = file.read().split("\n")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith("foreach "):
            # The loop that applies the values closes the file
            skipped = len([rest for rest in lines[number - 1:] if rest.strip()])
            break
        found = ACTIVITY_LINE.match(line)
        if not found:
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
        try:
            activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)), float(found.group(3)))
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed number in {line!r}")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity, skipped


# Banks

def bank_of(name):
    if name.startswith("spare_"):
        return "spare flops"
    name = re.sub(r"\$[^.\[\]]*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", re.sub(r"\$[^.\[\]]*$", "", name))
    return int(found.group(1)) if found else 0


def group_text(bank):
    if "slice_duty" in bank:
        return f"{min(bank['slice_duty']):.4f}-{max(bank['slice_duty']):.4f}"
    if "group_duty" in bank:
        return f"{bank['group_duty']:.4f}"
    return "-"


def read_duty(path):
    with open(path) as file:
        duty = json.load(file)
    try:
        banks = {bank["bank"]: bank for bank in duty["banks"]}
        groups = {(group["unit"], group["clock"], group["enable"]): group for group in duty["groups"]}
        duty["edges"]["clk"]
    except (KeyError, TypeError) as error:
        raise InputError(f"{path}: not a bank duty file ({error})")
    return duty, banks, groups


def main():
    parser = argparse.ArgumentParser(description="Power by unit and kind, and register banks by clock gate.")
    parser.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="final flat Verilog netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of the cells and macros")
    parser.add_argument("--activity", help="the sign-off's activity/activity.tcl")
    parser.add_argument("--duty", help="bank duty from the simulation (JSON of bank_duty.py)")
    parser.add_argument("--top", type=int, default=40, help="banks in the duty table")
    parser.add_argument("--text", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (InputError, OSError, json.JSONDecodeError) as error:
        print(f"power table: FAIL: {error}")
        return 1


def run(arguments):
    progress(f"reading {arguments.instances}")
    rows = read_instances(arguments.instances)
    progress(f"{len(rows)} instances; reading {len(arguments.liberty)} Liberty files")
    liberty = read_liberty(arguments.liberty)
    progress(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    design = Design(netlist, liberty)
    progress(f"{len(design.cells)} instances and {len(design.driver)} driven nets in the netlist")

    # Match the power table to the netlist, where every cell with logic must be
    missing = [name for name, row in rows.items() if name not in design.cells and not physical_only(row["cell"])]
    if missing:
        raise InputError(f"{len(missing)} instances of the power table are not in the netlist, "
                         f"such as {', '.join(sorted(missing)[:3])}")
    unpowered = [name for name in design.cells if name not in rows]
    if unpowered:
        raise InputError(f"{len(unpowered)} instances of the netlist are not in the power table, "
                         f"such as {', '.join(sorted(unpowered)[:3])}")
    mismatched = [name for name, cell in design.cells.items() if rows[name]["cell"] != cell]
    if mismatched:
        raise InputError(f"{len(mismatched)} instances have another cell in the power table, "
                         f"such as {mismatched[0]}")

    tree = design.find_clock_tree()
    progress(f"{len(tree)} clock tree cells; assigning units")
    counts = design.assign_units()

    # Add up power by unit and kind
    # Each instance counts by its parts, which must come to the file's total column.
    table = defaultdict(lambda: defaultdict(float))
    components = defaultdict(lambda: defaultdict(float))
    cells_by_kind = Counter()
    for name, row in rows.items():
        if name in design.cells:
            kind, unit = design.kind[name], design.unit[name]
        else:
            kind, unit = "other", unit_by_name(name) or "physical"
        table[unit][kind] += sum(row["parts"]) * 1e3
        for part, value in zip(("internal", "switching", "leakage"), row["parts"]):
            components[kind][part] += value * 1e3
        cells_by_kind[kind] += 1
    table_sum = sum(sum(kinds.values()) for kinds in table.values())
    spare_trunk = sum(sum(rows[name]["parts"]) for name in design.trunk_by_spares) * 1e3
    file_sum = sum(row["total"] for row in rows.values()) * 1e3
    difference = abs(table_sum - file_sum) / abs(file_sum) if file_sum else math.inf
    progress(f"sum of instances.tsv {file_sum:.4f} mW, of the table {table_sum:.4f} mW")

    # Read activity and duty, and find each bank's clock gate
    activity = None
    applier_lines = 0
    if arguments.activity:
        activity, applier_lines = read_activity(arguments.activity)
        progress(f"{len(activity)} pins and ports with activity")
    duty = None
    if arguments.duty:
        duty, duty_banks, duty_groups = read_duty(arguments.duty)

    gates = {}
    for name in design.cells:
        if design.kind[name] != "clock gates":
            continue
        pins = dict(netlist.instances[name][1])
        enable_pin = next((pin for pin, attributes in liberty[design.cells[name]]["pins"].items()
                           if attributes.get("clock_gate_enable_pin")), None)
        clock_pin = next((pin for pin, attributes in liberty[design.cells[name]]["pins"].items()
                          if attributes.get("clock_gate_clock_pin")), None)
        if clock_pin is None or clock_pin not in pins:
            raise InputError(f"clock gate {name} has no clock pin connected")
        record = {"gate": name, "unit": design.unit[name], "parent": design.gate_of(name, clock_pin),
                  "enable_net": netlist.find(pins[enable_pin]) if enable_pin and pins.get(enable_pin) else None,
                  "enable_duty": None}
        if activity is not None:
            net = record["enable_net"]
            candidates = [f"{name}.{enable_pin}"] + ([net] if net else []) + \
                         [f"{sink}.{pin}" for sink, pin in design.sinks.get(net, []) if sink]
            found = next((activity[key] for key in candidates if key in activity), None)
            if found is None:
                raise InputError(f"{arguments.activity}: no activity on the enable of {name}")
            record["enable_duty"] = found[1]
        gates[name] = record

    banks = {}
    for name, cell in design.cells.items():
        if design.kind[name] != "flops":
            continue
        clock_pin = next((pin for pin, _ in netlist.instances[name][1] if design.is_clock_pin(name, pin)), None)
        if clock_pin is None:
            raise InputError(f"flop {name} has no clock pin connected")
        gate = design.gate_of(name, clock_pin)
        key = (bank_of(name), gate)
        bank = banks.setdefault(key, {"bank": key[0], "gate": gate, "unit": design.unit[name], "bits": 0,
                                      "mw": 0.0, "flops": []})
        bank["bits"] += 1
        bank["mw"] += rows[name]["total"] * 1e3
        bank["flops"].append((name, rows[name]["total"] * 1e3))

    # Join the simulated duty and enable group of each bank
    unmatched = []
    group_power = defaultdict(float)
    if duty is not None:
        for bank in banks.values():
            if bank["unit"] == "spares":
                continue
            found = duty_banks.get(bank["bank"])
            slice_index = None
            if found is None:
                parent = re.match(r"(.*)\[(\d+)\]$", bank["bank"])
                if parent and "slices" in duty_banks.get(parent.group(1), {}) \
                        and int(parent.group(2)) < len(duty_banks[parent.group(1)]["slices"]):
                    found = duty_banks[parent.group(1)]
                    slice_index = int(parent.group(2))
            if found is None:
                unmatched.append(bank["bank"])
                continue
            # A bank split among clock gates may hold one part of a sliced variable
            if "slices" in found and slice_index is None:
                count = len(found["slices"])
                width = found["bits"] // count
                indices = set()
                for flop, power in bank["flops"]:
                    index = min(bit_of(flop) // width, count - 1)
                    indices.add(index)
                    group_power[(found["unit"], found["clock"], found["slices"][index]["enable"])] += power
                if len(indices) == 1:
                    slice_index = indices.pop()
                else:
                    bank["slice_duty"] = [found["slices"][index]["duty"] for index in sorted(indices)]
            elif slice_index is None:
                group_power[(found["unit"], found["clock"], found["enable"])] += bank["mw"]
            else:
                group_power[(found["unit"], found["clock"], found["slices"][slice_index]["enable"])] += bank["mw"]
            bank["clock"] = found["clock"]
            if slice_index is None:
                bank["duty"] = found["duty"]
                bank["enable"] = found["enable"]
                if "slices" not in found:
                    bank["group_duty"] = duty_groups[(found["unit"], found["clock"], found["enable"])]["duty"]
            else:
                part = found["slices"][slice_index]
                bank["duty"] = part["duty"]
                bank["enable"] = part["enable"]
                bank["group_duty"] = duty_groups[(found["unit"], found["clock"], part["enable"])]["duty"]

    # Write the tables
    units = sorted(table, key=lambda unit: -sum(table[unit].values()))
    lines = [f"Power by unit and kind, mW",
             f"Power table {arguments.instances}, netlist {arguments.netlist}", ""]
    width = max(len(unit) for unit in units) + 2
    header = f"{'unit':<{width}}" + "".join(f"{kind:>14}" for kind in KINDS) + f"{'total':>10}"
    lines += [header, "-" * len(header)]
    for unit in units:
        lines.append(f"{unit:<{width}}" + "".join(f"{table[unit][kind]:>14.3f}" for kind in KINDS)
                     + f"{sum(table[unit].values()):>10.3f}")
    totals = {kind: sum(table[unit][kind] for unit in units) for kind in KINDS}
    lines += ["-" * len(header),
              f"{'total':<{width}}" + "".join(f"{totals[kind]:>14.3f}" for kind in KINDS) + f"{table_sum:>10.3f}",
              f"{'cells':<{width}}" + "".join(f"{cells_by_kind[kind]:>14}" for kind in KINDS)
              + f"{sum(cells_by_kind.values()):>10}", "",
              f"Sum of total_w in instances.tsv: {file_sum:.4f} mW. Sum of this table, from the internal, "
              f"switching and leakage parts: {table_sum:.4f} mW "
              f"(difference {difference * 100:.4f}%, limit {TOLERANCE * 100:.1f}%).",
              f"Combinational and tie cells given by the registers, macros and outputs they reach first: "
              f"{counts['logic_assigned']}, of which {counts['logic_split']} reach more than one unit and go to the "
              f"unit of most endpoints; {counts['logic_unreached']} reach none (unit 'unreached').",
              f"Clock tree cells: {len(tree)}, of which {counts['clock_trunk']} drive sinks of several units "
              f"('clock trunk'); {counts['clock_trunk_by_spares']} of these ({spare_trunk:.3f} mW) drive one unit "
              f"and spare flops.",
              "Fill, decap and antenna cells are unit 'physical'."]
    if counts["logic_loops"]:
        lines.append(f"Combinational loops met and cut: {counts['logic_loops']}.")

    lines += ["", "Register banks by clock gate", ""]
    if activity is not None:
        lines.append(f"Gate enable duty is the static probability of the gate's enable in {arguments.activity}.")
    if duty is not None:
        lines.append(f"Simulated duty is from {arguments.duty}: the share of clock edges after which the bank "
                     f"changed; group duty is that of the bank's enable group.")
    flops_behind = Counter()
    for bank in banks.values():
        flops_behind[bank["gate"]] += bank["bits"]
    lines += ["", f"{'clock gate':<52} {'unit':<15} {'enable duty':>11} {'flops':>6}  behind"]
    for gate in sorted(gates):
        record = gates[gate]
        enable_duty = f"{record['enable_duty']:.4f}" if record["enable_duty"] is not None else "-"
        lines.append(f"{gate:<52} {record['unit']:<15} {enable_duty:>11} {flops_behind[gate]:>6}  "
                     f"{record['parent'] or 'clock root'}")
    order = sorted(gates)
    for gate in order + [None]:
        members = sorted((bank for bank in banks.values() if bank["gate"] == gate), key=lambda bank: -bank["mw"])
        if not members:
            continue
        bits = sum(bank["bits"] for bank in members)
        power = sum(bank["mw"] for bank in members)
        if gate is None:
            title = "ungated"
        else:
            record = gates[gate]
            title = f"gate {gate}"
            if record["enable_duty"] is not None:
                title += f", enable duty {record['enable_duty']:.4f}"
            if record["parent"]:
                title += f", behind {record['parent']}"
        lines += ["", f"{title}: {len(members)} banks, {bits} flops, {power:.3f} mW", ""]
        lines.append(f"  {'bank':<44} {'unit':<15} {'bits':>5} {'mW':>8} {'sim duty':>9} {'group duty':>13}  enable")
        for bank in members:
            simulated = f"{bank['duty']:>9.4f}" if "duty" in bank else f"{'-':>9}"
            lines.append(f"  {bank['bank']:<44} {bank['unit']:<15} {bank['bits']:>5} {bank['mw']:>8.3f} "
                         f"{simulated} {group_text(bank):>13}  {bank.get('enable', '')}")

    if duty is not None:
        lines += ["", f"Enable duty of the {arguments.top} largest banks by power", "",
                  f"Simulation: {duty['vcd']}, {duty['edges']['clk']} clk edges; enables read at commit "
                  f"{duty['bank_table_commit']} ({duty['rtl']}). Where a bank is split into parts with an enable "
                  f"each, such as records or threads, the group duty gives the parts' range.", ""]
        lines.append(f"{'bank':<44} {'bits':>5} {'mW':>8} {'gate duty':>9} {'sim duty':>9} {'group duty':>13}  enable")
        largest = sorted((bank for bank in banks.values() if bank["unit"] != "spares"), key=lambda bank: -bank["mw"])
        for bank in largest[:arguments.top]:
            gate_duty = gates[bank["gate"]]["enable_duty"] if bank["gate"] else None
            gate_text = f"{gate_duty:>9.4f}" if gate_duty is not None else f"{'-':>9}"
            simulated = f"{bank['duty']:>9.4f}" if "duty" in bank else f"{'-':>9}"
            lines.append(f"{bank['bank']:<44} {bank['bits']:>5} {bank['mw']:>8.3f} {gate_text} {simulated} "
                         f"{group_text(bank):>13}  {bank.get('enable', '')}")

        lines += ["", "Enable groups by flop power", ""]
        lines.append(f"{'unit':<15} {'clock':<5} {'bits':>5} {'mW':>8} {'duty':>7}  enable")
        for key in sorted(duty_groups, key=lambda key: -group_power.get(key, 0.0)):
            group = duty_groups[key]
            lines.append(f"{group['unit']:<15} {group['clock']:<5} {group['bits']:>5} "
                         f"{group_power.get(key, 0.0):>8.3f} {group['duty']:>7.4f}  {group['enable']}")
        if unmatched:
            lines += ["", f"Banks of the netlist with no simulated duty: {len(unmatched)}: "
                      + ", ".join(sorted(unmatched))]
    if applier_lines:
        lines += ["", f"The last {applier_lines} lines of {arguments.activity}, the loop that applies the "
                  f"values, were not read."]

    text = "\n".join(lines) + "\n"
    with open(arguments.text, "w") as file:
        file.write(text)

    # Write the JSON with the same numbers
    result = {"instances": arguments.instances, "netlist": arguments.netlist, "activity": arguments.activity,
              "duty": arguments.duty, "units_mw": {unit: dict(table[unit]) for unit in units},
              "kinds_mw": totals, "kinds_parts_mw": {kind: dict(components[kind]) for kind in KINDS},
              "cells_by_kind": dict(cells_by_kind), "sum_instances_mw": file_sum,
              "sum_table_mw": table_sum, "counts": counts, "clock_tree_cells": len(tree),
              "gates": list(gates.values()),
              "banks": [{key: value for key, value in bank.items() if key != "flops"}
                        for bank in sorted(banks.values(), key=lambda bank: -bank["mw"])],
              "groups": [dict(duty_groups[key], mw=group_power.get(key, 0.0)) for key in duty_groups]
              if duty is not None else [],
              "banks_without_duty": sorted(unmatched)}
    with open(arguments.json, "w") as file:
        json.dump(result, file, indent=1)
    progress(f"wrote {arguments.text} and {arguments.json}")

    if difference > TOLERANCE:
        print(f"power table: FAIL: the table sums to {table_sum:.4f} mW and instances.tsv to {file_sum:.4f} mW")
        return 1
    print(f"power table: PASS: {file_sum:.3f} mW in {len(units)} units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
