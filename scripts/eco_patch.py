#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

SPARE_SUFFIX = "_ASAP7_75t_L"
SPARE_GATES = ["INVx2", "BUFx2", "NAND2xp5", "NOR2xp33", "NAND3xp33", "NOR3xp33", "NAND4xp25",
               "AOI21xp5", "OAI21xp5", "AOI22xp5", "OAI22xp5", "XOR2xp5"]
SPARE_FLOP = "SDFHx1"
CLOCK_PORTS = ("clk_core", "clk_fab", "clk_noc")
HELD_PORTS = {"scan_en": 0, "test_mode": 0}
IGNORED_OUTPUTS = ("scan_out",)
CONST0 = "1'b0"
CONST1 = "1'b1"


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# LIBERTY FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while True:
            if peek() in ("*", "&"):
                take()
            elif peek() is None or peek() in ("+", "|", "^", ")"):
                return node
            node = ("and", node, parse_unary())

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                fail(f"unbalanced Liberty function: {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            fail(f"cannot parse Liberty function: {text}")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if position != len(tokens):
        fail(f"cannot parse Liberty function: {text}")
    return node


def function_vars(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            function_vars(child, found)
    return found


def python_expr(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"(M ^ {python_expr(node[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expr(node[1], names)} {operator} {python_expr(node[2], names)})"


def verilog_expr(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return CONST1 if node[1] else CONST0
    if kind == "not":
        return f"(~{verilog_expr(node[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expr(node[1], names)} {operator} {verilog_expr(node[2], names)})"


def compile_function(node, pins):
    names = {pin: f"p{index}" for index, pin in enumerate(pins)}
    source = f"lambda M, {', '.join(names[p] for p in pins)}: {python_expr(node, names)}" if pins \
        else f"lambda M: {python_expr(node, names)}"
    return eval(source)


# LIBERTY CELLS
class CellType:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.ff = None
        self.latch = False
        self.icg = None
        self.kind = None

    def finish(self):
        if self.icg is not None:
            self.kind = "icg"
        elif self.ff is not None:
            self.kind = "ff"
        elif self.latch:
            self.kind = "other"
        elif self.functions:
            self.kind = "comb"
        else:
            self.kind = "macro" if self.buses else "other"
        self.compiled = {}
        for pin, node in self.functions.items():
            inputs = sorted(function_vars(node))
            self.compiled[pin] = (inputs, compile_function(node, inputs))

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^)"]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;?\s*$')


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        types = {}
        cell = None
        with open_text(path) as handle:
            for line in handle:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                opens = line.count("{")
                closes = line.count("}")
                match = GROUP.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip()
                    parent = stack[-1][0] if stack else None
                    stack.append((kind, name))
                    opens -= 1
                    if kind == "cell" and parent == "library":
                        cell = CellType(name)
                        cells[name] = cell
                    elif kind in ("pin", "bus") and parent == "cell":
                        cell.directions[name] = None
                    elif kind == "ff" and parent == "cell":
                        names = [part.strip() for part in name.split(",")]
                        cell.ff = {"vars": names, "next_state": None, "clocked_on": None}
                    elif kind == "latch" and parent == "cell":
                        cell.latch = True
                    elif kind == "type":
                        types[name] = 0
                elif stack and ":" in line:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip().strip('"')
                        kind, name = stack[-1]
                        parent = stack[-2][0] if len(stack) > 1 else None
                        if kind in ("pin", "bus") and parent == "cell":
                            if key == "direction":
                                cell.directions[name] = value
                            elif key == "function":
                                cell.functions[name] = parse_function(value)
                            elif key == "bus_type":
                                cell.buses[name] = types.get(value, 0)
                            elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                                cell.icg = cell.icg or {}
                                cell.icg.setdefault(key, []).append(name)
                        elif kind == "ff" and parent == "cell":
                            if key in ("next_state", "clocked_on"):
                                cell.ff[key] = parse_function(value)
                        elif kind == "cell" and key == "clock_gating_integrated_cell":
                            cell.icg = cell.icg or {}
                        elif kind == "type" and key == "bit_width":
                            types[name] = int(value)
                for _ in range(opens):
                    stack.append(("{", ""))
                for _ in range(closes):
                    if stack:
                        stack.pop()
    for cell in cells.values():
        cell.finish()
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]|\S")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = {}
        self.alias = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                fail(f"assign loop at net {net}")
        return net


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        number = 0
    else:
        number = int(digits, base)
    width = int(width)
    return [CONST1 if (number >> bit) & 1 else CONST0 for bit in range(width - 1, -1, -1)]


def read_netlist(path, top=None):
    text = open_text(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    count = len(tokens)
    in_module = False
    modules = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits.extend(expression())
            position += 1
            return bits
        if token == ")":
            return []
        if "'" in token:
            position += 1
            return constant_bits(token)
        if re.match(r"\d+$", token):
            position += 1
            return constant_bits(f"32'd{token}")
        name = name_of(token)
        position += 1
        if position < count and tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            position += 3
            return [f"{name}[{first}]"]
        if name in netlist.widths:
            first, last = netlist.widths[name]
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        return [name]

    while position < count:
        token = tokens[position]
        if token == "module":
            modules += 1
            if modules > 1:
                fail(f"{path}: more than one module; a flat netlist is expected")
            in_module = True
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            in_module = False
            position += 1
            continue
        if not in_module:
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            position += 1
            bus = None
            if tokens[position] == "[":
                bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = name_of(tokens[position])
                    if bus:
                        netlist.widths[name] = bus
                    if token != "wire":
                        first, last = bus if bus else (None, None)
                        if bus:
                            step = -1 if first >= last else 1
                            bits = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
                        else:
                            bits = [name]
                        for bit in bits:
                            netlist.ports[bit] = token
                            netlist.port_order.append(bit)
                position += 1
            position += 1
            continue
        if token == "assign":
            position += 1
            left = expression()
            if tokens[position] != "=":
                fail(f"{path}: cannot read assign near token {position}")
            position += 1
            right = expression()
            if tokens[position] != ";":
                fail(f"{path}: cannot read assign near token {position}")
            position += 1
            if len(left) != len(right):
                fail(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.alias[target] = source
            continue
        cell_type = token
        position += 1
        if tokens[position] == "#":
            depth = 0
            position += 1
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                position += 1
        instance = name_of(tokens[position])
        position += 1
        if tokens[position] != "(":
            fail(f"{path}: cannot read instance {instance} of {cell_type}")
        position += 1
        connections = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"{path}: instance {instance} uses connections by order")
            pin = tokens[position + 1]
            position += 3
            bits = expression()
            if tokens[position] != ")":
                fail(f"{path}: cannot read pin {pin} of {instance}")
            position += 1
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
        position += 1
        if tokens[position] != ";":
            fail(f"{path}: missing ; after instance {instance}")
        position += 1
        if instance in netlist.instances:
            fail(f"{path}: instance {instance} appears twice")
        netlist.instances[instance] = (cell_type, connections)
    if modules == 0:
        fail(f"{path}: no module")
    return netlist


# MODEL
class Model:
    """Flat netlist with every net canonical, comb outputs in evaluation order."""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.label = label
        self.driver = {}
        self.comb = []
        self.flops = {}
        self.icgs = {}
        self.macro_outputs = []
        self.pin_net = {}
        resolve = netlist.resolve
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        pending = []
        for name, (type_name, connections) in netlist.instances.items():
            if not connections:
                continue
            cell = cells.get(type_name)
            if cell is None:
                fail(f"{label}: cell type {type_name} of {name} has no Liberty view")
            nets = {pin: resolve(net) for pin, net in connections.items()}
            self.pin_net[name] = nets
            if cell.kind == "comb":
                for pin in cell.outputs():
                    if pin not in cell.compiled:
                        fail(f"{label}: output {pin} of {type_name} has no function")
                    if pin not in nets:
                        continue
                    inputs, function = cell.compiled[pin]
                    self.set_driver(nets[pin], (name, pin))
                    pending.append((function, [nets.get(p) for p in inputs], nets[pin], name))
            elif cell.kind == "ff":
                self.flops[name] = (cell, nets)
                for pin in cell.outputs():
                    if pin in nets:
                        self.set_driver(nets[pin], (name, pin))
            elif cell.kind == "icg":
                self.icgs[name] = (cell, nets)
                for pin in cell.outputs():
                    if pin in nets:
                        self.set_driver(nets[pin], (name, pin))
            elif cell.kind == "macro":
                for pin, direction in cell.directions.items():
                    width = cell.buses.get(pin)
                    bits = [f"{pin}[{bit}]" for bit in range(width)] if width else [pin]
                    if direction == "output":
                        for bit in bits:
                            if bit in nets:
                                self.set_driver(nets[bit], (name, bit))
                                self.macro_outputs.append((name, bit, nets[bit]))
            else:
                fail(f"{label}: cell {name} of type {type_name} is neither logic, flop, clock gate nor macro")
        self.order(pending)

    def set_driver(self, net, source):
        if net in (CONST0, CONST1):
            return
        if net in self.driver:
            fail(f"{self.label}: net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    def order(self, pending):
        produced = {entry[2]: index for index, entry in enumerate(pending)}
        waiting = [0] * len(pending)
        users = defaultdict(list)
        for index, (_, inputs, _, _) in enumerate(pending):
            for net in inputs:
                if net in produced:
                    waiting[index] += 1
                    users[net].append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        while ready:
            index = ready.pop()
            self.comb.append(pending[index])
            for user in users[pending[index][2]]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(self.comb) != len(pending):
            stuck = [pending[i][3] for i, count in enumerate(waiting) if count > 0][:5]
            fail(f"{self.label}: combinational loop through {', '.join(stuck)}")


BEHAVIOUR = {}


def flop_behaviour(cell, mask):
    """Returns (reference pin, follows, next inputs, next function, inverted) of a flop type."""
    key = (cell.name, mask)
    if key not in BEHAVIOUR:
        BEHAVIOUR[key] = flop_behaviour_of(cell, mask)
    return BEHAVIOUR[key]


def flop_behaviour_of(cell, mask):
    variables = cell.ff["vars"]
    reference = "QN" if "QN" in cell.compiled else (cell.outputs() or [None])[0]
    if reference is None or reference not in cell.compiled:
        fail(f"flop type {cell.name} has no output function")
    inputs, function = cell.compiled[reference]
    probe = {variables[0]: mask, variables[1]: 0}
    follows = function(mask, *[probe.get(v, 0) for v in inputs]) == mask
    next_node = cell.ff["next_state"]
    next_inputs = sorted(function_vars(next_node))
    next_function = compile_function(next_node, next_inputs)
    inverted = reference != "QN"
    return reference, follows, next_inputs, next_function, inverted


class Simulation:
    def __init__(self, model, cells, free, width, rng, held_random=False):
        self.model = model
        self.mask = (1 << width) - 1
        self.values = {CONST0: 0, CONST1: self.mask}
        self.free = free
        self.rng = rng
        self.width = width
        mask = self.mask
        values = self.values
        netlist = model.netlist
        for port, direction in netlist.ports.items():
            if direction != "input":
                continue
            if port in CLOCK_PORTS:
                values[port] = None
            elif port in HELD_PORTS and not held_random:
                values[port] = mask if HELD_PORTS[port] else 0
            else:
                values[port] = self.source(("port", port))
        for name, bit, net in model.macro_outputs:
            values[net] = self.source(("macro", f"{name}/{bit}"))
        self.state = {}
        self.behaviour = {}
        for name, (cell, nets) in model.flops.items():
            state = self.source(("reg", name))
            self.state[name] = state
            behaviour = flop_behaviour(cell, mask)
            self.behaviour[name] = behaviour
            reference, follows, _, _, inverted = behaviour
            qn = state
            variable = qn if not inverted else mask ^ qn
            variable = variable if follows else mask ^ variable
            variables = cell.ff["vars"]
            env = {variables[0]: variable, variables[1]: mask ^ variable}
            for pin in cell.outputs():
                if pin in nets and pin in cell.compiled:
                    inputs, function = cell.compiled[pin]
                    values[nets[pin]] = function(mask, *[env[v] for v in inputs])
        for name, (cell, nets) in model.icgs.items():
            for pin in cell.outputs():
                if pin in nets:
                    values[nets[pin]] = None
        get = values.get
        for function, inputs, output, _ in model.comb:
            try:
                values[output] = function(mask, *[get(net) for net in inputs])
            except TypeError:
                values[output] = None

    def source(self, key):
        if key not in self.free:
            r = self.rng.getrandbits
            quarter = self.width // 4
            half = self.width - 2 * quarter
            fair = r(half)
            sparse = r(quarter) & r(quarter) & r(quarter)
            dense = r(quarter) | r(quarter) | r(quarter)
            self.free[key] = fair | (sparse << half) | (dense << (half + quarter))
        return self.free[key]

    def value(self, net):
        return self.values.get(net)

    def next_state(self, name):
        """Next value seen at the register's QN, and its clock enable (None when ungated)."""
        cell, nets = self.model.flops[name]
        reference, follows, next_inputs, next_function, inverted = self.behaviour[name]
        mask = self.mask
        pins = []
        for pin in next_inputs:
            net = nets.get(pin)
            value = self.values.get(net) if net is not None else None
            if value is None:
                return None, None
            pins.append(value)
        variable = next_function(mask, *pins)
        variable = variable if follows else mask ^ variable
        qn = variable if not inverted else mask ^ variable
        return qn, self.enable(name)

    def enable(self, name):
        _, nets = self.model.flops[name]
        clock_pins = [pin for pin in nets if pin in ("CLK", "clk", "C")]
        if not clock_pins:
            return None
        enable = None
        for kind, item in clock_path(self.model, nets[clock_pins[0]]):
            if kind == "icg":
                cell, icg_nets = self.model.icgs[item]
                term = 0
                for key in ("clock_gate_enable_pin", "clock_gate_test_pin"):
                    for pin in cell.icg.get(key, []):
                        value = self.values.get(icg_nets.get(pin))
                        if value is None:
                            fail(f"{self.model.label}: enable {pin} of clock gate {item} has no value")
                        term |= value
                enable = term if enable is None else enable & term
        return enable


def clock_path(model, net):
    """Steps from a register clock pin back to its clock port: [('icg', instance) ..., ('port', name)]."""
    steps = []
    seen = 0
    while True:
        seen += 1
        if seen > 200:
            fail(f"{model.label}: clock path from {net} does not end")
        source = model.driver.get(net)
        if source is None:
            fail(f"{model.label}: clock net {net} has no driver")
        if source[0] == "port":
            steps.append(("port", source[1]))
            return steps
        instance, pin = source
        if instance in model.icgs:
            cell, nets = model.icgs[instance]
            steps.append(("icg", instance))
            net = nets[cell.icg["clock_gate_clock_pin"][0]]
            continue
        type_name = model.netlist.instances[instance][0]
        cell_nets = model.pin_net[instance]
        inputs = [p for p, n in cell_nets.items() if p != pin and n not in (CONST0, CONST1)]
        if len(inputs) != 1:
            fail(f"{model.label}: clock net {net} comes from {instance} ({type_name}), not a buffer, inverter or gate")
        net = cell_nets[inputs[0]]


def flop_polarity(cell, mask):
    """1 when the next QN is the inverse of D with scan off, 0 when it equals D."""
    reference, follows, next_inputs, next_function, inverted = flop_behaviour(cell, mask)
    results = []
    for d in (0, mask):
        pins = [d if pin == "D" else 0 for pin in next_inputs]
        variable = next_function(mask, *pins)
        variable = variable if follows else mask ^ variable
        results.append(variable if not inverted else mask ^ variable)
    if results == [mask, 0]:
        return 1
    if results == [0, mask]:
        return 0
    fail(f"flop type {cell.name} is not a plain D flop with scan off")


# SPARE LIBRARY
def spare_liberty(paths, folder):
    # One file for all spare types: ABC mapped wrongly (outputs inverted) from four -liberty files at once
    wanted = {gate + SPARE_SUFFIX for gate in SPARE_GATES}
    found = set()
    header = None
    blocks = []
    for path in sorted(paths, key=lambda p: "_SIMPLE_" not in p):
        if "_LVT_SS_" not in os.path.basename(path):
            continue
        text = open_text(path).read()
        starts = [m.start() for m in re.finditer(r"(?m)^\s*cell\s*\(", text)]
        if not starts:
            continue
        end = text.rindex("}")
        for index, start in enumerate(starts):
            stop = starts[index + 1] if index + 1 < len(starts) else end
            name = re.match(r"\s*cell\s*\(\s*\"?([^)\"]+)", text[start:stop]).group(1).strip()
            if name in wanted and name not in found:
                blocks.append(text[start:stop])
                found.add(name)
                if header is None:
                    header = text[:starts[0]]
    missing = wanted - found
    if missing:
        fail(f"spare types without an LVT SS Liberty view: {', '.join(sorted(missing))}")
    target = os.path.join(folder, "spare_cells.lib")
    with open(target, "w") as handle:
        handle.write(header)
        handle.writelines(blocks)
        handle.write("}\n")
    return [target]


# CONE MAPPING
def map_cone(cone_text, libraries, folder, scripts):
    source = os.path.join(folder, "cone.v")
    with open(source, "w") as handle:
        handle.write(cone_text)
    best = None
    failed = []
    for index, script in enumerate(scripts):
        mapped = os.path.join(folder, f"cone_mapped_{index}.v")
        commands = [f"read_verilog {source}", "hierarchy -top eco_cone", "proc", "opt", "techmap", "opt -purge",
                    "abc " + " ".join(f"-liberty {lib}" for lib in libraries) + (f" -script {script}" if script else ""),
                    "opt_clean -purge", f"write_verilog -noattr -noexpr {mapped}"]
        log = os.path.join(folder, f"cone_yosys_{index}.log")
        with open(log, "w") as handle:
            result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.exists(mapped):
            failed.append(log)
            continue
        proof = os.path.join(folder, f"cone_proof_{index}.log")
        commands = [f"read_verilog {source}", "rename eco_cone gold"] + \
            [f"read_liberty -ignore_miss_func {lib}" for lib in libraries] + \
            [f"read_verilog {mapped}", "rename eco_cone gate", "proc", "flatten",
             "miter -equiv -flatten -make_outputs gold gate miter", "hierarchy -top miter",
             "sat -verify -prove trigger 0 miter"]
        with open(proof, "w") as handle:
            result = subprocess.run(["yosys", "-p", "; ".join(commands)], stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            failed.append(proof)
            continue
        netlist = read_netlist(mapped)
        size = len(netlist.instances)
        if best is None or size < best[0]:
            best = (size, netlist, mapped)
    if best is None:
        fail(f"yosys failed to map the cone with every script (see {', '.join(failed)})")
    return best[1], best[2], failed


# PATCH BUILDING
def base_reference(model, net):
    if net == CONST0:
        return {"const": 0}
    if net == CONST1:
        return {"const": 1}
    source = model.driver.get(net)
    if source is None:
        fail(f"base net {net} has no driver")
    if source[0] == "port":
        return {"port": source[1]}
    return {"pin": f"{source[0]}/{source[1]}"}


def build_patch(args, cells, base, new, log):
    width = args.patterns
    mask = (1 << width) - 1
    rng = random.Random(args.seed)
    free = {}
    started = time.time()
    base_sim = Simulation(base, cells, free, width, rng)
    new_sim = Simulation(new, cells, free, width, rng)
    held_free = dict(free)
    held_sim = Simulation(base, cells, held_free, width, random.Random(args.seed + 7), held_random=True)
    new_held = Simulation(new, cells, held_free, width, random.Random(args.seed + 11), held_random=True)
    second_free = {}
    base_second = Simulation(base, cells, second_free, width, random.Random(args.seed + 13))
    new_second = Simulation(new, cells, second_free, width, random.Random(args.seed + 17))
    log(f"simulation: {width} patterns, {time.time() - started:.1f} s")

    # BASE NETS TO TAP
    def is_spare(instance):
        return instance.startswith("spare_")

    # Register outputs first, then logic, then buffers; a port net last, since its only load is the port buffer
    def rank(net):
        source = base.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return 3
        instance = source[0]
        if is_spare(instance) or instance in base.icgs:
            return None
        if instance in base.flops:
            return 0
        type_name = base.netlist.instances[instance][0]
        if type_name.startswith(("BUF", "INV", "HB")):
            return 2
        return 1

    index = {}
    for net, value in base_sim.values.items():
        if value is None or value == 0 or value == mask or net in (CONST0, CONST1):
            continue
        order = rank(net)
        if order is None:
            continue
        index.setdefault(value, []).append((order, net))
    for candidates in index.values():
        candidates.sort()

    # CHANGED REGISTERS
    spare_flop_type = cells.get(SPARE_FLOP + SPARE_SUFFIX)
    if spare_flop_type is None:
        fail(f"no Liberty view for the spare flop {SPARE_FLOP}")
    spare_polarity = flop_polarity(spare_flop_type, mask)
    base_registers = {name for name in base.flops if not is_spare(name)}
    new_registers = set(new.flops)
    only_base = sorted(base_registers - new_registers)
    added = sorted(new_registers - base_registers)
    changed = []
    for name in sorted(base_registers & new_registers):
        next_base, enable_base = base_sim.next_state(name)
        next_new, enable_new = new_sim.next_state(name)
        if next_new is None or next_base is None:
            fail(f"register {name}: next state not computable (an input is unknown)")
        if (enable_base is None) != (enable_new is None) or \
                (enable_base is not None and enable_base != enable_new):
            fail(f"register {name}: its clock enable changes, which spare gates cannot patch")
        effective_base = next_base if enable_base is None else (enable_base & next_base) | (~enable_base & mask & base_sim.state[name])
        effective_new = next_new if enable_new is None else (enable_new & next_new) | (~enable_new & mask & new_sim.state[name])
        if effective_base != effective_new:
            changed.append(name)
    for port, direction in new.netlist.ports.items():
        if direction == "output" and port in base.netlist.ports and not port.startswith(IGNORED_OUTPUTS):
            value_new = new_sim.value(new.netlist.resolve(port))
            value_base = base_sim.value(base.netlist.resolve(port))
            if value_new is not None and value_base is not None and value_new != value_base:
                fail(f"output {port} changes as a function of registers and inputs; only register inputs are patched")
    log(f"registers: {len(new_registers)} in the new netlist, {len(added)} new, {len(changed)} changed, "
        f"{len(only_base)} only in the base")
    for name in only_base[:20]:
        log(f"  only in the base (left in place): {name}")
    if not added and not changed:
        fail("no register differs between the netlists")

    # ROOTS
    # A root is the value that a D pin must carry, as a Verilog expression over new-netlist nets.
    roots = []
    flop_nets = {}
    for number, name in enumerate(added):
        cell, nets = new.flops[name]
        path = clock_path(new, nets.get("CLK"))
        clock = path[-1][1]
        if clock not in CLOCK_PORTS:
            fail(f"new register {name} is clocked from {clock}, not from {', '.join(CLOCK_PORTS)}")
        flop_nets[name] = f"eco_q{number}"
        roots.append({"register": name, "kind": "new", "clock": clock, "cell": cell, "nets": nets, "path": path})
    for name in changed:
        cell, nets = new.flops[name]
        roots.append({"register": name, "kind": "changed", "cell": cell, "nets": nets,
                      "base_cell": base.flops[name][0]})

    # ANCHORS
    # With the base's placement, each root taps the copy of a base value nearest to its register, or to its
    # unit's registers for a new one, and its cone is built apart from the other roots' cones. Run on the
    # trial without it, new flops in the north band tapped the reset at its synchronizer and took a slew of
    # over 500 ps.
    positions = args.positions or {}

    def unit_centre(name):
        if name in positions:
            return positions[name]
        prefix = name[:name.rfind(".") + 1]
        points = [point for instance, point in positions.items()
                  if prefix and instance.startswith(prefix) and instance in base.flops]
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    for root in roots:
        root["anchor"] = unit_centre(root["register"]) if positions else None

    # A tap must also follow the new net with scan_en and test_mode free, so that a reset behind its test
    # bypass is tapped after the bypass
    def tap(value, anchor, leaf, inverted):
        want = new_held.value(leaf)
        if want is None:
            return None
        want = mask ^ want if inverted else want
        second = new_second.value(leaf)
        if second is None:
            return None
        second = mask ^ second if inverted else second
        # Equal on a second, independent set of patterns too, since a tap chosen by place among many nets of one
        # signature met a net that only looked equal (1 pattern in 2048 apart)
        candidates = [candidate for candidate in index[value] if held_sim.values.get(candidate[1]) == want
                      and base_second.values.get(candidate[1]) == second]
        if not candidates:
            return None
        if anchor is None:
            return candidates[0][1]

        def gap(candidate):
            source = base.driver.get(candidate[1])
            point = positions.get(source[0]) if source and source[0] != "port" else None
            if point is None:
                return (float("inf"), candidate[0])
            return (abs(point[0] - anchor[0]) + abs(point[1] - anchor[1]), candidate[0])

        return min(candidates, key=gap)[1]

    # CONE
    leaves = {}
    cone_cells = []
    visited = set()
    wire_names = {}
    current = {"root": 0, "anchor": None}

    def wire(net, root=None):
        key = (current["root"] if root is None else root, net)
        if key not in wire_names:
            wire_names[key] = f"w{len(wire_names)}"
        return wire_names[key]

    new_flop_outputs = {}
    for name in added:
        cell, nets = new.flops[name]
        for pin in cell.outputs():
            if pin in nets:
                new_flop_outputs[nets[pin]] = (name, 0 if pin == "QN" else 1)

    def expand(start):
        stack = [start]
        number = current["root"]
        while stack:
            net = stack.pop()
            if (number, net) in visited:
                continue
            visited.add((number, net))
            key = (number, net)
            if net in (CONST0, CONST1):
                leaves[key] = ("const", 1 if net == CONST1 else 0)
                continue
            value = new_sim.value(net)
            if value is None:
                fail(f"net {net} of the new netlist has no value (clock or undriven) but feeds a patched register")
            source = new.driver.get(net)
            if source and source[0] == "port" and source[1] in HELD_PORTS:
                leaves[key] = ("const", HELD_PORTS[source[1]])
                continue
            if source and source[0] != "port" and source[0] in new.pin_net and \
                    new.netlist.instances[source[0]][0].startswith("TIE"):
                leaves[key] = ("const", 1 if value == mask else 0)
                continue
            if net in new_flop_outputs:
                register, inverted = new_flop_outputs[net]
                leaves[key] = ("flop", register, inverted)
                continue
            if value not in (0, mask):
                chosen = tap(value, current["anchor"], net, 0) if value in index else None
                if chosen:
                    leaves[key] = ("base", chosen, 0)
                    continue
                chosen = tap(mask ^ value, current["anchor"], net, 1) if (mask ^ value) in index else None
                if chosen:
                    leaves[key] = ("base", chosen, 1)
                    continue
            if source is None:
                fail(f"net {net} of the new netlist has no driver")
            if source[0] == "port":
                if source[1] in base.netlist.ports:
                    leaves[key] = ("port", source[1])
                    continue
                fail(f"input {source[1]} of the new netlist is not a port of the base")
            instance, pin = source
            if instance in new.flops:
                fail(f"register output {net} of {instance} has no equal net in the base")
            if instance in new.icgs:
                fail(f"net {net} is a gated clock but feeds a patched register")
            entry = comb_by_output.get(net)
            if entry is None:
                fail(f"net {net} comes from {instance}, which cannot be rebuilt from spare gates")
            cone_cells.append((number, entry))
            for input_net in entry[1]:
                if input_net is None:
                    fail(f"cell {instance} of the new netlist has an unconnected input")
                stack.append(input_net)

    comb_by_output = {entry[2]: (entry[3], entry[1], entry[2]) for entry in new.comb}

    root_expressions = []
    for number, root in enumerate(roots):
        current["root"] = number
        current["anchor"] = root["anchor"]
        cell, nets = root["cell"], root["nets"]
        data = nets.get("D")
        if data is None:
            fail(f"register {root['register']} has no D pin")
        expand(data)
        new_polarity = flop_polarity(cell, mask)
        if root["kind"] == "changed":
            polarity = new_polarity ^ flop_polarity(root["base_cell"], mask)
            expression = f"(~{wire(data)})" if polarity else wire(data)
        else:
            next_value = f"(~{wire(data)})" if new_polarity else wire(data)
            own = f"q_{flop_nets[root['register']]}"
            enables = []
            for kind, item in root["path"]:
                if kind != "icg":
                    continue
                icg_cell, icg_nets = new.icgs[item]
                terms = []
                for key in ("clock_gate_enable_pin", "clock_gate_test_pin"):
                    for pin in icg_cell.icg.get(key, []):
                        expand(icg_nets[pin])
                        terms.append(wire(icg_nets[pin]))
                enables.append("(" + " | ".join(terms) + ")")
            if enables:
                enable = " & ".join(enables)
                next_value = f"(({enable}) ? {next_value} : {own})"
                root["gated"] = True
            expression = f"(~{next_value})" if spare_polarity else next_value
        root_expressions.append(expression)

    # CUT MODULE
    inputs = {}
    body = []
    for (number, net), leaf in leaves.items():
        current["root"] = number
        if leaf[0] == "const":
            body.append(f"  assign {wire(net)} = {CONST1 if leaf[1] else CONST0};")
            continue
        if leaf[0] == "flop":
            key = ("flop", leaf[1])
            inverted = leaf[2]
        elif leaf[0] == "port":
            key = ("port", leaf[1])
            inverted = 0
        else:
            key = ("base", leaf[1])
            inverted = leaf[2]
        if key not in inputs:
            inputs[key] = f"q_{flop_nets[leaf[1]]}" if key[0] == "flop" else f"i{len(inputs)}"
        body.append(f"  assign {wire(net)} = {'~' if inverted else ''}{inputs[key]};")
    for name in added:
        key = ("flop", name)
        if key not in inputs:
            inputs[key] = f"q_{flop_nets[name]}"
    for number, (instance, input_nets, output) in cone_cells:
        current["root"] = number
        type_name = new.netlist.instances[instance][0]
        cell = cells[type_name]
        pin = new.driver[output][1]
        names = {}
        for variable, net in zip(cell.compiled[pin][0], input_nets):
            names[variable] = wire(net)
        body.append(f"  assign {wire(output)} = {verilog_expr(cell.functions[pin], names)};")
    outputs = [f"r{number}" for number in range(len(roots))]
    for number, expression in enumerate(root_expressions):
        body.append(f"  assign r{number} = {expression};")
    ports = list(inputs.values()) + outputs
    text = [f"module eco_cone ({', '.join(ports)});"]
    text += [f"  input {name};" for name in inputs.values()]
    text += [f"  output {name};" for name in outputs]
    text += [f"  wire {name};" for name in sorted(set(wire_names.values()))]
    text += body + ["endmodule", ""]
    log(f"cone: {len(cone_cells)} cells of the new netlist, {len(inputs)} inputs, {len(roots)} roots")

    # MAPPING
    libraries = spare_liberty(args.liberty_files, args.work)
    # The &nf mapper of the default script stops on a library this small, so the area mapper is tried too
    scripts = ["+strash;dch,-f;map,-a;topo", "+strash;dch,-f;map;topo",
               "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;strash;dch,-f;map,-a;topo", None]
    mapped, mapped_path, failed = map_cone("\n".join(text), libraries, args.work, scripts)
    log(f"mapped cone: {mapped_path} ({len(mapped.instances)} cells, {len(failed)} of {len(scripts)} scripts failed)")

    # PATCH
    input_reference = {}
    for key, name in inputs.items():
        if key[0] == "flop":
            input_reference[name] = {"new": flop_nets[key[1]]}
        elif key[0] == "port":
            input_reference[name] = {"port": key[1]}
        else:
            input_reference[name] = base_reference(base, key[1])
    # An inverter on a tapped base net goes when the base already has the complement
    complement = {}
    for instance, (type_name, connections) in mapped.instances.items():
        if type_name != "INVx2" + SPARE_SUFFIX:
            continue
        source = mapped.resolve(connections.get("A", ""))
        key = next((k for k, name in inputs.items() if name == source), None)
        if key is None or key[0] == "flop":
            continue
        value = base_sim.value(key[1] if key[0] == "base" else base.netlist.resolve(key[1]))
        if value is None or (mask ^ value) not in index:
            continue
        steady = [net for _, net in index[mask ^ value] if held_sim.values.get(net) == mask ^ value]
        if not steady:
            continue
        complement[mapped.resolve(connections["Y"])] = base_reference(base, steady[0])
    net_names = {}

    def reference(net):
        net = mapped.resolve(net)
        if net in complement:
            return complement[net]
        if net == CONST0:
            return {"const": 0}
        if net == CONST1:
            return {"const": 1}
        if net in input_reference:
            return input_reference[net]
        if net not in net_names:
            net_names[net] = f"eco_n{len(net_names)}"
        return {"new": net_names[net]}

    patch_cells = []
    kept = [(instance, entry) for instance, entry in sorted(mapped.instances.items())
            if not (entry[0] == "INVx2" + SPARE_SUFFIX and mapped.resolve(entry[1].get("Y", "")) in complement)]
    if complement:
        log(f"inverters replaced by complement nets of the base: {len(complement)}")
    for number, (instance, (type_name, connections)) in enumerate(kept):
        if not type_name.endswith(SPARE_SUFFIX) or type_name[:-len(SPARE_SUFFIX)] not in SPARE_GATES:
            fail(f"the mapped cone uses {type_name}, which is not a spare type")
        cell = cells[type_name]
        pins = {}
        for pin, net in sorted(connections.items()):
            pins[pin] = reference(net)
        patch_cells.append({"name": f"eco_g{number}", "type": type_name[:-len(SPARE_SUFFIX)], "pins": pins})

    mapped_driver = {}
    for instance, (type_name, connections) in mapped.instances.items():
        for pin, net in connections.items():
            if cells[type_name].directions.get(pin) == "output":
                mapped_driver[mapped.resolve(net)] = (instance, type_name, connections)

    def fan_in(net, seen):
        net = mapped.resolve(net)
        if net not in mapped_driver or net in complement:
            return
        instance, type_name, connections = mapped_driver[net]
        if instance in seen:
            return
        seen.add(instance)
        for pin, input_net in connections.items():
            if cells[type_name].directions.get(pin) == "input":
                fan_in(input_net, seen)

    flops = []
    rewires = []
    registers = []
    for number, root in enumerate(roots):
        output = f"r{number}"
        root_reference = reference(output)
        seen = set()
        fan_in(output, seen)
        cone_gates = len(seen)
        if root["kind"] == "new":
            flops.append({"name": root["register"], "clock": root["clock"],
                          "pins": {"D": root_reference, "QN": {"new": flop_nets[root["register"]]}}})
        else:
            rewires.append({"inst": root["register"], "pin": "D", "net": root_reference})
        entry = {"name": root["register"], "kind": root["kind"], "cone_gates": cone_gates}
        registers.append(entry)
    patch = {"cells": patch_cells, "flops": flops, "rewire": rewires, "registers": registers}
    for root in roots:
        if root.get("gated"):
            log(f"  new register {root['register']} sat behind a clock gate; its enable is folded into D")
    return patch


# PATCH CHECK
def apply_patch(base_netlist, patch, cells, base_model):
    netlist = Netlist()
    netlist.ports = dict(base_netlist.ports)
    netlist.port_order = list(base_netlist.port_order)
    netlist.widths = dict(base_netlist.widths)
    netlist.alias = dict(base_netlist.alias)
    netlist.instances = dict(base_netlist.instances)
    new_nets = set()

    def net_of(reference, where):
        if not isinstance(reference, dict) or len(reference) != 1:
            fail(f"{where}: malformed reference {reference}")
        kind, value = next(iter(reference.items()))
        if kind == "new":
            return f"eco::{value}"
        if kind == "const":
            if value not in (0, 1):
                fail(f"{where}: constant {value}")
            return CONST1 if value else CONST0
        if kind == "port":
            if value not in netlist.ports:
                fail(f"{where}: no port {value} in the base")
            return base_netlist.resolve(value)
        if kind == "pin":
            instance, _, pin = value.rpartition("/")
            nets = base_model.pin_net.get(instance)
            if nets is None or pin not in nets:
                fail(f"{where}: no pin {value} in the base")
            return nets[pin]
        fail(f"{where}: unknown reference kind {kind}")

    drivers = defaultdict(list)
    for cell in patch.get("cells", []):
        type_name = cell["type"] + SPARE_SUFFIX
        if cell["type"] not in SPARE_GATES:
            fail(f"patch cell {cell['name']} is of type {cell['type']}, not a spare type")
        if cell["name"] in netlist.instances:
            fail(f"patch cell {cell['name']} clashes with a base instance")
        library_cell = cells[type_name]
        connections = {}
        for pin, reference in cell["pins"].items():
            if pin not in library_cell.directions:
                fail(f"patch cell {cell['name']}: {cell['type']} has no pin {pin}")
            net = net_of(reference, f"{cell['name']}/{pin}")
            connections[pin] = net
            if library_cell.directions[pin] == "output":
                if "new" not in reference:
                    fail(f"patch cell {cell['name']}: output {pin} must drive a new net")
                drivers[reference["new"]].append(f"{cell['name']}/{pin}")
            else:
                new_nets.add(reference.get("new"))
        missing = set(library_cell.directions) - set(connections)
        if missing:
            fail(f"patch cell {cell['name']}: pins {', '.join(sorted(missing))} unconnected")
        netlist.instances[cell["name"]] = (type_name, connections)
    for flop in patch.get("flops", []):
        if flop["clock"] not in CLOCK_PORTS:
            fail(f"patch flop {flop['name']} is on {flop['clock']}")
        if flop["name"] in netlist.instances:
            fail(f"patch flop {flop['name']} clashes with a base instance")
        connections = {"CLK": flop["clock"], "D": net_of(flop["pins"]["D"], f"{flop['name']}/D"),
                       "QN": net_of(flop["pins"]["QN"], f"{flop['name']}/QN"),
                       "SE": base_netlist.resolve("scan_en") if "scan_en" in netlist.ports else CONST0,
                       "SI": CONST0}
        drivers[flop["pins"]["QN"]["new"]].append(f"{flop['name']}/QN")
        new_nets.add(flop["pins"]["D"].get("new"))
        netlist.instances[flop["name"]] = (SPARE_FLOP + SPARE_SUFFIX, connections)
    for net, sources in drivers.items():
        if len(sources) != 1:
            fail(f"new net {net} has {len(sources)} drivers: {', '.join(sources)}")
    for net in new_nets - {None}:
        if net not in drivers:
            fail(f"new net {net} is read but has no driver in the patch")
    for rewire in patch.get("rewire", []):
        instance = rewire["inst"]
        if instance not in netlist.instances:
            fail(f"rewire of {instance}: no such base instance")
        type_name, connections = netlist.instances[instance]
        if rewire["pin"] not in connections and rewire["pin"] not in cells[type_name].directions:
            fail(f"rewire of {instance}: no pin {rewire['pin']}")
        if cells[type_name].directions.get(rewire["pin"]) != "input":
            fail(f"rewire of {instance}/{rewire['pin']}: not an input pin")
        connections = dict(connections)
        connections[rewire["pin"]] = net_of(rewire["net"], f"rewire {instance}/{rewire['pin']}")
        netlist.instances[instance] = (type_name, connections)
        new_nets.add(rewire["net"].get("new"))
    for net in new_nets - {None}:
        if net not in drivers:
            fail(f"new net {net} is read but has no driver in the patch")
    return netlist


def check_patch(args, cells, base_netlist, base, new, patch, log):
    started = time.time()
    patched = Model(apply_patch(base_netlist, patch, cells, base), cells, "base with patch")
    width = args.patterns
    mask = (1 << width) - 1
    failures = []
    for round_number in range(args.check_rounds):
        rng = random.Random(args.seed * 1000 + 17 + round_number)
        free = {}
        new_sim = Simulation(new, cells, free, width, rng)
        patched_sim = Simulation(patched, cells, free, width, rng)
        for name in sorted(new.flops):
            if name not in patched.flops:
                failures.append(f"{name}: missing from the patched base")
                continue
            next_new, enable_new = new_sim.next_state(name)
            next_patched, enable_patched = patched_sim.next_state(name)
            if next_new is None or next_patched is None:
                failures.append(f"{name}: next state unknown")
                continue
            state = new_sim.state[name]
            effective_new = next_new if enable_new is None else (enable_new & next_new) | (~enable_new & mask & state)
            effective_patched = next_patched if enable_patched is None else \
                (enable_patched & next_patched) | (~enable_patched & mask & state)
            if effective_new != effective_patched:
                wrong = bin(effective_new ^ effective_patched).count("1")
                failures.append(f"{name}: next state differs in {wrong} of {width} patterns")
        for port, direction in new.netlist.ports.items():
            if direction != "output" or port not in patched.netlist.ports or port.startswith(IGNORED_OUTPUTS):
                continue
            value_new = new_sim.value(new.netlist.resolve(port))
            value_patched = patched_sim.value(patched.netlist.resolve(port))
            if value_new is not None and value_new != value_patched:
                failures.append(f"output {port} differs")
        if failures:
            break
    log(f"check: {args.check_rounds} rounds of {width} fresh patterns over {len(new.flops)} registers, "
        f"{time.time() - started:.1f} s")
    if failures:
        for line in failures[:20]:
            log(f"  MISMATCH {line}")
        fail(f"the patched base differs from the new netlist at {len(failures)} registers or outputs, "
             f"first {failures[0]}")


# REPORT
def summary(patch, log, max_gates):
    counts = defaultdict(int)
    for cell in patch["cells"]:
        counts[cell["type"]] += 1
    log(f"gates: {len(patch['cells'])} (limit {max_gates})")
    for type_name in SPARE_GATES:
        if counts[type_name]:
            log(f"  {type_name:10} {counts[type_name]}")
    flops = defaultdict(int)
    for flop in patch["flops"]:
        flops[flop["clock"]] += 1
    log(f"flops: {len(patch['flops'])}" + "".join(f", {count} on {clock}" for clock, count in sorted(flops.items())))
    log(f"rewired pins: {len(patch['rewire'])}")
    for register in patch["registers"]:
        log(f"  {register['kind']:8} {register['name']}  cone gates {register['cone_gates']}")


def read_positions(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    positions = {}
    scale = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    positions[name] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    if scale is None or not positions:
        fail(f"{path} gives no units or no placed component")
    return positions


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO patch from a base final netlist and a new synthesis.")
    parser.add_argument("--base", required=True, help="final.v of the base build")
    parser.add_argument("--new", required=True, help="synth.v of the changed RTL")
    parser.add_argument("--liberty", nargs="*", help="Liberty files or patterns (default: the flow's SS views)")
    parser.add_argument("--out", required=True, help="patch JSON to write (read with --check)")
    parser.add_argument("--report", help="text report (default: beside the patch)")
    parser.add_argument("--work", required=True, help="folder for the cut module, mapping runs and Liberty copies")
    parser.add_argument("--max-gates", type=int, default=60)
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--check-rounds", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check", action="store_true", help="only check the patch file given by --out")
    parser.add_argument("--def", dest="def_path", help="the base's DEF, whose placement chooses the taps")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    report_path = args.report or os.path.splitext(args.out)[0] + ("_check.txt" if args.check else ".txt")
    lines = []

    def log(message):
        lines.append(message)
        print(message, flush=True)

    started = time.time()
    status = 1
    try:
        patterns = args.liberty
        if not patterns:
            lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
            patterns = [os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_2*.lib*")
                        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE") for vt in ("L", "R", "SL")]
            patterns += [os.path.join(lib_dir, "fakeram_256x128.lib"), os.path.join(lib_dir, "fakeram_256x64.lib")]
        args.liberty_files = []
        for pattern in patterns:
            matches = sorted(glob.glob(pattern))
            if not matches:
                fail(f"no Liberty file matches {pattern}")
            args.liberty_files += matches
        for path in (args.base, args.new):
            if not os.path.isfile(path):
                fail(f"no netlist {path}")
        if args.patterns < 256 or args.patterns % 4:
            fail("--patterns must be a multiple of 4, at least 256")

        args.positions = read_positions(args.def_path) if args.def_path else None
        if args.def_path:
            log(f"placement: {len(args.positions)} components of {args.def_path}")
        cells = read_liberty(args.liberty_files)
        log(f"liberty: {len(cells)} cells from {len(args.liberty_files)} files, {time.time() - started:.1f} s")
        base_netlist = read_netlist(args.base)
        new_netlist = read_netlist(args.new)
        base = Model(base_netlist, cells, "base")
        new = Model(new_netlist, cells, "new")
        log(f"netlists: base {len(base_netlist.instances)} instances, new {len(new_netlist.instances)}, "
            f"{time.time() - started:.1f} s")

        if args.check:
            if not os.path.isfile(args.out):
                fail(f"no patch file {args.out}")
            patch = json.load(open(args.out))
        else:
            patch = build_patch(args, cells, base, new, log)
        summary(patch, log, args.max_gates)
        if len(patch["cells"]) > args.max_gates:
            fail(f"the patch needs {len(patch['cells'])} gates, more than the limit of {args.max_gates}")
        check_patch(args, cells, base_netlist, base, new, patch, log)
        if not args.check:
            with open(args.out, "w") as handle:
                json.dump(patch, handle, indent=1)
                handle.write("\n")
        log(f"ECO PATCH PASS ({time.time() - started:.0f} s)")
        status = 0
    except EcoError as error:
        log(f"ECO PATCH FAIL: {error}")
    finally:
        with open(report_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
