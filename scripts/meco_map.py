#!/usr/bin/env python3
# Metal-only fix on spare cells

import argparse
import csv
import fnmatch
import gzip
import hashlib
import json
import os
import random
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

# Costs of a leaf read in the other polarity and of a port net as a leaf, in
# um of wire, and rounds of the check
INVERT_PENALTY_UM = 10.0
PORT_PENALTY_UM = 200.0

# Wiring on M6 and up, or vias from M5 up: a net that has any must keep its
# wires, because the fix changes only M1 to M5 and V1 to V4
HIGH_WIRING = re.compile(r"\b(M[6-9]|VIA(56|67|78|89))\b")
CHECK_ROUNDS = 4


class MecoError(Exception):
    pass


def note(text):
    print(f"meco_map: {text}", flush=True)


def fail(text):
    raise MecoError(text)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Boolean functions of Liberty

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&|+^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            fail(f"cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1] if index[0] <= len(tokens) else None

    def starts_operand(token):
        return token is not None and (token in ("(", "!") or token[0].isalnum() or token[0] == "_")

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if take() != ")":
                fail(f"unbalanced parentheses in '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not (token[0].isalpha() or token[0] == "_"):
            fail(f"cannot read the function '{text}'")
        return ("var", token)

    node = parse_or()
    if peek() is not None:
        fail(f"cannot read the function '{text}'")
    return node


def function_vars(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            function_vars(child, found)
    return found


def function_python(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"(M ^ {function_python(node[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({function_python(node[1], names)} {operator} {function_python(node[2], names)})"


def function_verilog(node, names=None):
    kind = node[0]
    if kind == "var":
        return (names or {}).get(node[1], node[1])
    if kind == "const":
        return "1'b1" if node[1] else "1'b0"
    if kind == "not":
        return f"~{function_verilog(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({function_verilog(node[1], names)} {operator} {function_verilog(node[2], names)})"


def compile_function(node, pins):
    names = {pin: f"v{index}" for index, pin in enumerate(pins)}
    arguments = ", ".join(names[pin] for pin in pins)
    source = f"lambda {arguments + ', ' if arguments else ''}M: {function_python(node, names)}"
    return eval(source)


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.functions = {}
        self.clock_pins = set()
        self.enable_pins = []
        self.test_pins = []
        self.ff = None
        self.latch = False
        self.statetable = False
        self.icg = False
        self.compiled = {}

    def to_json(self):
        return {key: (sorted(value) if isinstance(value, set) else value)
                for key, value in self.__dict__.items() if key != "compiled"}

    @classmethod
    def from_json(cls, data):
        cell = cls(data["name"])
        for key, value in data.items():
            if hasattr(cell, key):
                setattr(cell, key, set(value) if isinstance(getattr(cell, key), set) else value)
        return cell

    def pin_direction(self, pin):
        direction = self.direction.get(pin)
        if direction is None and "[" in pin:
            direction = self.direction.get(pin.split("[")[0])
        return direction

    @property
    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]

    @property
    def kind(self):
        if self.icg:
            return "icg"
        if self.ff:
            return "flop"
        if self.latch or self.statetable:
            return "seq"
        outputs = self.outputs
        if outputs and all(pin in self.functions for pin in outputs):
            return "comb"
        if outputs:
            return "macro"
        return "passive"

    def output_function(self, pin):
        if pin not in self.compiled:
            node = parse_function(self.functions[pin])
            pins = sorted(function_vars(node))
            self.compiled[pin] = (pins, compile_function(node, pins), node)
        return self.compiled[pin]

    # Input pin and inversion of a buffer or inverter
    def single_input(self):
        outputs = self.outputs
        if self.kind != "comb" or len(outputs) != 1 or len(self.inputs) != 1:
            return None
        node = self.output_function(outputs[0])[2]
        pin = self.inputs[0]
        if tuple(node) == ("var", pin):
            return pin, False
        if node[0] == "not" and tuple(node[1]) == ("var", pin):
            return pin, True
        return None


LIBERTY_ITEM = re.compile(
    r'(\w+)\s*\(([^()]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;',
    re.S)


def read_liberty_file(path):
    with open_text(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\b(?:values|index_\d)\s*\([^()]*\)\s*;", "", text)
    cells = {}
    stack = []
    cell = None
    for match in LIBERTY_ITEM.finditer(text):
        group_kind, group_name, close, key, value = match.groups()
        if group_kind:
            group_name = group_name.replace('"', "").strip()
            stack.append((group_kind, group_name))
            parent = stack[-2][0] if len(stack) > 1 else None
            if group_kind == "cell":
                cell = Cell(group_name)
                cells[cell.name] = cell
            elif cell is not None and parent == "cell":
                if group_kind == "ff":
                    cell.ff = {"states": [part.strip() for part in group_name.split(",")]}
                elif group_kind == "latch":
                    cell.latch = True
                elif group_kind == "statetable":
                    cell.statetable = True
            continue
        if close:
            if stack:
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
            continue
        if not key or cell is None or not stack:
            continue
        value = value.strip().strip('"').strip()
        kind, name = stack[-1]
        parent = stack[-2][0] if len(stack) > 1 else None
        if kind == "cell":
            if key == "clock_gating_integrated_cell":
                cell.icg = True
        elif kind in ("pin", "bus") and parent == "cell":
            if key == "direction":
                cell.direction[name] = value
            elif key == "function":
                cell.functions[name] = value
            elif key == "clock" and value == "true":
                cell.clock_pins.add(name)
            elif key == "clock_gate_enable_pin" and value == "true":
                cell.enable_pins.append(name)
            elif key == "clock_gate_test_pin" and value == "true":
                cell.test_pins.append(name)
        elif kind == "ff" and parent == "cell" and key in ("next_state", "clocked_on", "clear", "preset"):
            cell.ff[key] = value
    return cells


# Next state, state polarity against D, outputs
def flop_functions(cell):
    if "flop" in cell.compiled:
        return cell.compiled["flop"]
    node = parse_function(cell.ff["next_state"])
    pins = sorted(function_vars(node))
    if "D" not in pins:
        fail(f"{cell.name}: no data pin D in its next state")
    function = compile_function(node, pins)
    high = function(*[1 if pin == "D" else 0 for pin in pins], 1)
    low = function(*[0 for pin in pins], 1)
    if high == low:
        fail(f"{cell.name}: cannot tell the polarity of its state")
    states = cell.ff["states"]
    outputs = {}
    for pin in cell.outputs:
        if pin in cell.functions:
            outputs[pin] = compile_function(parse_function(cell.functions[pin]), states)
    cell.compiled["flop"] = {"next": (pins, function), "polarity": bool(high), "outputs": outputs}
    return cell.compiled["flop"]


# QN polarity of the spare flop
def spare_qn_inverted(cell):
    functions = flop_functions(cell)
    if "QN" not in functions["outputs"]:
        fail(f"{cell.name} has no QN output")
    first = 1 if functions["polarity"] else 0
    return functions["outputs"]["QN"](first, 1 - first, 1) == 0


class Library:
    def __init__(self, paths, cache_path=None):
        self.cells = {}
        cache = {}
        if cache_path and cache_path.exists():
            try:
                cache = json.loads(cache_path.read_text())
            except ValueError:
                cache = {}
        fresh = {}
        for path in paths:
            stat = os.stat(path)
            key = f"{os.path.abspath(path)}:{stat.st_size}:{int(stat.st_mtime)}"
            if key in cache:
                cells = {name: Cell.from_json(data) for name, data in cache[key].items()}
            else:
                started = time.time()
                cells = read_liberty_file(path)
                note(f"read {len(cells)} cells from {Path(path).name} in {time.time() - started:.1f} s")
            fresh[key] = {name: cell.to_json() for name, cell in cells.items()}
            for name, cell in cells.items():
                self.cells.setdefault(name, cell)
        if cache_path and fresh != cache:
            cache_path.write_text(json.dumps(fresh))
        if not self.cells:
            fail("the Liberty files hold no cells")

    def cell(self, name):
        return self.cells.get(name)


# Structural Verilog

NETLIST_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|\S", re.S)


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path, top=None):
        self.path = str(path)
        self.top = None
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.parse(Path(path).read_text(), top)

    def parse(self, text, top):
        tokens = [token for token in NETLIST_TOKEN.findall(text)
                  if not (token.startswith("//") or token.startswith("/*"))]
        modules = []
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                start = position
                while tokens[position] != "endmodule":
                    position += 1
                modules.append((tokens[start + 1].lstrip("\\"), start, position))
            position += 1
        if not modules:
            fail(f"{self.path} holds no module")
        chosen = [module for module in modules if top is None or module[0] == top]
        if len(chosen) != 1:
            fail(f"{self.path}: cannot tell the top module among {[module[0] for module in modules]}")
        name, start, end = chosen[0]
        self.top = name
        self.parse_module(tokens, start, end)

    def parse_module(self, tokens, start, end):
        ranges = {}
        aliases = []
        position = start + 2
        if tokens[position] == "(":
            depth = 0
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        if tokens[position] == ";":
            position += 1

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def read_range(position):
            if tokens[position] == "[":
                msb = int(tokens[position + 1])
                lsb = int(tokens[position + 3])
                return (msb, lsb), position + 5
            return None, position

        def bits_of(name, bit_range):
            if bit_range is None:
                return [name]
            msb, lsb = bit_range
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

        def read_expression(position):
            token = tokens[position]
            if token == "{":
                bits = []
                position += 1
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    more, position = read_expression(position)
                    bits.extend(more)
                return bits, position + 1
            if "'" in token:
                width, value = token.split("'")
                base = value[0].lower() if value[0] not in "sS" else value[1].lower()
                digits = value.lstrip("sS")[1:].replace("_", "")
                number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
                count = int(width) if width else 32
                return [f"1'b{(number >> bit) & 1}" for bit in range(count - 1, -1, -1)], position + 1
            name = name_of(token)
            position += 1
            if tokens[position] == "[":
                first = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    second = int(tokens[position + 3])
                    return bits_of(name, (first, second)), position + 5
                return [f"{name}[{first}]"], position + 3
            return bits_of(name, ranges.get(name)), position

        while position < end:
            token = tokens[position]
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                position += 1
                bit_range, position = read_range(position)
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = name_of(tokens[position])
                        if bit_range:
                            ranges[name] = bit_range
                        if token == "input":
                            self.inputs.extend(bits_of(name, bit_range))
                        elif token == "output":
                            self.outputs.extend(bits_of(name, bit_range))
                        elif token == "inout":
                            fail(f"{self.path}: inout port {name} is not handled")
                    position += 1
                position += 1
            elif token == "assign":
                left, position = read_expression(position + 1)
                if tokens[position] != "=":
                    fail(f"{self.path}: cannot read an assign near token {position}")
                right, position = read_expression(position + 1)
                if len(left) != len(right):
                    fail(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                aliases.extend(zip(left, right))
                position += 1
            else:
                cell = name_of(token)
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
                                break
                        position += 1
                    position += 1
                name = name_of(tokens[position])
                position += 1
                if tokens[position] != "(":
                    fail(f"{self.path}: cannot read instance {name} of {cell}")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        fail(f"{self.path}: instance {name} connects by position")
                    pin = name_of(tokens[position + 1])
                    position += 3
                    if tokens[position] == ")":
                        position += 1
                        continue
                    bits, position = read_expression(position)
                    position += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                position += 2
                if name in self.insts:
                    fail(f"{self.path}: instance {name} appears twice")
                self.insts[name] = Instance(cell, name, pins)
        self.merge_aliases(aliases)

    # Join assigned nets, named after a port
    def merge_aliases(self, aliases):
        if not aliases:
            return
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        inputs = set(self.inputs)
        outputs = set(self.outputs)

        def rank(net):
            if net.startswith("1'b"):
                return 0
            if net in inputs:
                return 1
            if net in outputs:
                return 2
            return 3

        for left, right in aliases:
            first, second = find(left), find(right)
            if first == second:
                continue
            if (rank(second), second) < (rank(first), first):
                first, second = second, first
            parent[second] = first
        self.alias = {net: find(net) for net in parent}
        for inst in self.insts.values():
            for pin, net in inst.pins.items():
                if net in self.alias:
                    inst.pins[pin] = self.alias[net]

    def port_net(self, port):
        return getattr(self, "alias", {}).get(port, port)


# Placement from DEF and cell sizes from LEF

class Placement:
    def __init__(self, def_path, lef_paths):
        self.sizes = {}
        for lef in lef_paths:
            self.read_lef(lef)
        self.components = {}
        self.raw_names = {}
        self.pins = {}
        self.high_nets = set()
        self.read_def(def_path)

    def read_lef(self, path):
        macro = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro and len(words) >= 4:
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None

    def read_def(self, path):
        units = 1000.0
        section = None
        pending = ""
        place = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
        with open_text(path) as stream:
            for line in stream:
                if section is None and line[:1].isspace():
                    continue
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and "MICRONS" in words:
                        units = float(words[words.index("MICRONS") + 1])
                    elif words[0] in ("COMPONENTS", "PINS"):
                        section = words[0]
                    elif words[0] == "NETS":
                        section = "NETS"
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                pending += line
                if ";" not in line:
                    continue
                item, pending = pending, ""
                fields = item.split()
                if not fields or fields[0] != "-":
                    continue
                match = place.search(item)
                raw = fields[1]
                name = re.sub(r"\\(.)", r"\1", raw)
                if section == "COMPONENTS":
                    master = fields[2]
                    width, height = self.sizes.get(master, (0.0, 0.0))
                    if match:
                        x = int(match.group(1)) / units
                        y = int(match.group(2)) / units
                        if match.group(3) in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        self.components[name] = (master, x + width / 2, y + height / 2)
                    else:
                        self.components[name] = (master, None, None)
                    self.raw_names[name] = raw
                elif section == "PINS" and match:
                    self.pins[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
                elif section == "NETS" and HIGH_WIRING.search(item):
                    self.high_nets.add(name)
        if not self.components:
            fail(f"{path} has no placed components")

    def location(self, inst_name):
        entry = self.components.get(inst_name)
        if entry is None or entry[1] is None:
            return None
        return entry[1], entry[2]

    def raw(self, inst_name):
        return self.raw_names.get(inst_name, inst_name)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# Netlist bound to its cells

class Model:
    def __init__(self, netlist, library, constants, ignore_ports=()):
        self.netlist = netlist
        self.library = library
        self.constants = constants
        self.inputs = list(netlist.inputs)
        self.outputs = [port for port in netlist.outputs
                        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignore_ports)]
        self.kind = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.by_kind = defaultdict(list)
        unknown = set()
        for inst in netlist.insts.values():
            cell = library.cell(inst.cell)
            if cell is None:
                if inst.pins:
                    unknown.add(inst.cell)
                continue
            kind = cell.kind
            self.kind[inst.name] = kind
            self.by_kind[kind].append(inst)
            for pin, net in inst.pins.items():
                direction = cell.pin_direction(pin)
                if direction == "output":
                    if net in self.driver and not net.startswith("1'b"):
                        other = self.driver[net]
                        fail(f"{netlist.path}: net {net} has two drivers, {other[0].name} and {inst.name}")
                    self.driver[net] = (inst, pin)
                elif direction == "input":
                    self.loads[net].append((inst, pin))
                elif direction is None:
                    fail(f"{netlist.path}: {inst.cell} has no pin {pin} ({inst.name})")
        if unknown:
            fail(f"{netlist.path}: no Liberty model for {', '.join(sorted(unknown))}")
        for port in netlist.outputs:
            self.loads[netlist.port_net(port)].append((None, port))
        self.order = self.comb_order()
        self.clock_info = {}

    def cell(self, inst):
        return self.library.cells[inst.cell]

    def comb_order(self):
        gates = self.by_kind["comb"]
        waiting = {}
        readers = defaultdict(list)
        for inst in gates:
            cell = self.cell(inst)
            sources = set()
            for pin in cell.inputs:
                net = inst.pins.get(pin)
                driver = self.driver.get(net)
                if driver and self.kind.get(driver[0].name) == "comb":
                    sources.add(driver[0].name)
            waiting[inst.name] = len(sources)
            for source in sources:
                readers[source].append(inst)
        ready = [inst for inst in gates if waiting[inst.name] == 0]
        order = []
        while ready:
            inst = ready.pop()
            order.append(inst)
            for reader in readers[inst.name]:
                waiting[reader.name] -= 1
                if waiting[reader.name] == 0:
                    ready.append(reader)
        if len(order) != len(gates):
            stuck = [name for name, count in waiting.items() if count > 0][:5]
            fail(f"{self.netlist.path}: combinational loop through {', '.join(stuck)}")
        return order

    def flop_polarity(self, inst):
        return flop_functions(self.cell(inst))["polarity"]

    def simulate(self, stimulus):
        mask = stimulus.mask
        signature = {"1'b0": 0, "1'b1": mask}
        floating = set()
        for port in self.inputs:
            if port in self.constants:
                signature[port] = mask if self.constants[port] else 0
            else:
                signature[port] = stimulus.value("port:" + port)
        for inst in self.by_kind["flop"]:
            functions = flop_functions(self.cell(inst))
            state = stimulus.value("reg:" + inst.name)
            first = state if functions["polarity"] else mask ^ state
            for pin, function in functions["outputs"].items():
                net = inst.pins.get(pin)
                if net is not None:
                    signature[net] = function(first, mask ^ first, mask)
        for kind in ("icg", "seq", "macro"):
            for inst in self.by_kind[kind]:
                cell = self.cell(inst)
                for pin, net in inst.pins.items():
                    if cell.pin_direction(pin) == "output":
                        signature[net] = stimulus.value(f"{kind}:{inst.name}/{pin}")
        for inst in self.order:
            cell = self.cell(inst)
            for pin in cell.outputs:
                net = inst.pins.get(pin)
                if net is None:
                    continue
                pins, function, _ = cell.output_function(pin)
                values = []
                for input_pin in pins:
                    input_net = inst.pins.get(input_pin)
                    if input_net is None:
                        values.append(0)
                        continue
                    value = signature.get(input_net)
                    if value is None:
                        value = stimulus.value("float:" + input_net)
                        signature[input_net] = value
                        floating.add(input_net)
                    values.append(value)
                signature[net] = function(*values, mask)
        self.floating = floating
        return signature

    def net_value(self, signature, net, stimulus):
        if net is None:
            return 0
        if net not in signature:
            signature[net] = stimulus.value("float:" + net)
        return signature[net]

    # Clock source through buffers and clock gates
    def trace_clock(self, net):
        parity = 0
        gates = []
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.netlist.inputs:
                return ("port:" + net, parity, tuple(gates))
            if net is None or net.startswith("1'b"):
                return ("constant", parity, tuple(gates))
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven:" + net, parity, tuple(gates))
            inst, _ = driver
            cell = self.cell(inst)
            if cell.icg:
                gates.append(inst.name)
                net = inst.pins.get(sorted(cell.clock_pins)[0]) if cell.clock_pins else None
                continue
            single = cell.single_input()
            if single is None:
                return ("cell:" + inst.name, parity, tuple(gates))
            parity ^= int(single[1])
            net = inst.pins.get(single[0])
        return ("loop", parity, tuple(gates))

    def flop_clock(self, inst):
        if inst.name not in self.clock_info:
            cell = self.cell(inst)
            clock_pin = cell.ff.get("clocked_on", "CLK").strip("()! ")
            self.clock_info[inst.name] = self.trace_clock(inst.pins.get(clock_pin))
        return self.clock_info[inst.name]

    # Next states, gate enables, macro inputs, ports
    def endpoints(self, signature, stimulus):
        mask = stimulus.mask
        found = {}
        gate_enable = {}
        for inst in self.by_kind["icg"]:
            cell = self.cell(inst)
            value = 0
            for pin in cell.enable_pins + cell.test_pins:
                value |= self.net_value(signature, inst.pins.get(pin), stimulus)
            gate_enable[inst.name] = value
            found["icg:" + inst.name] = {"value": value, "inst": inst.name, "pin": cell.enable_pins[0],
                                         "enable": mask}
        for inst in self.by_kind["flop"]:
            functions = flop_functions(self.cell(inst))
            pins, function = functions["next"]
            value = function(*[self.net_value(signature, inst.pins.get(pin), stimulus) for pin in pins], mask)
            if not functions["polarity"]:
                value ^= mask
            enable = mask
            for gate in self.flop_clock(inst)[2]:
                enable &= gate_enable.get(gate, mask)
            found["reg:" + inst.name] = {"value": value, "inst": inst.name, "pin": "D", "enable": enable}
        for inst in self.by_kind["macro"]:
            cell = self.cell(inst)
            for pin, net in inst.pins.items():
                base = pin.split("[")[0]
                if cell.pin_direction(pin) == "input" and base not in cell.clock_pins and pin not in cell.clock_pins:
                    found[f"macro:{inst.name}/{pin}"] = {"value": self.net_value(signature, net, stimulus),
                                                        "inst": inst.name, "pin": pin, "enable": mask}
        for port in self.outputs:
            found["port:" + port] = {"value": self.net_value(signature, self.netlist.port_net(port), stimulus),
                                     "inst": None, "pin": port, "enable": mask}
        return found

    def endpoint_net(self, key):
        kind, name = key.split(":", 1)
        if kind == "port":
            return self.netlist.port_net(name)
        if kind == "macro":
            inst_name, pin = name.split("/", 1)
            return self.netlist.insts[inst_name].pins.get(pin)
        inst = self.netlist.insts[name]
        if kind == "icg":
            return inst.pins.get(self.cell(inst).enable_pins[0])
        return inst.pins.get("D")


# Values of a free variable, alike in every netlist
class Stimulus:
    def __init__(self, bits, seed, bias=False):
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.seed = seed
        self.bias = bias
        self.cache = {}

    def value(self, key):
        if key not in self.cache:
            digest = hashlib.blake2b(f"{self.seed}:{key}".encode(), digest_size=8).digest()
            generator = random.Random(int.from_bytes(digest, "little"))
            value = generator.getrandbits(self.bits)
            if self.bias:
                for _ in range(generator.choice((0, 1, 2, 3))):
                    if generator.random() < 0.5:
                        value &= generator.getrandbits(self.bits)
                    else:
                        value |= generator.getrandbits(self.bits)
            self.cache[key] = value
        return self.cache[key]


# A register's value only counts where the new design loads it.
def differences(old_points, new_points):
    changed = []
    for key, new in new_points.items():
        old = old_points.get(key)
        if old is None:
            continue
        if (old["value"] ^ new["value"]) & new["enable"]:
            changed.append(key)
    return changed


# Common set-up of both steps

def load_designs(args, out_dir):
    started = time.time()
    library = Library(args.liberty, out_dir / "liberty_cache.json")
    note(f"{len(library.cells)} cells from {len(args.liberty)} Liberty files")
    constants = {}
    for item in args.const:
        port, _, value = item.partition("=")
        constants[port] = int(value or 0)
    old = Netlist(args.old_netlist)
    new = Netlist(args.new_netlist)
    note(f"old netlist {len(old.insts)} cells, new netlist {len(new.insts)} cells")
    old_model = Model(old, library, constants, args.ignore_port)
    new_model = Model(new, library, constants, args.ignore_port)
    placement = Placement(args.def_file, args.lef)
    note(f"{len(placement.components)} components and {len(placement.pins)} pins from the DEF, "
         f"in {time.time() - started:.1f} s")
    missing = [name for name in old_model.kind if name not in placement.components]
    if missing:
        fail(f"{len(missing)} cells of {args.old_netlist} are not in {args.def_file}, such as {missing[0]}; "
             "give the netlist and DEF of one layout")
    return library, old_model, new_model, placement


def is_spare(name):
    return re.match(r"^spare_c\d+_", name) is not None


# Pin places of an existing net, driver first
def old_net_points(model, placement, net):
    points = []
    driver = model.driver.get(net)
    if driver:
        points.append(placement.location(driver[0].name))
    elif net in placement.pins:
        points.append(placement.pins[net])
    for inst, pin in model.loads.get(net, []):
        points.append(placement.location(inst.name) if inst else placement.pins.get(pin))
    return [point for point in points if point is not None]


# Existing net by its driver pin or input port
def net_handle(model, placement, net):
    driver = model.driver.get(net)
    if driver:
        return ["pin", placement.raw(driver[0].name), driver[1]]
    if net in model.netlist.inputs:
        return ["port", net]
    fail(f"net {net} has neither a driver nor an input port")


def clock_nets(model):
    nets = set()
    for inst in model.netlist.insts.values():
        cell = model.library.cell(inst.cell)
        if cell is None:
            continue
        for pin in cell.clock_pins:
            net = inst.pins.get(pin)
            while net is not None and net not in nets:
                nets.add(net)
                driver = model.driver.get(net)
                if driver is None:
                    break
                single = model.cell(driver[0]).single_input()
                net = driver[0].pins.get(single[0]) if single else None
    return nets


# The patch drives the endpoint pin, or the head of a buffer chain that
# feeds only that pin, so that hold and port buffers stay in the path.
def moved_pin(model, key):
    kind, name = key.split(":", 1)
    if kind == "port":
        net = model.netlist.port_net(name)
        pin = (None, name)
    elif kind == "macro":
        inst_name, pin_name = name.split("/", 1)
        pin = (inst_name, pin_name)
        net = model.netlist.insts[inst_name].pins.get(pin_name)
    elif kind == "icg":
        inst = model.netlist.insts[name]
        pin = (name, model.cell(inst).enable_pins[0])
        net = inst.pins.get(pin[1])
    else:
        pin = (name, "D")
        net = model.netlist.insts[name].pins.get("D")
    chain = []
    while net is not None:
        driver = model.driver.get(net)
        if driver is None or len(model.loads.get(net, [])) != 1:
            break
        single = model.cell(driver[0]).single_input()
        if single is None or single[1] or is_spare(driver[0].name):
            break
        chain.append(net)
        pin = (driver[0].name, single[0])
        net = driver[0].pins.get(single[0])
    return pin, net, chain


# Place of a new register: its closest named old register
def new_register_location(old_model, placement, name):
    best = None
    for inst in old_model.by_kind["flop"]:
        if is_spare(inst.name):
            continue
        shared = len(os.path.commonprefix([inst.name, name]))
        location = placement.location(inst.name)
        if location and (best is None or shared > best[0]):
            best = (shared, location)
    return best[1] if best else None


# Expressions in the order they read each other
def order_expressions(expressions):
    defined = {name: node for name, node in expressions}
    ordered = []
    state = {}

    def visit(name):
        if state.get(name) == "done" or name not in defined:
            return
        if state.get(name) == "open":
            fail(f"the patch has a loop through {name}")
        state[name] = "open"
        for variable in sorted(function_vars(defined[name])):
            visit(variable)
        state[name] = "done"
        ordered.append([name, defined[name]])

    for name, _ in expressions:
        visit(name)
    return ordered


def sanitize(name):
    return re.sub(r"\W+", "_", name).strip("_")


# Extraction of the patch

def extract(args):
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    library, old_model, new_model, placement = load_designs(args, out_dir)
    stimulus = Stimulus(args.bits, args.seed)
    mask = stimulus.mask

    # Simulate both netlists on the same values
    started = time.time()
    old_signature = old_model.simulate(stimulus)
    new_signature = new_model.simulate(stimulus)
    old_points = old_model.endpoints(old_signature, stimulus)
    new_points = new_model.endpoints(new_signature, stimulus)
    note(f"simulated {args.bits} random values per variable in {time.time() - started:.1f} s: "
         f"{len(old_points)} old and {len(new_points)} new endpoints")
    for model, label in ((old_model, "old"), (new_model, "new")):
        if model.floating:
            note(f"{label} netlist: {len(model.floating)} nets without a driver, taken as free: "
                 f"{', '.join(sorted(model.floating)[:5])}")

    # Compare the endpoints
    changed = sorted(differences(old_points, new_points))
    added = sorted(key for key in new_points if key not in old_points)
    dropped = sorted(key for key in old_points if key not in new_points and not is_spare(key.split(":", 1)[1]))
    note(f"{len(changed)} changed endpoints, {len(added)} new, {len(dropped)} only in the old layout")
    for key in changed:
        note(f"  changed {key}")
    for key in added:
        note(f"  new     {key}")
    for key in dropped[:20]:
        note(f"  old only {key} (left as it is)")
    new_registers = []
    for key in added:
        kind, name = key.split(":", 1)
        if kind != "reg":
            fail(f"new endpoint {key} is not a register; only registers can come from spares")
        new_registers.append(name)
    if not changed and not new_registers:
        fail("the two netlists agree at every endpoint; there is nothing to fix")

    # Index the old nets by signature
    targets = {}
    excluded = set()
    for key in changed:
        pin, net, chain = moved_pin(old_model, key)
        targets[key] = {"pin": pin, "net": net, "chain": chain}
        excluded.update(chain)
        if key.startswith("port:"):
            excluded.add(old_model.netlist.port_net(key.split(":", 1)[1]))
    excluded |= clock_nets(old_model)
    candidates = defaultdict(list)
    for net, value in old_signature.items():
        if value in (0, mask) or net in excluded or net in old_model.floating:
            continue
        driver = old_model.driver.get(net)
        if driver is None and net not in old_model.netlist.inputs:
            continue
        if driver and is_spare(driver[0].name):
            continue
        candidates[value].append(net)

    # Locate the endpoints
    target_location = {}
    for key, target in targets.items():
        inst_name, pin = target["pin"]
        target_location[key] = (placement.location(inst_name) if inst_name else placement.pins.get(pin))
    for name in new_registers:
        target_location["reg:" + name] = new_register_location(old_model, placement, name)

    # Check the nets on the endpoint pins
    roots = {key: new_model.endpoint_net(key) for key in changed}
    for name in new_registers:
        roots["reg:" + name] = new_model.netlist.insts[name].pins.get("D")
    for key, root in roots.items():
        if root is None or new_signature.get(root) != new_points[key]["value"]:
            fail(f"the next value of {key} is not the net on its pin in the new netlist")
    for key, target in targets.items():
        if old_signature.get(target["net"]) != old_points[key]["value"]:
            fail(f"the value of {key} is not the net on {target['pin'][0]}/{target['pin'][1]} in the old layout")

    # Walk the new cones back to old nets
    new_register_names = set(new_registers)
    leaves = {}
    reach = defaultdict(set)
    gates = {}
    for key, root in roots.items():
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            value = new_signature[net]
            driver = new_model.driver.get(net)
            if value in (0, mask):
                leaves[net] = ("const", int(value == mask))
                continue
            if driver and driver[0].name in new_register_names:
                leaves[net] = ("reg", driver[0].name, driver[1])
                continue
            if value in candidates or (mask ^ value) in candidates:
                leaves[net] = ("old",)
                reach[net].add(key)
                continue
            if driver is None or new_model.kind[driver[0].name] != "comb":
                what = "no driver" if driver is None else f"driver {driver[0].name} ({driver[0].cell})"
                fail(f"net {net} in the cone of {key} has no match in the old layout and {what}")
            gates[driver[0].name] = driver[0]
            for pin in new_model.cell(driver[0]).inputs:
                input_net = driver[0].pins.get(pin)
                if input_net is not None:
                    stack.append(input_net)
    before = defaultdict(int)
    for inst in gates.values():
        before[inst.cell] += 1
    note(f"patch: {len(gates)} cells of the new netlist, {sum(1 for leaf in leaves.values() if leaf[0] == 'old')} "
         f"leaves on old nets, {len(new_registers)} new registers, {len(set(roots.values()))} outputs")
    for cell, count in sorted(before.items()):
        note(f"  {count:3d} {cell}")

    spare_flop = library.cell(args.spare_flop)
    if spare_flop is None or not spare_flop.ff:
        fail(f"the spare flop {args.spare_flop} is not a flip-flop of the Liberty files")
    qn_inverted = spare_qn_inverted(spare_flop)
    outputs_of_ports = set(old_model.netlist.port_net(port) for port in old_model.netlist.outputs)
    shared = {"old_model": old_model, "new_model": new_model, "library": library, "placement": placement,
              "stimulus": stimulus, "new_signature": new_signature, "candidates": candidates, "leaves": leaves,
              "reach": reach, "gates": gates, "roots": roots, "targets": targets,
              "target_location": target_location, "new_registers": new_registers, "changed": changed,
              "added": added, "dropped": dropped, "qn_inverted": qn_inverted,
              "outputs_of_ports": outputs_of_ports, "before": before}
    for polarity in args.polarities:
        write_patch(args, out_dir / polarity, polarity, shared)


# A patch with leaves of one polarity preferred. The flip variant reads the
# complement where the old layout has it, which lets a NOR2 stand for an AND2.
def write_patch(args, out_dir, polarity, shared):
    out_dir.mkdir(parents=True, exist_ok=True)
    old_model = shared["old_model"]
    new_model = shared["new_model"]
    placement = shared["placement"]
    stimulus = shared["stimulus"]
    mask = stimulus.mask
    new_signature = shared["new_signature"]
    candidates = shared["candidates"]
    leaves = shared["leaves"]
    gates = shared["gates"]
    roots = shared["roots"]

    # Choose the old net for each leaf
    flip = polarity == "flip"
    choice = {}
    for net, leaf in leaves.items():
        if leaf[0] != "old":
            continue
        value = new_signature[net]
        aim = centroid([shared["target_location"].get(key) for key in shared["reach"][net]])
        best = None
        for inverted, pool in ((False, candidates.get(value, [])), (True, candidates.get(mask ^ value, []))):
            for old_net in pool:
                driver = old_model.driver.get(old_net)
                location = placement.location(driver[0].name) if driver else placement.pins.get(old_net)
                cost = distance(location, aim) if location and aim else 0.0
                cost += INVERT_PENALTY_UM if inverted != flip else 0.0
                if old_net in shared["outputs_of_ports"] or old_net in old_model.netlist.inputs:
                    cost += PORT_PENALTY_UM
                high = old_net in placement.high_nets
                if best is None or (high, cost, old_net) < (best[3], best[0], best[1]):
                    best = (cost, old_net, inverted, high)
        if best[3]:
            note(f"{polarity}: every layout net equal to {net} is wired above M5; {best[1]} stays, and its "
                 f"wires there would change")
        choice[net] = (best[1], best[2])

    # Name the patch ports and wires
    input_ports = {}
    register_ports = {}
    for net in sorted(leaves):
        leaf = leaves[net]
        if leaf[0] == "old" and choice[net][0] not in input_ports:
            input_ports[choice[net][0]] = f"i{len(input_ports)}"
        elif leaf[0] == "reg" and leaf[1] not in register_ports:
            register_ports[leaf[1]] = f"q{len(register_ports)}"
    output_ports = {}
    for key in sorted(roots):
        if roots[key] not in output_ports:
            output_ports[roots[key]] = f"o{len(output_ports)}"
    wire_names = {}
    for name in sorted(gates):
        inst = gates[name]
        for pin in new_model.cell(inst).outputs:
            net = inst.pins.get(pin)
            if net is not None and net not in leaves and net not in wire_names:
                wire_names[net] = output_ports.get(net, f"w{len(wire_names)}")

    # Express every patch net by the ports
    expressions = []
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "const":
            expression = ("const", leaf[1])
        elif leaf[0] == "old":
            old_net, inverted = choice[net]
            expression = ("var", input_ports[old_net])
            if inverted:
                expression = ("not", expression)
        else:
            state = stimulus.value("reg:" + leaf[1])
            spare_output = mask ^ state if shared["qn_inverted"] else state
            if new_signature[net] == spare_output:
                expression = ("var", register_ports[leaf[1]])
            elif new_signature[net] == mask ^ spare_output:
                expression = ("not", ("var", register_ports[leaf[1]]))
            else:
                fail(f"output {leaf[2]} of new register {leaf[1]} is neither its state nor its complement")
        wire_names.setdefault(net, output_ports.get(net) or f"l{len(expressions)}")
        expressions.append([wire_names[net], expression])
    for name in sorted(gates):
        inst = gates[name]
        cell = new_model.cell(inst)
        for pin in cell.outputs:
            net = inst.pins.get(pin)
            if net is None or net in leaves or net not in wire_names:
                continue

            def rename(node):
                if node[0] == "var":
                    input_net = inst.pins.get(node[1])
                    return ("const", 0) if input_net is None else ("var", wire_names[input_net])
                if node[0] == "const":
                    return node
                return (node[0],) + tuple(rename(child) for child in node[1:])

            expressions.append([wire_names[net], rename(cell.output_function(pin)[2])])
    for root, port in output_ports.items():
        if wire_names[root] != port:
            expressions.append([port, ("var", wire_names[root])])
    expressions = order_expressions(expressions)

    # Write the patch module
    ports = list(input_ports.values()) + list(register_ports.values()) + list(output_ports.values())
    lines = ["// Metal-only fix: the logic between old nets and changed endpoints", "",
             f"module {args.patch_module} ({', '.join(ports)});"]
    lines += [f"  input {port};" for port in list(input_ports.values()) + list(register_ports.values())]
    lines += [f"  output {port};" for port in output_ports.values()]
    lines += [f"  wire {name};" for name, _ in expressions if name not in output_ports.values()]
    lines += [f"  assign {name} = {function_verilog(expression)};" for name, expression in expressions]
    lines.append("endmodule")
    (out_dir / "patch.v").write_text("\n".join(lines) + "\n")

    # Record the patch for the mapping
    record = {
        "polarity": polarity,
        "old_netlist": os.path.abspath(args.old_netlist),
        "old_digest": file_digest(args.old_netlist),
        "new_netlist": os.path.abspath(args.new_netlist),
        "module": args.patch_module,
        "spare_flop": args.spare_flop,
        "inputs": [{"port": port, "net": net} for net, port in input_ports.items()],
        "registers": [],
        "outputs": [],
        "expressions": expressions,
        "gates": {name: inst.cell for name, inst in sorted(gates.items())},
        "changed": shared["changed"],
        "new": shared["added"],
        "dropped": shared["dropped"],
    }
    for name in shared["new_registers"]:
        inst = new_model.netlist.insts[name]
        record["registers"].append({"port": register_ports.get(name), "name": name, "cell": inst.cell,
                                    "clock": list(new_model.flop_clock(inst)),
                                    "output": output_ports[roots["reg:" + name]],
                                    "location": shared["target_location"].get("reg:" + name)})
    for key in shared["changed"]:
        target = shared["targets"][key]
        record["outputs"].append({"port": output_ports[roots[key]], "endpoint": key,
                                  "inst": target["pin"][0], "pin": target["pin"][1],
                                  "old_net": target["net"], "chain": target["chain"],
                                  "location": shared["target_location"][key]})
    (out_dir / "patch.json").write_text(json.dumps(record, indent=1))

    # Check the patch in the old netlist against the new one
    edits = patch_edits_unmapped(record, old_model)
    check_edits(old_model, new_model, shared["library"], args, edits, f"{polarity} patch")

    # Write the report
    inverted = sum(1 for net in choice if choice[net][1])
    report = [f"Patch with leaves of the {polarity} polarity first", "",
              f"Endpoints that changed: {len(shared['changed'])}"]
    for entry in record["outputs"]:
        via = f" (through {len(entry['chain'])} buffers)" if entry["chain"] else ""
        report.append(f"  {entry['endpoint']:<48} pin {entry['inst'] or 'port'}/{entry['pin']}{via}")
    report.append(f"New registers: {len(shared['new_registers'])}")
    report += [f"  {name}" for name in shared["new_registers"]]
    report.append(f"Patch inputs: {len(input_ports)} old nets ({inverted} read inverted), "
                  f"{len(register_ports)} new register outputs")
    report += [f"  {port:<5} {net}" for net, port in input_ports.items()]
    report.append(f"Patch before mapping: {len(gates)} cells")
    report += [f"  {count:3d} {cell}" for cell, count in sorted(shared["before"].items())]
    (out_dir / "extract.txt").write_text("\n".join(report) + "\n")
    note(f"{polarity} patch: {len(input_ports)} old nets in, {inverted} of them inverted; wrote {out_dir}")


# Edits of the old netlist, shared by the check and the edit script

# The extracted patch as expressions in the old netlist
def patch_edits_unmapped(record, old_model):
    edits = {"add": [], "connect": [], "implements": [], "expressions": record["expressions"]}
    port_net = {}
    for entry in record["inputs"]:
        port_net[entry["port"]] = entry["net"]
    for entry in record["registers"]:
        if entry["port"]:
            port_net[entry["port"]] = f"meco_{sanitize(entry['name'])}_qn"
    for entry in record["outputs"]:
        port_net.setdefault(entry["port"], f"meco_{entry['port']}")
    edits["port_net"] = port_net
    for entry in record["registers"]:
        clock = clock_net_for(old_model, tuple(entry["clock"][:2]) + (tuple(entry["clock"][2]),))
        pins = {"D": port_net.setdefault(entry["output"], f"meco_{entry['output']}"), "CLK": clock,
                "SE": "1'b0", "SI": "1'b0"}
        if entry["port"]:
            pins["QN"] = port_net[entry["port"]]
        edits["add"].append((entry["name"], record["spare_flop"], pins))
    for entry in record["outputs"]:
        edits["connect"].append((entry["inst"], entry["pin"], port_net[entry["port"]]))
    return edits


def clock_net_for(model, domain):
    for inst in model.by_kind["flop"]:
        if is_spare(inst.name):
            continue
        if model.flop_clock(inst) == domain:
            return inst.pins.get(model.cell(inst).ff.get("clocked_on", "CLK").strip("()! "))
    return None


# Edited copy of the old netlist
def apply_edits(old_model, edits):
    netlist = old_model.netlist
    copy = Netlist.__new__(Netlist)
    copy.path = netlist.path + " (edited)"
    copy.top = netlist.top
    copy.inputs = list(netlist.inputs)
    copy.outputs = list(netlist.outputs)
    if hasattr(netlist, "alias"):
        copy.alias = dict(netlist.alias)
    copy.insts = dict(netlist.insts)
    port_outputs = {}
    for inst_name, pin, net in edits["connect"]:
        if inst_name is None:
            port_outputs[pin] = net
            continue
        inst = copy.insts[inst_name]
        if copy.insts[inst_name] is netlist.insts.get(inst_name):
            inst = Instance(inst.cell, inst.name, dict(inst.pins))
            copy.insts[inst_name] = inst
        inst.pins[pin] = net
    for name, cell, pins in edits["add"]:
        copy.insts[name] = Instance(cell, name, dict(pins))
    # The model reads each spare flop under the name of the register that it
    # implements, so that its endpoints meet the synthesized netlist's; the
    # layout keeps the spare's own name
    for spare_name, register in edits["implements"]:
        inst = copy.insts.pop(spare_name)
        copy.insts[register] = Instance(inst.cell, register, inst.pins)
    if port_outputs:
        copy.alias = dict(getattr(copy, "alias", {}))
        for port, net in port_outputs.items():
            copy.alias[port] = net
    return copy


# Cells that compute the patch expressions
def expression_gates(expressions, port_net):
    cells = {}
    insts = []
    for index, (name, node) in enumerate(expressions):
        variables = sorted(function_vars(node))
        cell_name = f"meco_expression_{index}"
        cell = Cell(cell_name)
        for variable in variables:
            cell.direction[variable] = "input"
        cell.direction["Y"] = "output"
        cell.functions["Y"] = "expression"
        cell.compiled["Y"] = (variables, compile_function(node, variables), node)
        cells[cell_name] = cell
        pins = {variable: port_net.get(variable, f"meco_wire_{variable}") for variable in variables}
        pins["Y"] = port_net.get(name, f"meco_wire_{name}")
        insts.append((f"meco_expression_{index}", cell_name, pins))
    return cells, insts


# Fresh values in every round, biased after the first, so that rare
# decodes such as a register address are met too.
def check_edits(old_model, new_model, library, args, edits, label):
    started = time.time()
    extra_cells = {}
    add = list(edits["add"])
    if edits.get("expressions") is not None:
        cells, insts = expression_gates(edits["expressions"], edits["port_net"])
        extra_cells.update(cells)
        add.extend(insts)
    merged = Library.__new__(Library)
    merged.cells = dict(library.cells)
    merged.cells.update(extra_cells)
    edited = apply_edits(old_model, dict(edits, add=add))
    model = Model(edited, merged, old_model.constants, args.ignore_port)
    failures = []
    for round_index in range(CHECK_ROUNDS):
        stimulus = Stimulus(args.check_bits, f"check{round_index}:{args.seed}", bias=round_index > 0)
        old_points = model.endpoints(model.simulate(stimulus), stimulus)
        new_points = new_model.endpoints(new_model.simulate(stimulus), stimulus)
        missing = [key for key in new_points if key not in old_points]
        if missing:
            fail(f"{label}: the edited netlist lacks endpoints {', '.join(missing[:5])}")
        failures = differences(old_points, new_points)
        if failures:
            break
    if failures:
        fail(f"{label}: the edited old netlist differs from the new one at {len(failures)} endpoints: "
             f"{', '.join(failures[:8])}")
    note(f"{label}: the edited old netlist equals the new one at every endpoint, "
         f"{CHECK_ROUNDS} rounds of {args.check_bits} values ({time.time() - started:.1f} s)")
    return model


# Spares for the mapped patch

def read_mapped(path, record, library, allowed):
    mapped = Netlist(path, record["module"])
    bad = sorted({inst.cell for inst in mapped.insts.values() if inst.cell not in allowed})
    if bad:
        fail(f"the mapped patch uses cells that are not spare kinds: {', '.join(bad)}")
    model = Model(mapped, library, {})
    return mapped, model


# Give each net of the mapped patch that drives more than the limit of
# gate inputs spare buffers, each for a share of the loads in name order,
# which follows the synthesized gates' order along a bus. A layout net that
# the patch reads may come from a weak cell, and the ten record bits' gates
# alone load INVALID's net ten times, which cost 290 ps at SS unbuffered.
def buffer_fanout(mapped, library, buffer_cell, limit):
    loads = defaultdict(list)
    for inst in mapped.insts.values():
        outputs = library.cell(inst.cell).outputs
        for pin, net in inst.pins.items():
            if pin not in outputs:
                loads[net].append((inst, pin))
    output_nets = {mapped.port_net(port) for port in mapped.outputs}
    added = 0
    for net in sorted(loads):
        if len(loads[net]) <= limit or net.startswith("1'b") or net in output_nets:
            continue
        ordered = sorted(loads[net], key=lambda load: [int(part) if part.isdigit() else part
                                                       for part in re.split(r"(\d+)", load[0].name)])
        groups = -(-len(ordered) // limit)
        for group in range(groups):
            share = ordered[group * len(ordered) // groups:(group + 1) * len(ordered) // groups]
            buffered = f"_fanout{added}_"
            for inst, pin in share:
                inst.pins[pin] = buffered
            mapped.insts[f"_fanout_buffer{added}_"] = Instance(buffer_cell, f"_fanout_buffer{added}_",
                                                              {"A": net, "Y": buffered})
            added += 1
        note(f"buffered {net}: {len(ordered)} loads behind {groups} {buffer_cell}")
    return added

class PortValues:
    def __init__(self, values, mask):
        self.values = values
        self.mask = mask

    def value(self, key):
        kind, name = key.split(":", 1)
        if kind != "port":
            fail(f"the mapped patch holds a cell with state ({name})")
        return self.values[name]


# Mapped patch against the extracted expressions
def check_mapped(record, mapped_model, bits, seed, label):
    names = [entry["port"] for entry in record["inputs"]] + \
            [entry["port"] for entry in record["registers"] if entry["port"]]
    exhaustive = len(names) <= 16
    count = 1 << len(names) if exhaustive else bits
    mask = (1 << count) - 1
    values = {}
    if exhaustive:
        for index, name in enumerate(names):
            pattern = 0
            block = 1 << index
            for start in range(0, count, 2 * block):
                pattern |= ((1 << block) - 1) << (start + block)
            values[name] = pattern
    else:
        generator = random.Random(seed)
        for name in names:
            values[name] = generator.getrandbits(count)
    reference = dict(values)
    for name, node in record["expressions"]:
        variables = sorted(function_vars(node))
        reference[name] = compile_function(node, variables)(*[reference[variable] for variable in variables], mask)

    signature = mapped_model.simulate(PortValues(values, mask))
    wrong = []
    for entry in record["outputs"] + record["registers"]:
        port = entry["port"] if "endpoint" in entry else entry["output"]
        got = signature.get(mapped_model.netlist.port_net(port))
        if got != reference[port]:
            wrong.append(port)
    if wrong:
        fail(f"{label} differs from the extracted patch at outputs {', '.join(sorted(set(wrong)))}")
    how = "every one" if exhaustive else "random ones"
    note(f"{label}: equals the extracted patch on {count} input values ({how})")


# Unused spares: inputs tied or open, outputs unread
def find_spares(old_model, placement):
    tie_nets = set()
    for inst in old_model.by_kind["comb"]:
        cell = old_model.cell(inst)
        if not cell.inputs and inst.name.startswith("spare_"):
            tie_nets.update(net for net in inst.pins.values())
    free = defaultdict(list)
    counts = defaultdict(lambda: [0, 0])
    for name, (master, x, y) in placement.components.items():
        match = re.match(r"^spare_c(\d+)_(\w+)$", name)
        if not match or x is None:
            continue
        inst = old_model.netlist.insts.get(name)
        if inst is None:
            continue
        cell = old_model.cell(inst)
        if not cell.inputs:
            continue
        counts[master][0] += 1
        used = False
        for pin, net in inst.pins.items():
            direction = cell.pin_direction(pin)
            if direction == "input" and net not in tie_nets and not net.startswith("1'b"):
                used = True
            if direction == "output" and old_model.loads.get(net):
                used = True
        if used:
            continue
        counts[master][1] += 1
        free[master].append({"name": name, "cluster": f"c{match.group(1)}", "kind": match.group(2),
                             "location": (x, y)})
    return free, counts


# Spare for each mapped gate and new flop
def place_patch(mapped, record, old_model, placement, free, counts, args):
    gates = sorted(mapped.insts.values(), key=lambda inst: inst.name)
    free = {master: list(pool) for master, pool in free.items()}
    need = defaultdict(int)
    for inst in gates:
        need[inst.cell] += 1
    if record["registers"]:
        need[args.spare_flop] += len(record["registers"])
    for master, count in sorted(need.items()):
        if len(free.get(master, [])) < count:
            fail(f"the patch needs {count} {master} and the layout has {len(free.get(master, []))} free")

    # Name the layout nets of the patch
    port_role = {entry["port"]: ("old", entry["net"]) for entry in record["inputs"]}
    for entry in record["registers"]:
        if entry["port"]:
            port_role[entry["port"]] = ("register", entry["name"])
    output_entries = defaultdict(list)
    for entry in record["outputs"]:
        output_entries[entry["port"]].append(entry)
    register_by_output = {entry["output"]: entry for entry in record["registers"]}
    mapped_port_net = {port: mapped.port_net(port) for port in mapped.outputs}
    for port, net in mapped_port_net.items():
        if net.startswith("1'b"):
            fail(f"patch output {port} is constant; no spare drives a constant")
    output_of_net = defaultdict(list)
    for port, net in mapped_port_net.items():
        output_of_net[net].append(port)
    net_name = {}
    created = []
    for net in sorted(set(net for inst in gates for net in inst.pins.values()) | set(mapped_port_net.values()) |
                      set(port_role)):
        role = port_role.get(net)
        if role and role[0] == "old":
            net_name[net] = role[1]
            continue
        if role:
            name = f"meco_{sanitize(role[1])}_qn"
        elif output_of_net.get(net):
            port = output_of_net[net][0]
            label = output_entries[port][0]["endpoint"].split(":", 1)[1] if output_entries.get(port) \
                else register_by_output[port]["name"] + "_d"
            name = f"meco_{sanitize(label)}"
        else:
            name = f"meco_n{sum(1 for value in created if value.startswith('meco_n'))}"
        net_name[net] = name
        created.append(name)
    for entry in record["registers"]:
        if not entry["port"]:
            created.append(f"meco_{sanitize(entry['name'])}_qn")

    # Collect the fixed pins of each net
    def points_of(net):
        if net in port_role and port_role[net][0] == "old":
            return old_net_points(old_model, placement, net_name[net])
        points = []
        for port in output_of_net.get(net, []):
            points += [tuple(entry["location"]) for entry in output_entries.get(port, []) if entry["location"]]
        return points

    flop_items = {f"flop:{entry['name']}": entry for entry in record["registers"]}
    pins_of = {inst.name: list(inst.pins.values()) for inst in gates}
    for item, entry in flop_items.items():
        pins_of[item] = [mapped_port_net[entry["output"]]] + ([entry["port"]] if entry["port"] else [])
    items_on = defaultdict(list)
    for item, nets in pins_of.items():
        for net in nets:
            items_on[net].append(item)
    fixed = {net: points_of(net) for net in items_on}
    is_old = {net: net in port_role and port_role[net][0] == "old" for net in items_on}

    # Relax the wanted places, then take spares
    middle = centroid([point for points in fixed.values() for point in points]) or (0.0, 0.0)
    position = {}
    for item, nets in pins_of.items():
        if item in flop_items and flop_items[item]["location"]:
            position[item] = tuple(flop_items[item]["location"])
        else:
            position[item] = centroid([point for net in nets for point in fixed[net]]) or middle
    taken = {}

    def wanted(item):
        points = []
        for net in pins_of[item]:
            if fixed[net]:
                if is_old[net]:
                    points.append(min(fixed[net], key=lambda point: distance(point, position[item])))
                else:
                    points.extend(fixed[net])
            points += [position[other] for other in items_on[net] if other != item]
        return centroid(points) or position[item]

    def relax(rounds):
        for _ in range(rounds):
            position.update({item: wanted(item) for item in position if item not in taken})

    relax(60)
    order = sorted(flop_items)
    remaining = [inst.name for inst in gates]
    kind_of = {inst.name: inst.cell for inst in gates}
    offsets = {}
    while order or remaining:
        if order:
            item = order.pop(0)
        else:
            item = max(remaining, key=lambda name: (sum(1 for net in pins_of[name] for other in items_on[net]
                                                        if other in taken) + sum(1 for net in pins_of[name]
                                                                                 if fixed[net]), name))
            remaining.remove(item)
        aim = wanted(item)
        master = args.spare_flop if item in flop_items else kind_of[item]
        pool = free[master]
        spare = min(pool, key=lambda entry: (distance(entry["location"], aim), entry["name"]))
        offset = distance(spare["location"], aim)
        if offset > args.reach:
            fail(f"no free {master} within {args.reach:.1f} um of ({aim[0]:.1f}, {aim[1]:.1f}) for {item}: "
                 f"the nearest, {spare['name']}, lies {offset:.1f} um away "
                 f"({len(pool)} of {counts[master][0]} still free)")
        pool.remove(spare)
        taken[item] = spare
        position[item] = spare["location"]
        offsets[item] = offset
        relax(20)

    # Estimate the wire of each cell
    def wire(item):
        total = 0.0
        here = position[item]
        for net in pins_of[item]:
            others = [position[other] for other in items_on[net] if other != item] + list(fixed[net])
            if others:
                total += min(distance(here, point) for point in others)
        return total

    wires = {item: wire(item) for item in pins_of}
    return {"gates": gates, "taken": taken, "offsets": offsets, "wires": wires, "net_name": net_name,
            "created": created, "mapped_port_net": mapped_port_net, "flop_items": flop_items, "need": need,
            "total_wire": sum(wires.values()), "worst_offset": max(offsets.values(), default=0.0)}


# Clock leaf, scan enable and chain link of each new flop
def connect_flops(plan, old_model, placement, args):
    scan = scan_links(old_model)
    chains = read_scan_chains(args.scan_chains) if args.scan_chains else {}
    flops = []
    for item, entry in plan["flop_items"].items():
        spare = plan["taken"][item]
        where = spare["location"]
        domain = (entry["clock"][0], entry["clock"][1], tuple(entry["clock"][2]))
        nearest = None
        for inst in old_model.by_kind["flop"]:
            if is_spare(inst.name) or "SE" not in inst.pins or old_model.flop_clock(inst) != domain:
                continue
            if inst.pins.get("CLK") in placement.high_nets or inst.pins.get("SE") in placement.high_nets:
                continue
            location = placement.location(inst.name)
            if location is not None and (nearest is None or distance(location, where) < nearest[0]):
                nearest = (distance(location, where), inst)
        if nearest is None:
            fail(f"no placed scan flop of clock domain {domain[0]} for {entry['name']}")
        neighbour = nearest[1]
        leaf = neighbour.pins.get("CLK")
        leaf_driver = old_model.driver.get(leaf)
        if leaf_driver is None or old_model.cell(leaf_driver[0]).single_input() is None:
            fail(f"the clock of {neighbour.name} ({leaf}) does not come from a clock tree buffer")

        # Take the link into a flop of the same leaf that adds the least scan wire
        best = None
        for inst, _ in old_model.loads.get(leaf, []):
            if inst is None or inst.name not in scan or is_spare(inst.name):
                continue
            if inst.pins.get("SI") in placement.high_nets:
                continue
            source = old_net_points(old_model, placement, inst.pins.get("SI"))[:1]
            here = placement.location(inst.name)
            if not source or here is None:
                continue
            added = distance(source[0], where) + distance(where, here) - distance(source[0], here)
            if best is None or (added, inst.name) < (best[0], best[1].name):
                best = (added, inst)
        if best is None:
            fail(f"no scan flop on clock net {leaf} near {spare['name']}")
        following = best[1]
        chain_text = f"before {following.name}, which the chain list lacks"
        place = None
        for index, (length, members, inversion) in chains.items():
            if following.name in members:
                place = (index, members.index(following.name))
                chain_text = (f"chain {index}, position {place[1]} of {length} "
                              f"(before {following.name}), inversion {inversion} becomes {1 - inversion}")
                break
        flops.append({"item": item, "entry": entry, "spare": spare, "leaf": leaf,
                      "enable": neighbour.pins.get("SE"), "following": following,
                      "scan_in": following.pins.get("SI"), "chain": chain_text, "place": place,
                      "added_um": best[0], "neighbour": neighbour.name})
        note(f"{entry['name']}: {spare['name']}, clock {leaf} as {neighbour.name}, "
             f"scan enable {neighbour.pins.get('SE')}, {chain_text}")
    return flops


# Chain list with the new flops. Each one inverts the rest of its chain.
def write_scan_chains(path, source, flops):
    chains = read_scan_chains(source)
    for flop in flops:
        if flop["place"] is None:
            fail(f"{flop['following'].name} is in no chain of {source}")
        index, position = flop["place"]
        length, members, inversion = chains[index]
        members.insert(position, flop["spare"]["name"])
        chains[index] = (length + 1, members, 1 - inversion)
    lines = [f"# The chains of {source} with the flops of the metal-only fix, under their spare instance "
             "names (map.csv gives the register each implements). Each chain line gives index, "
             "length and inversion (1 if scan_out shows the complement of scan_in), then the flops from "
             "scan_in to scan_out."]
    for index in sorted(chains):
        length, members, inversion = chains[index]
        lines.append(f"chain {index} {length} {inversion}")
        lines += members
    path.write_text("\n".join(lines) + "\n")


def assign(args):
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    library, old_model, new_model, placement = load_designs(args, out_dir)
    free, counts = find_spares(old_model, placement)
    if not counts:
        fail(f"{args.def_file} has no spare cells (spare_cNNN_<kind>)")
    note("spares: " + ", ".join(f"{master} {counts[master][1]}/{counts[master][0]} free" for master in sorted(counts)))

    # Place each mapped variant, keep the smallest
    attempts = []
    for path in args.mapped:
        label = f"{Path(path).parent.name}/{Path(path).stem}"
        record = json.loads((Path(path).parent / "patch.json").read_text())
        if file_digest(args.old_netlist) != record["old_digest"]:
            fail(f"{path} was extracted from another netlist than {args.old_netlist}; extract again")
        mapped, mapped_model = read_mapped(path, record, library, set(args.cells))
        check_mapped(record, mapped_model, args.check_bits, args.seed, label)
        buffer_fanout(mapped, library, args.fanout_buffer, args.fanout_limit)
        try:
            plan = place_patch(mapped, record, old_model, placement, free, counts, args)
        except MecoError as error:
            note(f"{label}: {len(mapped.insts)} cells, does not fit: {error}")
            attempts.append((label, len(mapped.insts), None, str(error)))
            continue
        note(f"{label}: {len(mapped.insts)} cells, {plan['total_wire']:.1f} um of wire, "
             f"worst offset {plan['worst_offset']:.1f} um")
        attempts.append((label, len(mapped.insts), plan, record))
    fitting = [attempt for attempt in attempts if attempt[2] is not None]
    if not fitting:
        fail("no mapped patch fits the free spares: " + "; ".join(f"{label}: {reason}"
                                                                  for label, _, _, reason in attempts))
    label, _, plan, record = min(fitting, key=lambda attempt: (attempt[1], attempt[2]["total_wire"], attempt[0]))
    note(f"taking {label}")
    flops = connect_flops(plan, old_model, placement, args)

    # List the edits
    net_name = plan["net_name"]
    mapped_port_net = plan["mapped_port_net"]
    edits = {"add": [], "connect": [], "implements": [], "expressions": None}
    for inst in plan["gates"]:
        for pin, net in sorted(inst.pins.items()):
            edits["connect"].append((plan["taken"][inst.name]["name"], pin, net_name[net]))
    for flop in flops:
        entry = flop["entry"]
        spare_name = flop["spare"]["name"]
        flop["qn"] = net_name[entry["port"]] if entry["port"] else f"meco_{sanitize(entry['name'])}_qn"
        flop["d"] = net_name[mapped_port_net[entry["output"]]]
        edits["connect"] += [(spare_name, "D", flop["d"]), (spare_name, "CLK", flop["leaf"]),
                             (spare_name, "SE", flop["enable"]), (spare_name, "SI", flop["scan_in"]),
                             (spare_name, "QN", flop["qn"]), (flop["following"].name, "SI", flop["qn"])]
    for entry in record["outputs"]:
        if entry["inst"] is None:
            fail(f"output port {entry['pin']} has no buffer to take the patch")
        edits["connect"].append((entry["inst"], entry["pin"], net_name[mapped_port_net[entry["port"]]]))
    edits["implements"] = [(flop["spare"]["name"], flop["entry"]["name"]) for flop in flops]

    # Check the edited old netlist
    check_edits(old_model, new_model, library, args, edits, "mapped patch on spares")

    # List the nets whose pins change
    created = set(plan["created"])
    changed_nets = set(created)
    for inst_name, pin, net in edits["connect"]:
        old_net = old_model.netlist.insts[inst_name].pins.get(pin)
        if old_net:
            changed_nets.add(old_net)
        changed_nets.add(net)
    changed_nets = sorted(net for net in changed_nets if not net.startswith("1'b"))
    high = [net for net in changed_nets if net in placement.high_nets]
    if high:
        fail(f"{len(high)} nets that the fix changes are wired above M5, and rerouting them would change "
             f"M6 or a via above it: {', '.join(high[:10])}")

    # Write the map
    rows = []
    for inst in plan["gates"]:
        spare = plan["taken"][inst.name]
        cell = library.cell(inst.cell)
        function = "; ".join(f"{pin} = {cell.functions[pin]}" for pin in cell.outputs)
        connections = " ".join(f"{pin}={net_name[net]}" for pin, net in sorted(inst.pins.items()))
        rows.append([inst.name, inst.cell, function, spare["name"], spare["cluster"],
                     f"{spare['location'][0]:.2f}", f"{spare['location'][1]:.2f}",
                     f"{plan['offsets'][inst.name]:.2f}", f"{plan['wires'][inst.name]:.2f}", connections])
    for flop in flops:
        spare = flop["spare"]
        connections = (f"D={flop['d']} CLK={flop['leaf']} SE={flop['enable']} SI={flop['scan_in']} "
                       f"QN={flop['qn']}")
        rows.append([flop["entry"]["name"], args.spare_flop, "QN = !(D at the clock)", spare["name"],
                     spare["cluster"], f"{spare['location'][0]:.2f}", f"{spare['location'][1]:.2f}",
                     f"{plan['offsets'][flop['item']]:.2f}", f"{plan['wires'][flop['item']]:.2f}", connections])
    with open(out_dir / "map.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["gate", "master", "function", "spare", "cluster", "x_um", "y_um", "offset_um",
                         "wire_um", "connections"])
        writer.writerows(rows)

    text = ["Metal-only fix: spare map", "",
            f"Patch {label}: {len(plan['gates'])} gates and {len(flops)} flops on spares, "
            f"{len(record['changed'])} changed endpoints, {len(record['registers'])} new registers.", ""]
    text.append(f"{'gate':<32} {'master':<22} {'spare':<20} {'cluster':<7} {'offset':>7} {'wire':>7}")
    text += [f"{row[0]:<32} {row[1]:<22} {row[3]:<20} {row[4]:<7} {row[7]:>7} {row[8]:>7}" for row in rows]
    text += ["", f"Wire estimate {plan['total_wire']:.1f} um, worst offset from a wanted place "
             f"{plan['worst_offset']:.1f} um (reach {args.reach:.1f} um).", ""]
    text.append(f"{'master':<22} {'used':>5} {'free':>5} {'spares':>6}")
    for master in sorted(counts):
        text.append(f"{master:<22} {plan['need'].get(master, 0):>5} {counts[master][1]:>5} {counts[master][0]:>6}")
    text.append("")
    for flop in flops:
        text.append(f"{flop['entry']['name']} takes {flop['spare']['name']}: clock {flop['leaf']} "
                    f"(as {flop['neighbour']}), scan enable {flop['enable']}.")
        text.append(f"  The spare keeps its instance name {flop['spare']['name']} in the netlist, the views and "
                    f"the scan chain list; it implements register {flop['entry']['name']}.")
        text.append(f"  Scan: {flop['chain']}; {flop['added_um']:.1f} um more scan wire.")
    text += ["", "Endpoint pins moved to the patch:"]
    text += [f"  {entry['inst']}/{entry['pin']} ({entry['endpoint']}): {entry['old_net']} -> "
             f"{net_name[mapped_port_net[entry['port']]]}" for entry in record["outputs"]]
    text += ["", "Variants tried:"]
    text += [f"  {name:<24} {cells:3d} cells  " + (f"{plan_or_none['total_wire']:.1f} um" if plan_or_none
                                                    else f"does not fit: {reason}")
             for name, cells, plan_or_none, reason in attempts]
    text += ["", f"Nets created: {len(created)}, nets whose pins change: {len(changed_nets)}."]
    (out_dir / "map.txt").write_text("\n".join(text) + "\n")
    (out_dir / "nets.txt").write_text("\n".join(changed_nets) + "\n")
    write_edit_script(out_dir / "edit.tcl", edits, created, old_model, placement, flops,
                      {spare["name"] for spare in plan["taken"].values()})
    if args.scan_chains:
        write_scan_chains(out_dir / "scan_chains.txt", args.scan_chains, flops)
    note(f"{len(plan['gates'])} gates and {len(flops)} flops on spares, {len(created)} new nets, "
         f"{len(changed_nets)} nets change")
    note(f"wrote map.csv, map.txt, nets.txt, edit.tcl{' and scan_chains.txt' if args.scan_chains else ''} "
         f"in {out_dir}")


# Scan source of each flop, through buffers
def scan_links(model):
    linked = {}
    for inst in model.by_kind["flop"]:
        net = inst.pins.get("SI")
        if net is None or "SE" not in inst.pins:
            continue
        source = None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in model.netlist.inputs:
                source = "port:" + net
                break
            driver = model.driver.get(net)
            if driver is None:
                break
            if model.kind.get(driver[0].name) == "flop":
                source = driver[0].name
                break
            single = model.cell(driver[0]).single_input()
            net = driver[0].pins.get(single[0]) if single else None
        if source is not None:
            linked[inst.name] = source
    return linked


def read_scan_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = (int(words[2]), [], int(words[3]))
        elif current is not None:
            chains[current][1].append(words[0])
    return chains


def tcl_word(text):
    if re.fullmatch(r"[\w.:/-]+", text):
        return text
    return "{" + text + "}"


def write_edit_script(path, edits, created, old_model, placement, flops, spares):
    lines = ["# Metal-only fix: spare connections, written by scripts/meco_map.py", "",
             "set meco_block [ord::get_db_block]", "set meco_changed_nets {}", "set meco_connections 0", ""]
    lines += [
        "proc meco_inst {name} {",
        "    set inst [$::meco_block findInst $name]",
        "    if {$inst eq \"NULL\"} {",
        "        error \"meco: no cell $name\"",
        "    }",
        "    return $inst",
        "}",
        "",
        "proc meco_net_at {name pin} {",
        "    set iterm [[meco_inst $name] findITerm $pin]",
        "    if {$iterm eq \"NULL\" || [$iterm getNet] eq \"NULL\"} {",
        "        error \"meco: no net on $name/$pin\"",
        "    }",
        "    return [$iterm getNet]",
        "}",
        "",
        "proc meco_port_net {name} {",
        "    set bterm [$::meco_block findBTerm $name]",
        "    if {$bterm eq \"NULL\"} {",
        "        error \"meco: no port $name\"",
        "    }",
        "    return [$bterm getNet]",
        "}",
        "",
        "proc meco_net {name} {",
        "    set net [$::meco_block findNet $name]",
        "    if {$net eq \"NULL\"} {",
        "        error \"meco: no net $name\"",
        "    }",
        "    return $net",
        "}",
        "",
        "# Dont-touch on a cell or net that keeps it is lifted for the change and set again",
        "proc meco_connect {name pin net} {",
        "    set inst [meco_inst $name]",
        "    set iterm [$inst findITerm $pin]",
        "    if {$iterm eq \"NULL\"} {",
        "        error \"meco: $name has no pin $pin\"",
        "    }",
        "    set inst_kept [$inst isDoNotTouch]",
        "    $inst setDoNotTouch 0",
        "    set old [$iterm getNet]",
        "    if {$old ne \"NULL\"} {",
        "        lappend ::meco_changed_nets [$old getName]",
        "        set old_kept [$old isDoNotTouch]",
        "        $old setDoNotTouch 0",
        "        $iterm disconnect",
        "        $old setDoNotTouch $old_kept",
        "    }",
        "    set net_kept [$net isDoNotTouch]",
        "    $net setDoNotTouch 0",
        "    $iterm connect $net",
        "    $net setDoNotTouch $net_kept",
        "    $inst setDoNotTouch $inst_kept",
        "    if {[$iterm getNet] ne $net} {",
        "        error \"meco: $name/$pin did not join [$net getName]\"",
        "    }",
        "    lappend ::meco_changed_nets [$net getName]",
        "    incr ::meco_connections",
        "}",
        "",
    ]

    # Refer to existing nets through their drivers
    def reference(net):
        if net in created:
            return f"$meco_new({net})"
        if net.startswith("1'b"):
            fail(f"the edit would tie a pin to a constant ({net})")
        kind, *rest = net_handle(old_model, placement, net)
        if kind == "pin":
            return f"[meco_net_at {tcl_word(rest[0])} {rest[1]}]"
        return f"[meco_port_net {tcl_word(rest[0])}]"

    lines.append("# Clear dont_touch on the spares that the fix takes")
    for name in sorted(spares):
        lines.append(f"[meco_inst {tcl_word(placement.raw(name))}] setDoNotTouch 0")
    lines.append(f"puts \"meco: {len(spares)} spares taken\"")
    lines.append("")
    lines.append("# Find the existing nets before any pin moves")
    existing = {}
    for _, _, net in edits["connect"]:
        if net not in created and net not in existing:
            existing[net] = f"meco_old({len(existing)})"
            lines.append(f"set {existing[net]} {reference(net)}")
    lines.append("")
    lines.append("# Create the new nets")
    for net in sorted(created):
        lines.append(f"set meco_new({net}) [odb::dbNet_create $meco_block {net}]")
        lines.append(f"if {{$meco_new({net}) eq \"NULL\"}} {{ error \"meco: net {net} exists already\" }}")
    lines.append(f"puts \"meco: {len(created)} nets created\"")
    lines.append("")
    flop_names = {flop["spare"]["name"] for flop in flops}
    followers = {flop["following"].name for flop in flops}
    groups = [("Connect the spare gates", lambda inst, pin: inst in spares and inst not in flop_names),
              ("Connect the new flops", lambda inst, pin: inst in flop_names),
              ("Take the new flops into the scan chains", lambda inst, pin: inst in followers and pin == "SI"),
              ("Move the changed endpoints to the patch", lambda inst, pin: True)]
    done = set()
    for title, belongs in groups:
        lines.append(f"# {title}")
        for index, (inst, pin, net) in enumerate(edits["connect"]):
            if index in done or not belongs(inst, pin):
                continue
            done.add(index)
            target = f"$meco_new({net})" if net in created else f"${existing[net]}"
            lines.append(f"meco_connect {tcl_word(placement.raw(inst))} {pin} {target}")
        lines.append(f"puts \"meco: {title.lower()}, $meco_connections pins so far\"")
        lines.append("")
    lines.append("# Each spare flop keeps its own instance name; map.csv gives the register it implements")
    for spare_name, register in edits["implements"]:
        lines.append(f"puts {{meco: {spare_name} implements register {register}}}")
    lines.append("")
    lines.append("# List the nets whose pins changed")
    lines.append("set meco_changed_nets [lsort -unique $meco_changed_nets]")
    lines.append("if {[info exists ::env(MECO_NETS)]} {")
    lines.append("    set stream [open $::env(MECO_NETS) w]")
    lines.append("    puts $stream [join $meco_changed_nets \\n]")
    lines.append("    close $stream")
    lines.append("}")
    lines.append("puts \"meco: $meco_connections pins connected, [llength $meco_changed_nets] nets changed\"")
    path.write_text("\n".join(lines) + "\n")


# Comparison of two netlists

def verify(args):
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    library = Library(args.liberty, out_dir / "liberty_cache.json")
    constants = {port: int(value or 0) for port, _, value in (item.partition("=") for item in args.const)}
    old_netlist = Netlist(args.old_netlist)
    if args.map:
        # Read each spare flop that the map takes under the register it implements
        with open(args.map, newline="") as stream:
            pairs = [(row["spare"], row["gate"]) for row in csv.DictReader(stream) if row["master"] == args.spare_flop]
        for spare_name, register in pairs:
            if spare_name not in old_netlist.insts:
                fail(f"{args.old_netlist} has no spare {spare_name}, which {args.map} takes for {register}")
            inst = old_netlist.insts.pop(spare_name)
            old_netlist.insts[register] = Instance(inst.cell, register, inst.pins)
        note(f"{len(pairs)} spare flops read as the registers that {args.map} gives")
    old = Model(old_netlist, library, constants, args.ignore_port)
    new = Model(Netlist(args.new_netlist), library, constants, args.ignore_port)
    note(f"comparing {args.old_netlist} ({len(old.netlist.insts)} cells) with {args.new_netlist}")
    failures = []
    for round_index in range(CHECK_ROUNDS):
        stimulus = Stimulus(args.check_bits, f"verify{round_index}:{args.seed}", bias=round_index > 0)
        old_points = old.endpoints(old.simulate(stimulus), stimulus)
        new_points = new.endpoints(new.simulate(stimulus), stimulus)
        missing = sorted(key for key in new_points if key not in old_points)
        failures = sorted(set(failures) | set(differences(old_points, new_points)) | set(missing))
        note(f"round {round_index}: {len(failures)} endpoints differ or are missing")
    for key in failures[:20]:
        note(f"  differs: {key}")
    if failures:
        fail(f"{len(failures)} endpoints of the new netlist differ or are missing in {args.old_netlist}")
    note("every endpoint of the new netlist agrees")


def main():
    parser = argparse.ArgumentParser(description="Metal-only fix on spare cells")
    parser.add_argument("step", choices=("extract", "assign", "verify"))
    parser.add_argument("--old-netlist", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--mapped", nargs="*", default=[])
    parser.add_argument("--scan-chains")
    parser.add_argument("--map", help="verify: map.csv, whose spare flops are read as their registers")
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--spare-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--const", nargs="*", default=["scan_en=0"])
    parser.add_argument("--ignore-port", nargs="*", default=["scan_out*"])
    parser.add_argument("--patch-module", default="meco_patch")
    parser.add_argument("--polarities", nargs="+", choices=("same", "flip"), default=["same", "flip"])
    parser.add_argument("--bits", type=int, default=4096)
    parser.add_argument("--check-bits", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reach", type=float, default=50.0)
    parser.add_argument("--fanout-buffer", default="BUFx4_ASAP7_75t_R")
    parser.add_argument("--fanout-limit", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.step in ("extract", "assign") and not args.def_file:
            fail("--def is needed")
        if args.step == "assign" and (not args.mapped or not args.cells):
            fail("--mapped and --cells are needed")
        {"extract": extract, "assign": assign, "verify": verify}[args.step](args)
    except MecoError as error:
        note(f"FAIL {error}")
        return 1
    except (OSError, ValueError, KeyError) as error:
        note(f"FAIL {type(error).__name__}: {error}")
        return 1
    note("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
