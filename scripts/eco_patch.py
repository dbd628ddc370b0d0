#!/usr/bin/env python3
"""Functional patch of a routed netlist towards a resynthesized one, as database edits."""

import argparse
import fnmatch
import functools
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin or bus name: direction
        self.width = {}         # bus name: list of bit indices, first the one of the highest bit
        self.functions = {}     # output pin: function text
        self.clocks = set()     # input pins that clock the cell
        self.sequential = False

    def bits(self, pin):
        if pin in self.width:
            return [f"{pin}[{bit}]" for bit in self.width[pin]]
        return [pin]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def combinational(self):
        outputs = self.outputs()
        return not self.sequential and bool(outputs) and all(pin in self.functions for pin in outputs)

    @property
    def constant(self):
        return self.combinational and all(self.functions[pin].strip() in ("0", "1") for pin in self.outputs())


GROUP = re.compile(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;?\s*$")
WANTED = {"direction", "function", "bus_type", "bit_from", "bit_to", "clocked_on", "clock",
          "clock_gate_clock_pin", "state_function"}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        types = {}
        stack = []
        for line in text.splitlines():
            line = line.strip()
            if not line:
                continue
            if line.endswith("{"):
                match = GROUP.match(line)
                kind, name = (match[1], match[2].strip()) if match else ("", "")
                stack.append((kind, name))
                if kind == "cell":
                    cells[name] = Cell(name)
                elif kind == "type":
                    types[name] = {}
                elif kind in ("ff", "latch", "statetable", "memory"):
                    cell = next((cells[n] for k, n in reversed(stack) if k == "cell"), None)
                    if cell is not None:
                        cell.sequential = True
                continue
            if line.startswith("}"):
                if stack:
                    stack.pop()
                continue
            match = ATTRIBUTE.match(line)
            if not match or match[1] not in WANTED or not stack:
                continue
            key, value = match[1], match[2].strip().strip('"')
            kind, name = stack[-1]
            if kind == "type":
                types[name][key] = value
                continue
            cell_name = next((n for k, n in reversed(stack) if k == "cell"), None)
            if cell_name is None:
                continue
            cell = cells[cell_name]
            if kind in ("ff", "latch") and key == "clocked_on":
                cell.clocks.update(re.findall(r"[A-Za-z_]\w*", value))
            elif kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                pin = name if stack[-2][0] == "cell" else stack[-2][1]
                if stack[-2][0] == "bus":
                    continue
                if key == "direction":
                    cell.pins[pin] = value
                elif key == "function":
                    cell.functions[pin] = value
                elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                    cell.clocks.add(pin)
                elif key == "bus_type":
                    kind_of = types.get(value, {})
                    first, last = int(kind_of.get("bit_from", 0)), int(kind_of.get("bit_to", 0))
                    step = -1 if first >= last else 1
                    cell.width[pin] = list(range(first, last + step, step))
                elif key == "state_function":
                    cell.sequential = True
    return cells


def compile_function(text, pins):
    """A Python function of the input words, for a liberty boolean expression."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = alternation()
            take()
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v[{pins.index(token)}]"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def alternation():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    body = alternation()
    return eval(f"lambda v, M: {body}")


# structural verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.top = None
        self.ports = {}         # port bit: direction
        self.ranges = {}        # bus name: bit indices, highest first
        self.instances = {}     # name: (cell, {pin bit: net})
        self.order = []

    def expand(self, tokens):
        """Net bits of one connection, first the highest."""
        bits = []
        index = 0

        def single():
            nonlocal index
            token = tokens[index]
            index += 1
            if "'" in token:
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            name = token[1:] if token.startswith("\\") else token
            if index < len(tokens) and tokens[index] == "[" and not token.startswith("\\"):
                high = int(tokens[index + 1])
                if tokens[index + 2] == ":":
                    low = int(tokens[index + 3])
                    index += 5
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                index += 3
                return [f"{name}[{high}]"]
            if name in self.ranges:
                return [f"{name}[{bit}]" for bit in self.ranges[name]]
            return [name]

        while index < len(tokens):
            if tokens[index] in ("{", "}", ","):
                index += 1
                continue
            bits.extend(single())
        return bits

    def read(self, path):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
        statement = []
        for token in TOKEN.findall(text):
            statement.append(token)
            if token == ";" or token == "endmodule":
                self.statement(statement)
                statement = []
        return self

    def statement(self, tokens):
        head = tokens[0]
        if head == "module":
            if self.top is not None:
                raise SystemExit(f"more than one module in a netlist: {tokens[1]}")
            self.top = tokens[1]
        elif head in ("input", "output", "inout", "wire"):
            body = tokens[1:-1]
            if body and body[0] == "wire":
                body = body[1:]
            bits = None
            if body and body[0] == "[":
                high, low = int(body[1]), int(body[3])
                step = -1 if high >= low else 1
                bits = list(range(high, low + step, step))
                body = body[5:]
            for name in (token for token in body if token != ","):
                name = name[1:] if name.startswith("\\") else name
                if bits is not None:
                    self.ranges[name] = bits
                if head != "wire":
                    for bit in ([f"{name}[{b}]" for b in bits] if bits is not None else [name]):
                        self.ports[bit] = head
        elif head == "assign":
            equal = tokens.index("=")
            left, right = self.expand(tokens[1:equal]), self.expand(tokens[equal + 1:-1])
            for target, source in zip(left, right):
                name = f"assign_{len(self.instances)}"
                self.instances[name] = ("assign", {"A": source, "Y": target})
                self.order.append(name)
        elif head in ("endmodule", ";"):
            pass
        else:
            cell = head
            position = 1
            if tokens[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += tokens[position] == "("
                    depth -= tokens[position] == ")"
                    if depth == 0:
                        break
                position += 1
            name = tokens[position]
            name = name[1:] if name.startswith("\\") else name
            if cell not in self.cells:
                raise SystemExit(f"no liberty cell {cell} for instance {name}")
            pins = {}
            position += 2
            while tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                start = position + 2
                end = start
                while True:
                    depth += tokens[end] == "("
                    depth -= tokens[end] == ")"
                    if depth == 0:
                        break
                    end += 1
                connection = self.expand(tokens[start + 1:end])
                position = end + 1
                if tokens[position] == ",":
                    position += 1
                if not connection:
                    continue
                names = self.cells[cell].bits(pin)
                if len(names) != len(connection):
                    raise SystemExit(f"{name}.{pin}: {len(connection)} nets for {len(names)} bits")
                pins.update(zip(names, connection))
            self.instances[name] = (cell, pins)
            self.order.append(name)

    def direction(self, cell, pin):
        if cell == "assign":
            return "output" if pin == "Y" else "input"
        return self.cells[cell].pins[pin.split("[")[0]]

    def index(self):
        """Drivers and loads of every net."""
        self.driver = {}
        self.loads = defaultdict(list)
        for name in self.order:
            cell, pins = self.instances[name]
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[port].append((None, port))
        return self

    def is_state(self, name):
        cell = self.instances[name][0]
        return cell != "assign" and not self.cells[cell].combinational

    def clock_nets(self):
        """Nets of the clock network, traced back from every clock pin through logic."""
        nets = set()
        stack = []
        for name in self.order:
            cell, pins = self.instances[name]
            if cell == "assign":
                continue
            for pin in self.cells[cell].clocks:
                if pin in pins:
                    stack.append(pins[pin])
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = self.driver.get(net)
            if driver and not self.is_state(driver[0]):
                cell, pins = self.instances[driver[0]]
                stack.extend(net for pin, net in pins.items() if self.direction(cell, pin) == "input")
        return nets


# simulation

class Vectors:
    """Start point values shared by name, in blocks of different bias."""

    def __init__(self, seed, blocks, width=256):
        self.seed = seed
        self.blocks = blocks
        self.width = width
        self.count = blocks * width
        self.mask = (1 << self.count) - 1
        self.cache = {}

    def word(self, key):
        if key in self.cache:
            return self.cache[key]
        digest = hashlib.sha256(f"{self.seed}/{key}".encode()).digest()
        generator = random.Random(int.from_bytes(digest[:8], "little"))
        value = 0
        for block in range(self.blocks):
            # first blocks are uniform, later ones pull every start point (or each on its own)
            # towards one or zero, so that wide conjunctions and disjunctions switch too
            scheme = block % 4
            if block < 4 or scheme == 0:
                depth = 0
            elif scheme == 1:
                depth = 1 + block // 4 % 4
            elif scheme == 2:
                depth = -(1 + block // 4 % 4)
            else:
                depth = generator.choice([-4, -2, -1, 0, 1, 2, 4])
            bits = generator.getrandbits(self.width)
            for _ in range(abs(depth)):
                other = generator.getrandbits(self.width)
                bits = bits | other if depth > 0 else bits & other
            value |= bits << (block * self.width)
        self.cache[key] = value
        return value


COMPILED = {}


class Formula:
    """Clauses in conjunctive normal form, built gate by gate. Gates of the same inputs are built once,
    so that logic which both netlists share comes out as the same literal."""

    def __init__(self):
        self.count = 1
        self.true = 1
        self.clauses = [(1,)]
        self.starts = {}
        self.gates = {}
        self.nets = {"target": {}, "layout": {}}

    def variable(self):
        self.count += 1
        return self.count

    def start(self, key):
        if key not in self.starts:
            self.starts[key] = self.variable()
        return self.starts[key]

    def conjunction(self, literals):
        terms = set(literals) - {self.true}
        if -self.true in terms or any(-literal in terms for literal in terms):
            return -self.true
        if len(terms) <= 1:
            return terms.pop() if terms else self.true
        key = ("and",) + tuple(sorted(terms))
        if key not in self.gates:
            out = self.variable()
            self.clauses += [(-out, literal) for literal in terms]
            self.clauses.append((out,) + tuple(-literal for literal in terms))
            self.gates[key] = out
        return self.gates[key]

    def disjunction(self, literals):
        return -self.conjunction([-literal for literal in literals])

    def xor(self, a, b):
        sign = (1 if a > 0 else -1) * (1 if b > 0 else -1)
        a, b = sorted((abs(a), abs(b)))
        if a == b:
            return -self.true * sign
        if a == self.true:
            return -b * sign
        key = ("xor", a, b)
        if key not in self.gates:
            out = self.variable()
            self.clauses += [(-out, a, b), (-out, -a, -b), (out, -a, b), (out, a, -b)]
            self.gates[key] = out
        return self.gates[key] * sign

    def expression(self, text, pins):
        """The literal of a liberty function of the pins' literals."""
        tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
        position = 0

        def peek():
            return tokens[position] if position < len(tokens) else None

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def primary():
            token = take()
            if token == "!":
                return -primary()
            if token == "(":
                value = alternation()
                take()
            elif token in ("0", "1"):
                value = self.true if token == "1" else -self.true
            else:
                value = pins[token]
            while peek() == "'":
                take()
                value = -value
            return value

        def conjunction():
            terms = [primary()]
            while peek() is not None and peek() not in ("+", "|", "^", ")"):
                if peek() in ("*", "&"):
                    take()
                terms.append(primary())
            return self.conjunction(terms)

        def exclusive():
            value = conjunction()
            while peek() == "^":
                take()
                value = self.xor(value, conjunction())
            return value

        def alternation():
            terms = [exclusive()]
            while peek() in ("+", "|"):
                take()
                terms.append(exclusive())
            return self.disjunction(terms)

        return alternation()

    def write(self, path, extra):
        with open(path, "w") as handle:
            handle.write(f"p cnf {self.count} {len(self.clauses) + len(extra)}\n")
            for clause in self.clauses + extra:
                handle.write(" ".join(map(str, clause)) + " 0\n")


def simulate(netlist, vectors, start_values, held):
    """Signatures of every net, from the start points' words."""
    mask = vectors.mask
    values = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            values[port] = held[port] if port in held else vectors.word(f"port:{port}")
    for name in netlist.order:
        cell, pins = netlist.instances[name]
        if cell != "assign" and not netlist.cells[cell].combinational:
            for pin, net in pins.items():
                if netlist.direction(cell, pin) == "output":
                    values[net] = start_values(name, pin)
    for net in ("1'b0", "1'b1"):
        values[net] = mask if net.endswith("1") else 0

    # a net that nobody drives reads 0
    for name in netlist.order:
        for net in netlist.instances[name][1].values():
            if net not in values and net not in netlist.driver:
                values[net] = 0

    waiting = {}
    ready = []
    consumers = defaultdict(list)
    for name in netlist.order:
        cell, pins = netlist.instances[name]
        if cell != "assign" and not netlist.cells[cell].combinational:
            continue
        inputs = [net for pin, net in pins.items() if netlist.direction(cell, pin) == "input"]
        missing = {net for net in inputs if net not in values}
        waiting[name] = len(missing)
        for net in missing:
            consumers[net].append(name)
        if not missing:
            ready.append(name)
    functions = COMPILED
    while ready:
        name = ready.pop()
        cell, pins = netlist.instances[name]
        if cell == "assign":
            outputs = {"Y": values[pins["A"]]}
        else:
            library = netlist.cells[cell]
            outputs = {}
            for pin in library.outputs():
                key = (cell, pin)
                if key not in functions:
                    order = library.inputs()
                    functions[key] = (compile_function(library.functions[pin], order), order)
                function, order = functions[key]
                words = [values.get(pins.get(p), 0) for p in order]
                outputs[pin] = function(words, mask) & mask
        for pin, value in outputs.items():
            net = pins.get(pin)
            if net is None:
                continue
            values[net] = value
            for consumer in consumers.pop(net, []):
                waiting[consumer] -= 1
                if waiting[consumer] == 0:
                    ready.append(consumer)
    stuck = [name for name, count in waiting.items() if count > 0]
    if stuck:
        raise SystemExit(f"combinational loop through {len(stuck)} instances, such as {stuck[:5]}")
    return values


# patch

# plain flops and their scan twins, as the layout's scan swap pairs them
SCAN_TWIN = re.compile(r"^DFF([HL])Q(N?)x([1-4])_ASAP7_75t_([A-Z]+)$")


def tcl_name(name):
    return name if re.fullmatch(r"\w+", name) else f"{{{name}}}"


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Patch:
    def __init__(self, args):
        self.args = args
        self.cells = read_liberty(args.liberty)
        self.layout = Netlist(self.cells).read(args.layout)
        if args.leave_cells:
            self.leave(self.layout, args.leave_cells)
        self.layout.index()
        self.target = Netlist(self.cells).read(args.patched).index()
        self.held = {}
        for item in args.hold:
            port, value = item.split("=")
            self.held[port] = int(value)
        self.added = []         # (name, cell, origin)
        self.new_nets = []
        self.connections = []   # (instance, pin, net)
        self.reused = {}        # target net: (layout net, polarity)
        self.rejected = set()
        self.unlike = set()
        self.unproved = set()
        self.hidden = []            # endpoints that random vectors showed unchanged, but are not
        self.wide = []              # endpoints with too many start points to try them all
        self.solved = 0             # of those, the endpoints that the shared logic left to the solver
        self.target_support = {}
        self.layout_support = {}
        self.count = 0
        self.new_registers = {}     # name: (layout cell, {output pin: layout net}, peer)
        self.new_points = []        # data pins of the new registers
        self.inverted_start = {}    # (register, layout pin): patched pin of the complement
        self.insertions = []        # (peer, registers, inverter, next scan input, start chain)
        self.chain_rewired = []     # ((instance, pin), old net, new net)
        self.local = []             # (endpoint, form, layout nets of the form)
        self.cex = []               # start point values that told a form apart from the patched net

    @staticmethod
    def leave(netlist, patterns):
        """Layout instances kept out of the comparison and the patch, such as spare cells."""
        for name in [name for name in netlist.order if any(fnmatch.fnmatchcase(name, p) for p in patterns)]:
            del netlist.instances[name]
        netlist.order = [name for name in netlist.order if name in netlist.instances]

    def state_instances(self, netlist):
        return {name for name in netlist.order if netlist.is_state(name)}

    def words(self, vectors):
        """Signatures of both netlists, with layout-only registers free."""
        layout_only = self.layout_state - self.target_state

        def shared(name, pin):
            return vectors.word(f"state:{name}/{pin}")

        def layout_start(name, pin):
            if name in layout_only:
                return vectors.word(f"layout-only:{name}/{pin}")
            return shared(name, pin)

        held = {port: vectors.mask if value else 0 for port, value in self.held.items()}
        return (simulate(self.layout, vectors, layout_start, held),
                simulate(self.target, vectors, shared, held))

    def endpoints(self):
        """(instance or None for a port, pin bit) present in both netlists."""
        points = []
        for name in sorted(self.layout_state & self.target_state):
            layout_cell, layout_pins = self.layout.instances[name]
            target_cell, target_pins = self.target.instances[name]
            clocks = self.cells[layout_cell].clocks | self.cells[target_cell].clocks
            for pin in sorted(set(layout_pins) & set(target_pins)):
                if pin.split("[")[0] in clocks or self.layout.direction(layout_cell, pin) != "input":
                    continue
                points.append((name, pin))
        for port, direction in sorted(self.target.ports.items()):
            if direction != "output" or self.layout.ports.get(port) != "output":
                continue
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in self.args.ignore_port):
                continue
            points.append((None, port))
        return points

    def net_at(self, netlist, point):
        name, pin = point
        return pin if name is None else netlist.instances[name][1].get(pin)

    def degenerate(self, word, vectors):
        ones = bin(word).count("1")
        return min(ones, vectors.count - ones) < self.args.min_toggles

    def prepare(self):
        self.layout_state = self.state_instances(self.layout)
        self.target_state = self.state_instances(self.target)
        for name in sorted(self.layout_state):
            if name not in self.target_state:
                continue
            if self.cells[self.layout.instances[name][0]].combinational != \
                    self.cells[self.target.instances[name][0]].combinational:
                raise SystemExit(f"{name} is a register in one netlist only")

        self.first = Vectors(self.args.seed, self.args.blocks)
        self.second = Vectors(self.args.seed + 1, self.args.blocks)
        self.layout_a, self.target_a = self.words(self.first)
        self.layout_b, self.target_b = self.words(self.second)

        # candidate layout nets, indexed by both signatures; clock nets are never reused
        clock = self.layout.clock_nets()
        self.depth = {}
        self.by_signature = defaultdict(list)
        for net, word in self.layout_a.items():
            if net in clock or net.startswith("1'b") or net not in self.layout.driver and \
                    self.layout.ports.get(net) != "input":
                continue
            self.by_signature[word].append(net)

    def buffer_depth(self, net):
        """How many buffers stand between a net and the first net of its value."""
        if net in self.depth:
            return self.depth[net]
        depth = 0
        seen = set()
        current = net
        while current not in seen:
            seen.add(current)
            driver = self.layout.driver.get(current)
            if driver is None:
                break
            cell, pins = self.layout.instances[driver[0]]
            inputs = [n for p, n in pins.items() if self.layout.direction(cell, p) == "input"]
            if len(inputs) != 1 or self.layout_a.get(inputs[0]) != self.layout_a[current]:
                break
            depth += 1
            current = inputs[0]
        self.depth[net] = depth
        return depth

    def candidate(self, net, invert):
        mask = self.first.mask
        word_a = self.target_a[net] ^ (mask if invert else 0)
        word_b = self.target_b[net] ^ (self.second.mask if invert else 0)
        matches = []
        for other in self.by_signature.get(word_a, []):
            if self.layout_b.get(other) != word_b:
                self.rejected.add((net, other))
                continue
            # A net can match on both vector sets and still differ on one value of an address. One
            # with other start points in its fan-in is taken for a different net.
            if self.support(self.target, net, self.target_support) != \
                    self.support(self.layout, other, self.layout_support):
                self.unlike.add((net, other))
                continue
            if self.args.prove_support and not self.proved(net, other, invert):
                self.unproved.add((net, other))
                continue
            matches.append(other)
        if not matches:
            return None
        return min(matches, key=lambda other: (other in self.layout.ports, self.buffer_depth(other), other))

    def support(self, netlist, net, cache):
        """Register outputs and input ports in the fan-in of a net, held ports aside."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None or netlist.is_state(driver[0]):
                start = driver or ("", current)
                free = driver is not None or netlist.ports.get(current) == "input" and current not in self.held
                cache[current] = frozenset([start]) if free else frozenset()
                stack.pop()
                continue
            cell, pins = netlist.instances[driver[0]]
            inputs = [n for p, n in pins.items() if netlist.direction(cell, p) == "input"]
            missing = [n for n in inputs if n not in cache]
            if missing:
                stack.extend(missing)
                continue
            cache[current] = frozenset().union(*(cache[n] for n in inputs))
            stack.pop()
        return cache[net]

    def cone_word(self, netlist, net, starts, mask, memo):
        """The word of a net from the words of the start points in its fan-in."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if current.startswith("1'b"):
                memo[current] = mask if current.endswith("1") else 0
            elif driver is None:
                held = self.held.get(current)
                memo[current] = (mask if held else 0) if held is not None else starts.get(("", current), 0)
            elif netlist.is_state(driver[0]):
                memo[current] = starts[driver]
            else:
                cell, pins = netlist.instances[driver[0]]
                inputs = [n for p, n in pins.items() if netlist.direction(cell, p) == "input"]
                missing = [n for n in inputs if n not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                if cell == "assign":
                    memo[current] = memo[pins["A"]]
                else:
                    key = (cell, driver[1])
                    if key not in COMPILED:
                        order = self.cells[cell].inputs()
                        COMPILED[key] = (compile_function(self.cells[cell].functions[driver[1]], order), order)
                    function, order = COMPILED[key]
                    memo[current] = function([memo.get(pins.get(p), 0) for p in order], mask) & mask
            stack.pop()
        return memo[net]

    @staticmethod
    @functools.lru_cache(maxsize=None)
    def columns(count):
        """A mask and one word for each of count variables that together take every value."""
        mask = (1 << (1 << count)) - 1
        words = []
        for index in range(count):
            half = 1 << index
            words.append((((1 << half) - 1) << half) * (mask // ((1 << (2 * half)) - 1)))
        return mask, words

    def proved(self, net, other, invert):
        """Whether a patched net and a layout net agree on every value of their start points, which
        are few enough to try them all."""
        support = sorted(self.support(self.target, net, self.target_support) |
                         self.support(self.layout, other, self.layout_support))
        if len(support) > self.args.prove_support:
            return False
        mask, words = self.columns(len(support))
        starts = dict(zip(support, words))
        target = self.cone_word(self.target, net, starts, mask, {})
        layout = self.cone_word(self.layout, other, starts, mask, {})
        return target == (layout ^ mask if invert else layout)

    # satisfiability

    def encode(self, formula, netlist, side, net):
        """The literal of a net, with clauses for its fan-in down to the start points."""
        memo = formula.nets[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if current.startswith("1'b"):
                memo[current] = formula.true if current.endswith("1") else -formula.true
            elif driver is None:
                held = self.held.get(current)
                memo[current] = formula.start(("", current)) if held is None else \
                    (formula.true if held else -formula.true)
            elif netlist.is_state(driver[0]):
                memo[current] = formula.start(driver)
            else:
                cell, pins = netlist.instances[driver[0]]
                inputs = [n for p, n in pins.items() if netlist.direction(cell, p) == "input"]
                missing = [n for n in inputs if n not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                if cell == "assign":
                    memo[current] = memo[pins["A"]]
                else:
                    literals = {p: memo[pins[p]] if p in pins else -formula.true for p in self.cells[cell].inputs()}
                    memo[current] = formula.expression(self.cells[cell].functions[driver[1]], literals)
            stack.pop()
        return memo[net]

    def satisfiable_differences(self, pairs):
        """The pairs (point, patched net, layout net) that some values of the start points tell apart,
        each found by a solver on one miter of all pairs still open."""
        formula = Formula()
        open_pairs = defaultdict(list)
        found = []
        for pair in pairs:
            _, target, layout = pair
            difference = formula.xor(self.encode(formula, self.target, "target", target),
                                     self.encode(formula, self.layout, "layout", layout))
            if difference == formula.true:
                found.append(pair)
            elif difference != -formula.true:
                open_pairs[difference].append(pair)
        self.solved = sum(len(group) for group in open_pairs.values())
        with tempfile.TemporaryDirectory() as folder:
            while open_pairs:
                cnf = f"{folder}/miter.cnf"
                formula.write(cnf, [list(open_pairs)])
                try:
                    result = subprocess.run(self.args.sat_command.split() + [cnf, os.devnull],
                                            capture_output=True, text=True, timeout=self.args.sat_wall)
                except subprocess.TimeoutExpired:
                    raise SystemExit(f"the solver found no answer for {len(open_pairs)} endpoints "
                                     f"in {self.args.sat_wall} s")
                if result.returncode == 20:
                    break
                if result.returncode != 10:
                    raise SystemExit(f"the solver ended with {result.returncode}: {result.stderr[-400:]}")
                model = {int(word) for line in result.stdout.splitlines() if line.startswith("v ")
                         for word in line.split()[1:]}
                true = [literal for literal in open_pairs if literal in model]
                if not true:
                    raise SystemExit("the solver's model sets no endpoint apart")
                for literal in true:
                    found += open_pairs.pop(literal)
        return found

    def fresh(self, prefix):
        self.count += 1
        return f"{self.args.prefix}{prefix}{self.count}"

    def instantiate(self, cell, origin):
        name = self.fresh("cell_")
        self.added.append((name, cell, origin))
        return name

    def new_net(self):
        name = self.fresh("net_")
        self.new_nets.append(name)
        return name

    def constant(self, value):
        cell = self.args.tie_high if value else self.args.tie_low
        pin = self.cells[cell].outputs()[0]
        name = self.instantiate(cell, f"constant {value}")
        net = self.new_net()
        self.connections.append((name, pin, net))
        return net

    def resolve(self, net, memo, copies):
        """A layout net with the function of a patched netlist's net."""
        if net in memo:
            return memo[net]
        if net.startswith("1'b"):
            return self.constant(int(net[-1]))
        driver = self.target.driver.get(net)
        if driver is None:
            if self.target.ports.get(net) != "input":
                raise SystemExit(f"patched net {net} has no driver")
            # an input port's own buffer is taken before the port's net
            match = None if self.degenerate(self.target_a[net], self.first) else self.candidate(net, False)
            memo[net] = match or net
            return memo[net]
        name, pin = driver
        if name in self.new_registers:
            memo[net] = self.new_registers[name][1][pin]
            return memo[net]
        if name in self.target_state:
            layout_net = self.layout.instances[name][1].get(pin)
            if layout_net is None:
                raise SystemExit(f"{name}/{pin} is unconnected in the layout")
            memo[net] = layout_net
            return layout_net

        cell, pins = self.target.instances[name]
        if cell != "assign" and self.cells[cell].constant:
            return self.constant(int(self.cells[cell].functions[pin].strip()))
        if not self.degenerate(self.target_a[net], self.first):
            match = self.candidate(net, False)
            if match is not None:
                self.reused[net] = (match, "same")
                memo[net] = match
                return match
            match = self.candidate(net, True)
            if match is not None:
                self.reused[net] = (match, "complement")
                inverter = self.instantiate(self.args.inverter, f"complement of {match}")
                output = self.new_net()
                self.connections.append((inverter, "A", match))
                self.connections.append((inverter, "Y", output))
                memo[net] = output
                return output

        # copy the driving gate; its other outputs stay with the copy for later use
        if name not in copies:
            if cell == "assign":
                return self.resolve(pins["A"], memo, copies)
            copy = self.instantiate(cell, name)
            copies[name] = copy
            for input_pin, input_net in pins.items():
                if self.target.direction(cell, input_pin) == "input":
                    self.connections.append((copy, input_pin, self.resolve(input_net, memo, copies)))
            for output_pin, output_net in pins.items():
                if self.target.direction(cell, output_pin) == "output":
                    layout_net = self.new_net()
                    self.connections.append((copy, output_pin, layout_net))
                    memo[output_net] = layout_net
        return memo[net]

    # patches around the old data net

    def cone_nets(self, net, limit):
        """Nets in the fan-in of a patched net, nearest first, down to the start points."""
        found = {net}
        order = [net]
        index = 0
        while index < len(order) and len(order) <= limit:
            current = order[index]
            index += 1
            driver = self.target.driver.get(current)
            if driver is None or self.target.is_state(driver[0]):
                continue
            cell, pins = self.target.instances[driver[0]]
            for pin, other in pins.items():
                if self.target.direction(cell, pin) == "input" and other not in found and not other.startswith("1'b"):
                    found.add(other)
                    order.append(other)
        return order[1:limit + 1]

    def cex_words(self):
        """Words of the counterexamples, one bit each, as start point values for cone_word."""
        starts = defaultdict(int)
        for bit, values in enumerate(self.cex):
            for key, value in values.items():
                if value:
                    starts[key] |= 1 << bit
        return starts, (1 << len(self.cex)) - 1

    def local_words(self, nets, target_net, layout_net):
        """Words of each net on both random vector sets and the counterexamples, in one tuple."""
        starts, mask = self.cex_words()
        target_memo, layout_memo = {}, {}

        def target_word(net):
            return (self.target_a[net], self.target_b[net], self.cone_word(self.target, net, starts, mask, target_memo))

        words = {net: target_word(net) for net in nets}
        return words, target_word(target_net), (self.layout_a[layout_net], self.layout_b[layout_net],
                                                self.cone_word(self.layout, layout_net, starts, mask, layout_memo))

    def masks(self):
        starts, mask = self.cex_words()
        return (self.first.mask, self.second.mask, mask)

    def fits(self, form, target, layout, words, masks):
        """Whether a form of the old net and the given words gives the patched net on every vector."""
        for index, mask in enumerate(masks):
            t, l = target[index], layout[index]
            if form == "and":
                value = l & words[0][index]
            elif form == "or":
                value = l | words[0][index]
            else:
                select = words[0][index]
                value = (select & words[1][index]) | (~select & mask & l)
            if value != t:
                return False
        return True

    def local_check(self, form, target_net, layout_net, literals):
        """None if the form equals the patched net on all values of the start points, else a
        counterexample from the solver."""
        formula = Formula()
        target = self.encode(formula, self.target, "target", target_net)
        layout = self.encode(formula, self.layout, "layout", layout_net)
        inputs = [self.encode(formula, self.target, "target", net) * (-1 if invert else 1) for net, invert in literals]
        if form == "and":
            value = formula.conjunction([layout, inputs[0]])
        elif form == "or":
            value = formula.disjunction([layout, inputs[0]])
        else:
            value = formula.disjunction([formula.conjunction(inputs), formula.conjunction([-inputs[0], layout])])
        difference = formula.xor(target, value)
        if difference == -formula.true:
            return None
        with tempfile.TemporaryDirectory() as folder:
            cnf = f"{folder}/local.cnf"
            formula.write(cnf, [[difference]])
            result = subprocess.run(self.args.sat_command.split() + [cnf, os.devnull],
                                    capture_output=True, text=True, timeout=self.args.sat_wall)
        if result.returncode == 20:
            return None
        if result.returncode != 10:
            raise SystemExit(f"the solver ended with {result.returncode}: {result.stderr[-400:]}")
        model = {int(word) for line in result.stdout.splitlines() if line.startswith("v ")
                 for word in line.split()[1:]}
        return {key: int(variable in model) for key, variable in formula.starts.items()}

    def saved(self, memo, copies):
        return (len(self.added), len(self.new_nets), len(self.connections), dict(self.reused), self.count,
                dict(memo), dict(copies))

    def restore(self, state, memo, copies):
        added, nets, connections, reused, count, old_memo, old_copies = state
        del self.added[added:], self.new_nets[nets:], self.connections[connections:]
        self.reused, self.count = reused, count
        memo.clear()
        memo.update(old_memo)
        copies.clear()
        copies.update(old_copies)

    def literal(self, net, invert, memo, copies):
        """A layout net of a patched net or of its complement, with an inverter only where the layout
        has no complement of its own."""
        if invert:
            if net not in memo and not self.degenerate(self.target_a[net], self.first):
                match = self.candidate(net, True)
                if match is not None:
                    return match
            key = f"~{net}"
            if key not in memo:
                inverter = self.instantiate(self.args.inverter, f"complement of {net}")
                memo[key] = self.new_net()
                self.connections.append((inverter, "A", self.resolve(net, memo, copies)))
                self.connections.append((inverter, "Y", memo[key]))
            return memo[key]
        return self.resolve(net, memo, copies)

    def cost(self, literals, memo, copies):
        state = self.saved(memo, copies)
        try:
            for net, invert in literals:
                self.literal(net, invert, memo, copies)
        except SystemExit:
            self.restore(state, memo, copies)
            return None
        cost = len(self.added) - state[0]
        self.restore(state, memo, copies)
        return cost

    def local_patch(self, point, memo, copies):
        """The patched net of an endpoint as its old layout net gated by one new net (and, or) or
        replaced under one (a select), where the solver proves it. The gating nets come from the
        patched net's own fan-in and are resolved as any other patched net, so that endpoints that
        change alike share them. None where no such form holds."""
        target_net, layout_net = self.net_at(self.target, point), self.net_at(self.layout, point)
        nets = self.cone_nets(target_net, self.args.local_cone)
        for round in range(self.args.local_rounds):
            words, target, layout = self.local_words(nets, target_net, layout_net)
            masks = self.masks()
            flip = {net: tuple(m ^ w for m, w in zip(masks, word)) for net, word in words.items()}
            options = []
            for form in ("and", "or"):
                for net in nets:
                    for invert in (False, True):
                        if self.fits(form, target, layout, [flip[net] if invert else words[net]], masks):
                            options.append((form, [(net, invert)]))
            if not options:
                selects = [(net, invert) for net in nets for invert in (False, True)]
                for select, invert in selects:
                    select_words = flip[select] if invert else words[select]
                    for net in nets:
                        for value_invert in (False, True):
                            value_words = flip[net] if value_invert else words[net]
                            if self.fits("select", target, layout, [select_words, value_words], masks):
                                options.append(("select", [(select, invert), (net, value_invert)]))
                    if len(options) >= 4 * self.args.local_tries:
                        break
            priced = []
            for form, literals in options:
                cost = self.cost(literals, memo, copies)
                if cost is not None:
                    priced.append((cost, form != "and", len(priced), form, literals))
            priced.sort()
            if not priced:
                return None
            for _, _, _, form, literals in priced[:self.args.local_tries]:
                example = self.local_check(form, target_net, layout_net, literals)
                if example is None:
                    return self.local_gate(point, form, layout_net, literals, memo, copies)
                self.cex.append(example)
                break
        return None

    def local_gate(self, point, form, layout_net, literals, memo, copies):
        inputs = [self.literal(net, invert, memo, copies) for net, invert in literals]
        output = self.new_net()
        if form == "select":
            select = self.literal(literals[0][0], not literals[0][1], memo, copies)
            cell = self.instantiate(self.args.select_cell, f"select at {point[0]}/{point[1]}")
            pins = {"A1": inputs[0], "A2": inputs[1], "B1": select, "B2": layout_net}
        else:
            master = self.args.and_cell if form == "and" else self.args.or_cell
            cell = self.instantiate(master, f"{form} at {point[0]}/{point[1]}")
            pins = {"A": layout_net, "B": inputs[0]}
        for pin, net in pins.items():
            self.connections.append((cell, pin, net))
        self.connections.append((cell, "Y", output))
        self.local.append((point, form, [layout_net] + inputs))
        return output

    # scan chains

    def gate_kind(self, cell):
        """buffer or inverter for a gate of one input and one output, else None."""
        if cell == "assign":
            return "buffer"
        library = self.cells[cell]
        inputs, outputs = library.inputs(), library.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in library.functions:
            return None
        function = re.sub(r"[\s()]", "", library.functions[outputs[0]])
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
        return None

    def scan_source(self, netlist, net):
        """The register output or input port behind a net, through buffers and inverters, and the
        inversions on the way, the register's own QN included."""
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if netlist.ports.get(net) == "input":
                return ("", net), inversions
            driver = netlist.driver.get(net)
            if driver is None:
                return None, inversions
            name, pin = driver
            cell, pins = netlist.instances[name]
            if netlist.is_state(name):
                return (name, pin), inversions + (pin == "QN")
            kind = self.gate_kind(cell)
            if kind is None:
                return None, inversions
            inversions += kind == "inverter"
            net = next(n for p, n in pins.items() if netlist.direction(cell, p) == "input")
        return None, inversions

    def scan_links(self, netlist):
        """Each register output or scan input port: the scan input or scan output port it feeds."""
        links = {}
        sinks = [((name, "SI"), pins["SI"]) for name in netlist.order
                 for cell, pins in [netlist.instances[name]] if "SI" in pins and netlist.is_state(name)]
        sinks += [(("", port), port) for port, direction in sorted(netlist.ports.items())
                  if direction == "output" and port.startswith("scan_out")]
        for sink, net in sinks:
            source, inversions = self.scan_source(netlist, net)
            if source is None:
                continue
            if source in links:
                raise SystemExit(f"{source[0] or source[1]} feeds two scan inputs")
            links[source] = (sink, inversions)
        return links

    def scan_chains(self, netlist):
        """Chains from each scan input port: ports, registers and inversions, on a netlist."""
        links = self.scan_links(netlist)
        chains = []
        for port, direction in sorted(netlist.ports.items()):
            if direction != "input" or not port.startswith("scan_in"):
                continue
            node = ("", port)
            members, inversions, end = [], 0, None
            while node in links:
                (name, pin), count = links[node]
                inversions += count
                if name == "":
                    end = pin
                    break
                members.append(name)
                cell, pins = netlist.instances[name]
                node = next(((name, p) for p in pins if (name, p) in links), None)
                if node is None:
                    break
            chains.append({"in": port, "out": end, "members": members, "inversions": inversions})
        return chains

    # registers only in the patched netlist

    def nearest_peer(self, name, needs_chain):
        """The shared register on the same patched clock net whose name is nearest in the hierarchy."""
        cell, pins = self.target.instances[name]
        clocks = {pins[pin] for pin in self.cells[cell].clocks if pin in pins}
        path = name.split(".")[:-1]
        best = None
        for other in self.layout_state & self.target_state:
            other_cell, other_pins = self.target.instances[other]
            if not clocks & {other_pins.get(pin) for pin in self.cells[other_cell].clocks}:
                continue
            layout_cell, layout_pins = self.layout.instances[other]
            if needs_chain and not ("SE" in layout_pins and (other, "QN") in self.start_links and
                                    self.start_links[(other, "QN")][0][0] != ""):
                continue
            other_path = other.split(".")[:-1]
            levels = next((i for i, (a, b) in enumerate(zip(path, other_path)) if a != b),
                          min(len(path), len(other_path)))
            letters = next((i for i, (a, b) in enumerate(zip(name, other)) if a != b), min(len(name), len(other)))
            key = (-levels, -letters, other)
            if best is None or key < best[0]:
                best = (key, other)
        if best is None:
            raise SystemExit(f"no register shares the clock of {name}")
        return best[1]

    def layout_clock_pin(self, name):
        cell, pins = self.layout.instances[name]
        return next(pin for pin in sorted(self.cells[cell].clocks) if pin in pins)

    def add_registers(self):
        """Shells of the new registers: cell, clock, scan enable and output nets. Their data comes
        later, once every output net exists."""
        new = sorted(self.target_state - self.layout_state)
        if not new:
            return
        self.scan_outputs = {}
        self.start_links = self.scan_links(self.layout)
        self.start_chains = self.scan_chains(self.layout)
        groups = defaultdict(list)
        for name in new:
            cell, pins = self.target.instances[name]
            twin = SCAN_TWIN.match(cell)
            base = re.sub(r"(\$.*|_reg.*|\[.*)$", "", name.split(".")[-1])
            scan = twin is not None and base != self.args.sync_first_stage
            peer = self.nearest_peer(name, scan)
            layout_cell = f"SDF{twin[1]}x{twin[3]}_ASAP7_75t_{twin[4]}" if scan else cell
            if layout_cell not in self.cells:
                raise SystemExit(f"no liberty cell {layout_cell} for the new register {name}")
            self.added.append((name, layout_cell, "register only in the patched netlist"))
            peer_pins = self.layout.instances[peer][1]
            clock_pin = next(pin for pin in sorted(self.cells[cell].clocks) if pin in pins)
            self.connections.append((name, clock_pin, peer_pins[self.layout_clock_pin(peer)]))
            outputs = {}
            if scan:
                self.connections.append((name, "SE", peer_pins["SE"]))
                output = self.new_net()
                self.connections.append((name, "QN", output))
                self.scan_outputs[name] = output
                if twin[2] == "N":
                    outputs["QN"] = output
                else:
                    # scan flops have QN alone, so a flop with Q gets an inverter after it
                    inverter = self.instantiate(f"INVx2_ASAP7_75t_{twin[4]}", f"Q of {name}")
                    outputs["Q"] = self.new_net()
                    self.connections.append((inverter, "A", output))
                    self.connections.append((inverter, "Y", outputs["Q"]))
                    self.inverted_start[(name, "QN")] = "Q"
                groups[peer].append(name)
            else:
                for pin in self.cells[cell].outputs():
                    if pin in pins:
                        outputs[pin] = self.new_net()
                        self.connections.append((name, pin, outputs[pin]))
            self.new_registers[name] = (layout_cell, outputs, peer)
        self.chain_groups = groups

    def connect_registers(self, memo, copies):
        for name, (layout_cell, outputs, peer) in sorted(self.new_registers.items()):
            cell, pins = self.target.instances[name]
            for pin, net in sorted(pins.items()):
                if pin.split("[")[0] in self.cells[cell].clocks or self.target.direction(cell, pin) != "input":
                    continue
                self.connections.append((name, pin, self.resolve(net, memo, copies)))
                self.new_points.append((name, pin))

    def stitch_registers(self):
        """Each group goes into its peer's chain right after the peer. The registers invert, so a chain
        that takes an odd count of them gets one inverter after its last group and keeps its polarity."""
        by_chain = defaultdict(list)
        for peer, names in sorted(self.chain_groups.items()):
            chain = next(chain for chain in self.start_chains if peer in chain["members"])
            by_chain[chain["in"]].append((peer, names, chain))
        for port, groups in sorted(by_chain.items()):
            odd = sum(len(names) for _, names, _ in groups) % 2
            for index, (peer, names, chain) in enumerate(groups):
                (following, pin), _ = self.start_links[(peer, "QN")]
                old = self.layout.instances[following][1][pin]
                net = old
                for name in names:
                    self.connections.append((name, "SI", net))
                    net = self.scan_outputs[name]
                inverter = None
                if odd and index == len(groups) - 1:
                    inverter = self.instantiate(self.args.inverter, f"scan chain polarity after {names[-1]}")
                    output = self.new_net()
                    self.connections.append((inverter, "A", net))
                    self.connections.append((inverter, "Y", output))
                    net = output
                self.chain_rewired.append(((following, pin), old, net))
                self.insertions.append((peer, names, inverter, following, chain))

    def build(self):
        self.prepare()
        points = self.endpoints()
        changed = []
        for point in points:
            layout_net, target_net = self.net_at(self.layout, point), self.net_at(self.target, point)
            if layout_net is None or target_net is None:
                if layout_net != target_net:
                    raise SystemExit(f"{point} is connected in one netlist only")
                continue
            if self.layout_a[layout_net] != self.target_a[target_net] or \
                    self.layout_b[layout_net] != self.target_b[target_net]:
                changed.append(point)
            elif self.args.prove_support:
                # Random vectors miss a change on a single value of a decoded address, so an endpoint
                # that looks unchanged is compared on every value of its start points, by trying them
                # all where they are few and by the solver where they are not.
                support = self.support(self.target, target_net, self.target_support) | \
                    self.support(self.layout, layout_net, self.layout_support)
                if len(support) > self.args.prove_support:
                    self.wide.append((point, target_net, layout_net))
                elif not self.proved(target_net, layout_net, False):
                    self.hidden.append(point)
        if self.wide and self.args.sat_command:
            self.hidden += [point for point, _, _ in self.satisfiable_differences(self.wide)]
        changed += sorted(self.hidden, key=points.index)
        self.points = points

        # layout-only registers keep their place and scan chain, with their data tied off
        self.rewired = []
        memo, copies = {}, {}
        for name in sorted(self.layout_state - self.target_state):
            cell, pins = self.layout.instances[name]
            if self.cells[cell].sequential and "D" in pins:
                value = 1 if re.search(r"\$_\w*1_$", name) else 0
                self.rewired.append(((name, "D"), pins["D"], self.constant(value)))
        self.add_registers()
        for point in changed:
            new = None
            if self.args.local_patches and point[0] is not None:
                new = self.local_patch(point, memo, copies)
            if new is None:
                new = self.resolve(self.net_at(self.target, point), memo, copies)
            self.rewired.append((point, self.net_at(self.layout, point), new))
        if self.new_registers:
            self.connect_registers(memo, copies)
            self.stitch_registers()
        self.changed = changed
        self.sweep()

    def edited(self):
        """The layout netlist after the edits, for the last simulation."""
        netlist = Netlist(self.cells)
        netlist.top = self.layout.top
        netlist.ports = dict(self.layout.ports)
        netlist.ranges = self.layout.ranges
        netlist.instances = {name: (cell, dict(pins)) for name, (cell, pins) in self.layout.instances.items()}
        netlist.order = list(self.layout.order)
        for name, cell, _ in self.added:
            netlist.instances[name] = (cell, {})
            netlist.order.append(name)
        for name, pin, net in self.connections:
            netlist.instances[name][1][pin] = net
        for (name, pin), _, new in self.rewired + self.chain_rewired:
            if name is None:
                raise SystemExit(f"output port {pin} would need a new driver")
            netlist.instances[name][1][pin] = new
        for name in self.removed:
            del netlist.instances[name]
        netlist.order = [name for name in netlist.order if name in netlist.instances]
        return netlist.index()

    def sweep(self):
        """Layout gates left without loads, never registers, memories, ties or the clock tree."""
        self.removed = []
        netlist = self.edited()
        clock = self.layout.clock_nets()
        self.removed = []
        removed = set()
        loads = defaultdict(set)
        for name in netlist.order:
            cell, pins = netlist.instances[name]
            for pin, net in pins.items():
                if netlist.direction(cell, pin) == "input":
                    loads[net].add(name)
        queue = [netlist.driver[old][0] for _, old, _ in self.rewired if old in netlist.driver]
        while queue:
            name = queue.pop()
            if name in removed or name not in self.layout.instances:
                continue
            cell, pins = netlist.instances[name]
            if cell == "assign" or netlist.is_state(name) or self.cells[cell].constant:
                continue
            outputs = [net for pin, net in pins.items() if netlist.direction(cell, pin) == "output"]
            if any(net in clock or loads[net] or netlist.ports.get(net) == "output" for net in outputs):
                continue
            removed.add(name)
            self.removed.append(name)
            for pin, net in pins.items():
                if netlist.direction(cell, pin) == "input":
                    loads[net].discard(name)
                    driver = netlist.driver.get(net)
                    if driver and not loads[net]:
                        queue.append(driver[0])

    def check(self):
        """Every endpoint of the edited layout against the patched netlist, on fresh vectors."""
        edited = self.edited()
        third = Vectors(self.args.seed + 2, self.args.blocks)
        held = {port: third.mask if value else 0 for port, value in self.held.items()}
        layout_only = self.layout_state - self.target_state

        def layout_start(name, pin):
            if name in layout_only:
                return third.word(f"layout-only:{name}/{pin}")
            if (name, pin) in self.inverted_start:
                return third.mask ^ third.word(f"state:{name}/{self.inverted_start[(name, pin)]}")
            return third.word(f"state:{name}/{pin}")

        layout = simulate(edited, third, layout_start, held)
        target = simulate(self.target, third, lambda name, pin: third.word(f"state:{name}/{pin}"), held)
        wrong = [point for point in self.points + self.new_points
                 if layout.get(self.net_at(edited, point)) != target.get(self.net_at(self.target, point))]
        return wrong

    def check_chains(self):
        """Every chain that took new registers, traced in the edited layout: it must hold them in
        order after their peer, end at its own scan output and keep an even count of inversions."""
        self.end_chains = []
        faults = []
        if not self.insertions:
            return faults
        traced = {chain["in"]: chain for chain in self.scan_chains(self.edited())}
        for peer, names, inverter, following, start in self.insertions:
            chain = traced[start["in"]]
            self.end_chains.append(chain)
            members = chain["members"]
            at = members.index(peer) if peer in members else -1
            if members[at + 1:at + 2 + len(names)] != names + [following]:
                faults.append(f"{start['in']}: the new registers do not follow {peer}")
            if chain["out"] != start["out"]:
                faults.append(f"{start['in']}: ends at {chain['out']}, not {start['out']}")
            if len(members) != len(start["members"]) + sum(len(n) for p, n, *_ in self.insertions
                                                            if p in start["members"]):
                faults.append(f"{start['in']}: {len(members)} registers after the edit")
            if chain["inversions"] % 2 != start["inversions"] % 2:
                faults.append(f"{start['in']}: the polarity from input to output changed")
        return faults

    # output

    def edit_nets(self):
        """Nets that the removed cells leave without pins, and every other net that the edits touch."""
        removed_nets = set()
        edited = self.edited()
        for name in self.removed:
            cell, pins = self.layout.instances[name]
            for pin, net in pins.items():
                if not edited.loads.get(net) and net not in edited.driver and net not in self.layout.ports:
                    removed_nets.add(net)
        touched = set()
        for name, pin, net in self.connections:
            touched.add(net)
        for _, old, new in self.rewired + self.chain_rewired:
            touched.update((old, new))
        for name in self.removed:
            touched.update(self.layout.instances[name][1].values())
        touched -= removed_nets
        return removed_nets, touched

    def write_json(self, path):
        removed_nets, touched = self.edit_nets()
        patch = {
            "added": [{"name": name, "cell": cell, "origin": origin} for name, cell, origin in self.added],
            "new_nets": self.new_nets,
            "connections": [[name, pin, net] for name, pin, net in self.connections],
            "rewired": [[name, pin, old, new] for (name, pin), old, new in self.rewired + self.chain_rewired],
            "removed": [{"name": name, "cell": self.layout.instances[name][0]} for name in self.removed],
            "removed_nets": sorted(removed_nets),
            "touched_nets": sorted(touched),
            "local": [{"endpoint": f"{name}/{pin}", "form": form, "nets": nets}
                      for (name, pin), form, nets in self.local],
        }
        with open(path, "w") as handle:
            json.dump(patch, handle, indent=1)
            handle.write("\n")

    def write_tcl(self, path):
        removed_nets, touched = self.edit_nets()

        lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", "", "# new cells"]
        for name, cell, _ in self.added:
            lines.append(f"odb::dbInst_create $block [$db findMaster {cell}] {tcl_name(name)}")
        lines += ["", "# new nets"]
        for net in self.new_nets:
            lines.append(f"odb::dbNet_create $block {net}")
        lines += ["", "# new cells' pins"]
        for name, pin, net in self.connections:
            lines.append(f"[[$block findInst {tcl_name(name)}] findITerm {pin}] connect [$block findNet {{{net}}}]")
        lines += ["", "# changed endpoints"]
        for (name, pin), old, new in self.rewired:
            lines.append(f"[[$block findInst {{{name}}}] findITerm {{{pin}}}] disconnect")
            lines.append(f"[[$block findInst {{{name}}}] findITerm {{{pin}}}] connect [$block findNet {{{new}}}]")
        if self.chain_rewired:
            lines += ["", "# scan chains through the new registers"]
            for (name, pin), old, new in self.chain_rewired:
                lines.append(f"[[$block findInst {{{name}}}] findITerm {{{pin}}}] disconnect")
                lines.append(f"[[$block findInst {{{name}}}] findITerm {{{pin}}}] connect [$block findNet {{{new}}}]")
        lines += ["", "# cells left without loads"]
        for name in self.removed:
            lines.append(f"odb::dbInst_destroy [$block findInst {{{name}}}]")
        for net in sorted(removed_nets):
            lines.append(f"odb::dbNet_destroy [$block findNet {{{net}}}]")
        lines += ["", "set eco_added_cells {" + " ".join(tcl_name(name) for name, _, _ in self.added) + "}",
                  "set eco_removed_cells {" + " ".join(f"{{{name}}}" for name in self.removed) + "}",
                  "set eco_touched_nets {" + " ".join(f"{{{net}}}" for net in sorted(touched)) + "}", ""]
        open(path, "w").write("\n".join(lines))

    def write_report(self, path, wrong, faults):
        total = sum(1 for name in self.layout.order if self.layout.instances[name][0] != "assign")
        lines = [f"layout cells {total}", f"endpoints compared {len(self.points)}",
                 f"endpoints changed {len(self.changed)}"]
        if self.args.prove_support:
            lines += [f"endpoints changed that random vectors missed {len(self.hidden)}",
                      f"endpoints of like structure {len(self.wide) - self.solved if self.args.sat_command else 0}",
                      f"endpoints compared by the solver {self.solved}",
                      f"endpoints unchanged on random vectors only {0 if self.args.sat_command else len(self.wide)}"]
        lines += [f"cells added {len(self.added)}", f"cells removed {len(self.removed)}",
                  f"nets reused {len(self.reused)}",
                  f"matches rejected by the second vectors {len(self.rejected)}"]
        if self.unlike:
            lines.append(f"matches rejected for other start points in their fan-in {len(self.unlike)}")
        if self.args.prove_support:
            lines.append(f"matches rejected by the exhaustive comparison {len(self.unproved)}")
        if self.args.local_patches:
            lines.append(f"endpoints patched around their old net {len(self.local)}")
            lines.append(f"counterexamples from the solver {len(self.cex)}")
        lines.append(f"endpoints wrong after the edit {len(wrong)}")
        if self.new_registers:
            lines += [f"registers added {len(self.new_registers)}",
                      f"register inputs compared {len(self.new_points)}",
                      f"scan chain insertions {len(self.insertions)}", f"scan chain faults {len(faults)}"]
        heading = len(lines)
        lines += ["", "changed endpoints"]
        for (name, pin), old, new in self.rewired:
            where = pin if name is None else f"{name}/{pin}"
            lines.append(f"  {where}  {old} -> {new}")
        if self.new_registers:
            lines += ["", "added registers (cell, clock net, scan enable net, nearest register)"]
            connected = {(name, pin): net for name, pin, net in self.connections}
            for name, (cell, outputs, peer) in sorted(self.new_registers.items()):
                clock = connected[(name, next(p for p in sorted(self.cells[cell].clocks) if (name, p) in connected))]
                lines.append(f"  {name}  {cell}  {clock}  {connected.get((name, 'SE'), '-')}  {peer}")
            lines += ["", "scan chain insertions"]
            for (peer, names, inverter, following, start), chain in zip(self.insertions, self.end_chains):
                lines.append(f"  {start['in']} to {start['out']}: after {peer}, before {following}, "
                             f"{len(start['members'])} -> {len(chain['members'])} registers, "
                             f"{start['inversions']} -> {chain['inversions']} inversions")
                for name in names:
                    lines.append(f"    {name}")
                if inverter:
                    lines.append(f"    {inverter} (inverter, keeps the chain's polarity)")
            for (name, pin), old, new in self.chain_rewired:
                lines.append(f"  {name}/{pin}  {old} -> {new}")
            if faults:
                lines += ["", "scan chain faults"] + [f"  {fault}" for fault in faults]
        if self.local:
            lines += ["", "endpoints patched around their old net (form, old net, new nets)"]
            for (name, pin), form, nets in self.local:
                lines.append(f"  {name}/{pin}  {form}  {' '.join(nets)}")
        lines += ["", "added cells"]
        for name, cell, origin in self.added:
            lines.append(f"  {name}  {cell}  from {origin}")
        lines += ["", "removed cells"]
        for name in self.removed:
            lines.append(f"  {name}  {self.layout.instances[name][0]}")
        lines += ["", "reused nets (patched -> layout)"]
        for net, (match, polarity) in sorted(self.reused.items()):
            lines.append(f"  {net} -> {match} ({polarity})")
        if wrong:
            lines += ["", "wrong endpoints"] + [f"  {point}" for point in wrong]
        open(path, "w").write("\n".join(lines) + "\n")
        print("\n".join(lines[:heading + 1]))

    def write_chains(self, source, target):
        """The start's chain order file with the new registers after their peers."""
        lines = open(source).read().splitlines()
        for peer, names, _, following, start in self.insertions:
            header = next((i for i, line in enumerate(lines)
                           if line.startswith("chain ") and f" in {start['in']} " in f"{line} "), None)
            if header is None:
                raise SystemExit(f"{source} has no chain from {start['in']}")
            end = next((i for i in range(header + 1, len(lines)) if lines[i].startswith("chain ")), len(lines))
            members = [line.strip().replace("\\", "") for line in lines[header + 1:end]]
            if peer not in members or members[members.index(peer) + 1:members.index(peer) + 2] != [following]:
                raise SystemExit(f"{source}: {peer} is not followed by {following} as in the layout")
            at = header + 1 + members.index(peer) + 1
            lines[at:at] = [f"  {odb_name(name)}" for name in names]
            length = re.search(r" length (\d+) ", lines[header])
            lines[header] = lines[header].replace(length[0], f" length {int(length[1]) + len(names)} ", 1)
        open(target, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist written from the start database")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE",
                        help="input ports held constant, such as the scan enable")
    parser.add_argument("--ignore-port", nargs="*", default=[], metavar="PATTERN",
                        help="output ports left uncompared, such as the scan chains' ends")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--blocks", type=int, default=16, help="blocks of 256 vectors")
    parser.add_argument("--min-toggles", type=int, default=32,
                        help="fewest vectors on the minority value for a net to be matched")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sat-command", help="a solver of DIMACS files that exits 10 or 20, run as "
                        "COMMAND FILE.cnf PROOF; endpoints with more start points than --prove-support take it")
    parser.add_argument("--sat-wall", type=int, default=900, help="seconds for each call of the solver")
    parser.add_argument("--prove-support", type=int, default=0, metavar="N",
                        help="reuse a layout net only if it has at most N start points in its fan-in and "
                             "agrees with the patched net on all their values")
    parser.add_argument("--sync-first-stage", default="meta",
                        help="register name of a synchronizer's first stage, which stays off the chains")
    parser.add_argument("--chains", help="chain order file of the start, for new registers")
    parser.add_argument("--chains-out", help="the same with the new registers in their chains")
    parser.add_argument("--leave-cells", nargs="*", default=[], metavar="PATTERN",
                        help="layout instances left out of the comparison and the patch, such as spare cells")
    parser.add_argument("--local-patches", action="store_true",
                        help="patch a changed register input around its old net (and, or, select) where the "
                             "solver proves it, before copying its cone; needs --sat-command")
    parser.add_argument("--local-cone", type=int, default=400, help="patched nets searched for a local form")
    parser.add_argument("--local-rounds", type=int, default=24, help="solver calls for each endpoint")
    parser.add_argument("--local-tries", type=int, default=8, help="forms priced for each solver call")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--select-cell", default="AO22x1_ASAP7_75t_R",
                        help="cell of A1 A2 + B1 B2 for a select")
    parser.add_argument("--json", help="the edits as JSON, for tools that map them further")
    args = parser.parse_args()
    if args.local_patches and not args.sat_command:
        raise SystemExit("--local-patches needs --sat-command")

    patch = Patch(args)
    patch.build()
    wrong = patch.check()
    faults = patch.check_chains()
    patch.write_tcl(args.tcl)
    patch.write_report(args.report, wrong, faults)
    if args.json:
        patch.write_json(args.json)
    if args.chains_out:
        if not args.chains:
            raise SystemExit("--chains-out needs the start's order file in --chains")
        patch.write_chains(args.chains, args.chains_out)
    if wrong or faults:
        print(f"{len(wrong)} endpoints still differ after the edit, {len(faults)} scan chain faults",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
