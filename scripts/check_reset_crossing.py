#!/usr/bin/env python3
# reset domain crossing check of a gate-level netlist
import argparse
import fnmatch
import gzip
import re
import sys
import time
from collections import deque

NAME = r"[A-Za-z_][\w\[\]]*"


# liberty functions

def parse_function(text):
    tokens = re.findall(NAME + r"|[01]|[!'()*&+|^]", text)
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
            return ("not", primary())
        if token == "(":
            node = either()
            take()
        elif token in ("0", "1"):
            node = ("constant", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return either() if tokens else None


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def names_in(text):
    return set(re.findall(NAME, text or ""))


# liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flags = {}
        self.buses = {}
        self.state = {}
        self.state_kind = None
        self.gating = False
        self.statetable = False
        self.arcs = {}
        self.kind = None
        self.clocks = set()
        self.data = set()
        self.asynchronous = set()
        self.next_state = None
        self.polarity = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def classify(self):
        inputs, outputs = self.inputs(), self.outputs()
        if self.state_kind == "ff":
            self.kind = "flop"
            self.clocks = names_in(self.state.get("clocked_on"))
            self.data = names_in(self.state.get("next_state"))
            self.next_state = parse_function(self.state.get("next_state", ""))
        elif self.state_kind == "latch":
            self.kind = "latch"
            self.clocks = names_in(self.state.get("enable"))
            self.data = names_in(self.state.get("data_in"))
        elif self.gating:
            self.kind = "gate"
            self.clocks = {pin for pin in inputs if "clock_gate_clock_pin" in self.flags.get(pin, ())}
            self.data = set(inputs) - self.clocks
        elif outputs and all(pin in self.functions for pin in outputs) and not self.statetable:
            self.kind = "logic"
            if len(inputs) == 1 and len(outputs) == 1:
                node = parse_function(self.functions[outputs[0]])
                if node == ("pin", inputs[0]):
                    self.polarity = 0
                elif node == ("not", ("pin", inputs[0])):
                    self.polarity = 1
        elif any("clock" in self.flags.get(pin, ()) for pin in inputs):
            self.kind = "macro"
            self.clocks = {pin for pin in inputs if "clock" in self.flags.get(pin, ())}
            self.data = set(inputs) - self.clocks
        else:
            self.kind = "unknown"
        if self.kind in ("flop", "latch"):
            self.asynchronous = names_in(self.state.get("clear")) | names_in(self.state.get("preset"))
            self.data -= self.asynchronous

    def passes(self, pin):
        if self.kind == "logic":
            return self.outputs()
        if self.kind in ("flop", "latch") and pin in self.asynchronous:
            return self.outputs()
        # an open latch passes its data on at once
        if self.kind == "latch" and pin in self.data:
            return self.outputs()
        if self.kind == "macro":
            return [output for output, related in self.arcs.items() if pin in related]
        return []


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    header = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
    types = {}
    added = []
    stack = []
    cell = None
    arc = None
    for line in text.split("\n"):
        opens, closes = line.count("{"), line.count("}")
        if opens:
            match = header.match(line)
            kind, argument = (match.group(1), match.group(2).strip().strip('"')) if match else (None, None)
            stack.append((kind, argument))
            stack.extend([(None, None)] * (opens - 1))
            if kind == "cell":
                cell = Cell(argument)
                cells[argument] = cell
                added.append(cell)
            elif cell and kind in ("ff", "latch"):
                cell.state_kind = kind
            elif cell and kind == "statetable":
                cell.statetable = True
            elif kind == "timing":
                arc = {}
        elif ":" in line and stack:
            match = attribute.match(line)
            kind, argument = stack[-1]
            if not match:
                pass
            elif kind == "type":
                types.setdefault(argument, {})[match.group(1)] = match.group(2).strip()
            elif cell:
                name, value = match.group(1), match.group(2).strip()
                if kind == "cell" and name == "clock_gating_integrated_cell":
                    cell.gating = True
                elif kind in ("pin", "bus") and name == "direction":
                    cell.directions[argument] = value
                elif kind in ("pin", "bus") and name == "function":
                    cell.functions[argument] = value
                elif kind == "bus" and name == "bus_type":
                    cell.buses[argument] = value
                elif kind in ("pin", "bus") and value == "true":
                    cell.flags.setdefault(argument, set()).add(name)
                elif kind in ("ff", "latch"):
                    cell.state[name] = value
                elif kind == "timing" and arc is not None:
                    arc[name] = value
        for _ in range(closes):
            if not stack:
                break
            kind, argument = stack.pop()
            if kind == "timing" and cell and arc is not None and stack:
                owner = stack[-1][1]
                timing_type = arc.get("timing_type", "combinational")
                if cell.directions.get(owner) == "output" and not timing_type.endswith("edge"):
                    cell.arcs.setdefault(owner, set()).update(names_in(arc.get("related_pin")))
                arc = None
            elif kind == "cell":
                cell = None

    # bus pins as bits
    for cell in added:
        for bus, bus_type in cell.buses.items():
            width = types.get(bus_type, {})
            bits = bit_names(bus, (int(width.get("bit_from", 0)), int(width.get("bit_to", 0))))
            cell.buses[bus] = bits
            for bit in bits:
                cell.directions[bit] = cell.directions.get(bus)
                if bus in cell.flags:
                    cell.flags[bit] = cell.flags[bus]
            cell.directions.pop(bus, None)
        for output in list(cell.arcs):
            related = set()
            for pin in cell.arcs[output]:
                related.update(cell.buses.get(pin, [pin]))
            for bit in cell.buses.get(output, [output]):
                cell.arcs[bit] = related


# verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;:.=#]")
PLAIN = re.compile(r"[A-Za-z_][\w$]*")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def bit_names(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base == "d":
        value = bin(int(digits))[2:]
    elif base == "b":
        value = digits
    else:
        width = 3 if base == "o" else 4
        value = "".join(digit * width if digit in "xXzZ?" else bin(int(digit, 16))[2:].zfill(width)
                        for digit in digits)
    width = int(size) if size else max(len(value), 1)
    value = value.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in value]


def read_verilog(path, modules):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for token in TOKEN.findall(text):
        if token.startswith("\\") and PLAIN.fullmatch(token[1:]):
            token = token[1:]
        tokens.append(token)
    position = 0
    module = None

    def expect(symbol):
        nonlocal position
        if tokens[position] != symbol:
            raise SyntaxError(f"{path}: expected {symbol} near {' '.join(tokens[position - 5:position + 5])}")
        position += 1

    def number():
        nonlocal position
        position += 1
        return int(tokens[position - 1])

    def select():
        nonlocal position
        expect("[")
        high = low = number()
        if tokens[position] == ":":
            position += 1
            low = number()
        expect("]")
        return high, low

    def expression():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                count = number()
                position += 1
                inner = expression()
                while tokens[position] == ",":
                    position += 1
                    inner += expression()
                expect("}")
                expect("}")
                return inner * count
            bits = expression()
            while tokens[position] == ",":
                position += 1
                bits += expression()
            expect("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        if tokens[position] == "[":
            return bit_names(token, select())
        return bit_names(token, module.ranges.get(token))

    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "module":
            module = Module(tokens[position])
            modules[module.name] = module
            position += 1
            if tokens[position] == "(":
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        module.ports.append(tokens[position])
                    position += 1
                position += 1
            expect(";")
        elif token == "endmodule":
            module = None
        elif token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            while tokens[position] in ("wire", "reg", "signed"):
                position += 1
            bounds = select() if tokens[position] == "[" else None
            while True:
                name = tokens[position]
                position += 1
                if bounds:
                    module.ranges[name] = bounds
                if token in ("input", "output", "inout"):
                    module.directions[name] = token
                if tokens[position] != ",":
                    break
                position += 1
            expect(";")
        elif token == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            module.assigns.append((left, right))
        elif module is not None and token != ";":
            cell_name = token
            if tokens[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    if depth == 0:
                        position += 1
                        break
            name = tokens[position]
            position += 1
            expect("(")
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise SyntaxError(f"{path}: instance {name} connects by position, which is not read")
                pin = tokens[position + 1]
                position += 2
                expect("(")
                connections[pin] = expression() if tokens[position] != ")" else []
                expect(")")
            position += 1
            expect(";")
            module.instances.append((cell_name, name, connections))


# flat design

class Design:
    def __init__(self):
        self.parent = {}
        self.instances = []
        self.inputs = []
        self.outputs = []
        self.ports = set()
        self.problems = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second.startswith("1'b") or second in self.ports:
            first, second = second, first
        self.parent[second] = first


def flatten(modules, top, cells, blackboxes):
    design = Design()
    module = modules[top]
    for port in module.ports:
        bits = bit_names(port, module.ranges.get(port))
        design.ports.update(bits)
        if module.directions.get(port) == "input":
            design.inputs.extend(bits)
        elif module.directions.get(port) == "output":
            design.outputs.extend(bits)

    def place(module, prefix, binding):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return binding.get(bit, prefix + bit)

        for left, right in module.assigns:
            for first, second in zip(left[::-1], right[::-1]):
                design.join(net(first), net(second))
        for cell_name, name, connections in module.instances:
            if cell_name in modules and cell_name not in cells and cell_name not in blackboxes:
                child = modules[cell_name]
                inner = {}
                for pin, bits in connections.items():
                    for local, outer in zip(bit_names(pin, child.ranges.get(pin))[::-1], bits[::-1]):
                        inner[local] = net(outer)
                place(child, f"{prefix}{name}/", inner)
                continue
            pins = {}
            cell = cells.get(cell_name)
            for pin, bits in connections.items():
                if cell and pin in cell.buses:
                    names = cell.buses[pin]
                    if len(names) != len(bits):
                        design.problems.append(f"{prefix}{name}: {len(bits)} bits on bus {pin} of {len(names)}")
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = bit_names(pin, (len(bits) - 1, 0))
                for bit_name, bit in zip(names, bits):
                    pins[bit_name] = net(bit)
            design.instances.append(((prefix + name).replace("\\", ""), cell_name, pins))

    place(module, "", {})
    return design


# connectivity

class Graph:
    def __init__(self, design, cells, blackboxes):
        self.design = design
        self.cells = cells
        self.blackboxes = blackboxes
        self.names = []
        self.types = []
        self.pins = []
        self.drivers = {}
        self.loads = {}
        self.problems = list(design.problems)
        find = design.find
        for port in design.inputs:
            self.drive(find(port), ("port", port))
        for port in design.outputs:
            self.loads.setdefault(find(port), []).append((None, port))
        for name, cell_name, pins in design.instances:
            index = len(self.names)
            self.names.append(name)
            self.types.append(cell_name)
            resolved = {pin: find(net) for pin, net in pins.items()}
            self.pins.append(resolved)
            cell = cells.get(cell_name)
            if cell is None and cell_name not in blackboxes:
                if any(not net.startswith("1'b") for net in resolved.values()):
                    self.problems.append(f"{name}: cell {cell_name} is in no liberty file and no black box")
                continue
            for pin, net in resolved.items():
                direction = cell.directions.get(pin) if cell else "partition"
                if direction is None:
                    self.problems.append(f"{name}: cell {cell_name} has no pin {pin}")
                elif direction == "output":
                    self.drive(net, (index, pin))
                elif direction in ("input", "partition"):
                    self.loads.setdefault(net, []).append((index, pin))

        # a partition pin on a net with no other driver is taken as the partition's output, since the
        # netlist gives no directions for black boxes
        for net, loads in self.loads.items():
            if net in self.drivers or net.startswith("1'b"):
                continue
            partition = [(index, pin) for index, pin in loads if index is not None and self.cell(index) is None]
            if len(partition) == 1:
                self.drivers[net] = partition[0]
                loads.remove(partition[0])

    def drive(self, net, driver):
        if net.startswith("1'b"):
            self.problems.append(f"{self.describe(driver)} drives the constant {net}")
        elif net in self.drivers:
            self.problems.append(f"net {net} has drivers {self.describe(self.drivers[net])} and "
                                 f"{self.describe(driver)}")
        else:
            self.drivers[net] = driver

    def describe(self, end):
        index, pin = end
        if index in ("port", None):
            return f"port {pin}"
        return f"{self.names[index]}/{pin}"

    def cell(self, index):
        return self.cells.get(self.types[index])

    def trace_back(self, net, starts):
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                return "constant", int(net[3]) ^ inversions
            driver = self.drivers.get(net)
            if driver is None:
                return None, f"net {net} has no driver"
            index, pin = driver
            if index == "port":
                if pin in starts:
                    return pin, inversions
                return None, f"it comes from port {pin}"
            cell = self.cell(index)
            if cell is None:
                return None, f"it comes from partition pin {self.names[index]}/{pin}"
            if cell.kind == "logic" and cell.polarity is not None:
                inversions ^= cell.polarity
                net = self.pins[index].get(cell.inputs()[0])
            elif cell.kind == "logic" and not cell.inputs() and cell.functions[pin].strip() in ("0", "1"):
                return "constant", int(cell.functions[pin].strip()) ^ inversions
            elif cell.kind == "gate" and "clock_gate_out_pin" in cell.flags.get(pin, ()):
                net = self.pins[index].get(next(iter(cell.clocks)))
            else:
                return None, f"it comes from {self.names[index]}/{pin} ({self.types[index]})"
            if net is None:
                return None, f"{self.names[index]} has an unconnected input"
        return None, f"it loops at net {net}"


# clock domains

class Domains:
    def __init__(self, graph, clocks, scan_enable):
        self.graph = graph
        self.clocks = set(clocks)
        self.scan_enable = scan_enable
        self.of = {}
        self.problems = []
        self.data_pins = {}
        for index in range(len(graph.names)):
            cell = graph.cell(index)
            if cell is None or cell.kind not in ("flop", "latch", "gate", "macro"):
                continue
            found = set()
            for pin in sorted(cell.clocks):
                net = graph.pins[index].get(pin)
                start, detail = graph.trace_back(net, self.clocks) if net else (None, "it is unconnected")
                if start in self.clocks:
                    found.add(start)
                else:
                    self.problems.append(f"{graph.names[index]}: clock pin {pin} leads to no clock, {detail}")
            if len(found) == 1:
                self.of[index] = found.pop()
            elif found:
                self.problems.append(f"{graph.names[index]}: clocked by {' and '.join(sorted(found))}")

    def data_pin(self, index):
        if index not in self.data_pins:
            self.data_pins[index] = self.find_data_pin(index)
        return self.data_pins[index]

    def find_data_pin(self, index):
        # settle the pins tied to the scan enable port (0 in function) or to a constant before seeking the
        # pin that steers next_state, because a scan flop takes D only with its scan enable at rest
        cell = self.graph.cell(index)
        if len(cell.data) == 1:
            return next(iter(cell.data))
        settled = {}
        for pin in cell.data:
            net = self.graph.pins[index].get(pin)
            if net is None:
                continue
            start, value = self.graph.trace_back(net, {self.scan_enable})
            if start in (self.scan_enable, "constant"):
                settled[pin] = value
        free = sorted(cell.data - set(settled))
        steering = []
        for pin in free:
            others = [other for other in free if other != pin]
            for mask in range(1 << len(others)):
                values = dict(settled)
                values.update({other: (mask >> i) & 1 for i, other in enumerate(others)})
                values[pin] = 0
                low = evaluate(cell.next_state, values)
                values[pin] = 1
                if evaluate(cell.next_state, values) != low:
                    steering.append(pin)
                    break
        return steering[0] if len(steering) == 1 else None

    def second_stage(self, index):
        graph = self.graph
        ends = []
        queue = deque(graph.pins[index][pin] for pin in graph.cell(index).outputs() if pin in graph.pins[index])
        seen = set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in graph.loads.get(net, []):
                cell = graph.cell(load) if load is not None else None
                if cell and cell.kind == "logic" and cell.polarity is not None:
                    queue.extend(graph.pins[load][output] for output in cell.outputs() if output in graph.pins[load])
                elif cell and cell.kind == "flop" and pin in cell.data and self.data_pin(load) not in (None, pin):
                    continue
                else:
                    ends.append((load, pin))
        if len(ends) != 1:
            return None
        load, pin = ends[0]
        if load is None or load == index or graph.cell(load) is None or graph.cell(load).kind != "flop":
            return None
        if self.of.get(load) != self.of.get(index) or pin != self.data_pin(load):
            return None
        return graph.names[load]


# propagation

def pin_role(cell, pin, data_pin):
    if cell is None:
        return "partition pin"
    if pin in cell.asynchronous:
        return "asynchronous set/clear"
    if pin in cell.clocks:
        return "clock"
    if cell.kind == "gate":
        return "clock gate enable"
    if cell.kind == "macro":
        return "macro input"
    if cell.kind == "latch":
        return "latch data"
    return "data" if pin == data_pin else "scan"


def pin_domain(table, pin):
    base = pin.split("[")[0]
    for pattern, domain in table:
        if fnmatch.fnmatchcase(base, pattern):
            return domain
    return None


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def path_text(reached, net, graph, direct):
    hops = []
    while reached[net] is not None:
        net, index, pin = reached[net]
        hops.append((index, pin))
    words = []
    gates = 0
    for index, pin in reversed(hops):
        if graph.cell(index).kind == "logic":
            gates += 1
            continue
        if gates:
            words.append(plural(gates, "gate"))
            gates = 0
        words.append(f"{graph.names[index]}/{pin}")
    if gates:
        words.append(plural(gates, "gate"))
    return " > ".join(words) or direct


def propagate(graph, domains, source, source_domain, ports, report, starts=None, guarded=None):
    direct = "its output" if starts else "the port"
    starts = starts or [graph.design.find(source)]
    reached = dict.fromkeys(starts)
    queue = deque(starts)
    deferred = []
    counts = {"own": 0, "synchronized": 0, "violation": 0, "unclassified": 0, "port": 0}
    while queue:
        net = queue.popleft()
        for index, pin in graph.loads.get(net, []):
            if index is None:
                end, role = f"port {pin}", "output port"
                domain = pin_domain(ports, pin) if ports else "-"
            else:
                end = f"{graph.names[index]}/{pin}"
                cell = graph.cell(index)
                if cell is None:
                    domain = pin_domain(graph.blackboxes[graph.types[index]], pin)
                    role = "partition pin"
                else:
                    for output in cell.passes(pin):
                        target = graph.pins[index].get(output)
                        if target is not None and target not in reached:
                            reached[target] = (net, index, pin)
                            queue.append(target)
                    if cell.kind == "logic":
                        continue
                    domain = domains.of.get(index)
                    role = pin_role(cell, pin, domains.data_pin(index) if cell.kind == "flop" else None)
            guard = guarded.get(index) if guarded and role == "data" else None
            following = domains.second_stage(index) if role == "data" and (domain != source_domain or guard) else None
            if domain == "-":
                verdict = "port"
            elif domain is None:
                verdict = "unclassified"
            elif domain == source_domain and not guard:
                verdict = "own"
            elif following:
                verdict, role = "synchronized", f"first stage, then {following}"
            else:
                verdict = "violation"
                if guard:
                    role = f"data of {guard}"
                    deferred.append((index, source, end, domain, role, path_text(reached, net, graph, direct)))
                    continue
            counts[verdict] += 1
            if verdict != "own":
                report.append((verdict, source, end, domain or "?", role, path_text(reached, net, graph, direct)))

    # A flop that the same reset clears or sets asynchronously ignores its data pin while the reset
    # stands, so the reset reaching that pin, for example through the flop's own output, is harmless.
    for index, *entry in deferred:
        cleared = any(graph.pins[index].get(pin) in reached for pin in graph.cell(index).asynchronous)
        verdict = "own" if cleared else "violation"
        counts[verdict] += 1
        if not cleared:
            report.append((verdict, *entry))
    return counts, reached


# register crossings

def crossing_instance(name, patterns):
    parts = re.split(r"([./])", name)
    for position in range(0, len(parts) - 1, 2):
        if any(fnmatch.fnmatchcase(parts[position], pattern) for pattern in patterns):
            return "".join(parts[:position + 1])
    return None


def guarded_flops(graph, domains, patterns):
    guarded = {}
    instances = set()
    for index, name in enumerate(graph.names):
        cell = graph.cell(index)
        instance = crossing_instance(name, patterns) if cell and cell.kind == "flop" else None
        if instance:
            guarded[index] = "a crossing flop"
            instances.add(instance)

    # readers, through logic alone from each crossing flop's outputs
    for index in sorted(guarded, key=lambda index: graph.names[index]):
        if guarded[index] != "a crossing flop":
            continue
        queue = deque(graph.pins[index][pin] for pin in graph.cell(index).outputs() if pin in graph.pins[index])
        seen = set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in graph.loads.get(net, []):
                cell = graph.cell(load) if load is not None else None
                if cell is None:
                    continue
                if cell.kind == "logic":
                    queue.extend(graph.pins[load][output] for output in cell.outputs() if output in graph.pins[load])
                elif cell.kind == "flop" and load not in guarded and pin == domains.data_pin(load):
                    guarded[load] = f"a reader of {graph.names[index]}"
    return guarded, instances


def asynchronous_sources(graph):
    sources = []
    for index in range(len(graph.names)):
        cell = graph.cell(index)
        if cell is None or cell.kind not in ("flop", "latch"):
            continue
        for pin in sorted(cell.asynchronous):
            net = graph.pins[index].get(pin)
            if net is not None and graph.trace_back(net, set())[0] != "constant":
                sources.append(index)
                break
    return sources


# command line

def domain_table(text):
    table = []
    for item in text.split(","):
        pattern, _, domain = item.partition(":")
        table.append((pattern.strip(), domain.strip()))
    return table


def main():
    parser = argparse.ArgumentParser(description="Fails where a reset of one clock domain, asserted "
                                     "asynchronously, reaches the other domain other than at the data "
                                     "pin of a synchronizer's first stage.",
                                     epilog="With --crossing, a crossing flop is a flop whose hierarchical "
                                     "name has a level that matches one of the patterns (u_crossing), and "
                                     "a strobe reader is a flop outside the crossings whose data pin is "
                                     "reached from the output of a crossing flop through logic alone. Every "
                                     "reset port, every output of a flop whose asynchronous set or clear "
                                     "is not tied off (the reset synchronizers) and all logic behind them "
                                     "count as resets that assert asynchronously to every clock, own "
                                     "domain included. Such a reset may reach the data pin of a crossing "
                                     "flop or a strobe reader only at a synchronizer's first stage, or "
                                     "at a flop that the same reset clears or sets asynchronously.")
    parser.add_argument("--netlist", nargs="+", required=True, help="structural Verilog files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="liberty files, plain or gzipped")
    parser.add_argument("--clock", nargs="+", default=["clk", "ring_clk"], help="clock ports, one for each domain")
    parser.add_argument("--reset", nargs="+", default=["rst_n=clk", "ring_rst_n=ring_clk"],
                        help="reset ports as PORT=CLOCK")
    parser.add_argument("--blackbox", nargs="+", default=[], metavar="CELL=PIN:CLOCK,...",
                        help="partition cells and the domains of their pins, glob patterns, first match wins")
    parser.add_argument("--ports", type=domain_table, metavar="PORT:CLOCK,...",
                        help="domains of the output ports, checked like partition pins")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port, held at 0 in function")
    parser.add_argument("--crossing", nargs="+", metavar="LEVEL",
                        help="hierarchy levels of the register crossings, glob patterns, which also checks "
                        "each domain's own reset at the crossing flops and strobe readers")
    parser.add_argument("--verbose", action="store_true", help="list the output ports reached too")
    arguments = parser.parse_args()
    began = time.time()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    for cell in cells.values():
        cell.classify()
    blackboxes = {}
    for item in arguments.blackbox:
        name, _, table = item.partition("=")
        blackboxes[name] = domain_table(table) if table else []
        cells.pop(name, None)
    modules = {}
    for path in arguments.netlist:
        read_verilog(path, modules)
    if arguments.top not in modules:
        sys.exit(f"error: module {arguments.top} is not in {' '.join(arguments.netlist)}")
    design = flatten(modules, arguments.top, cells, blackboxes)
    graph = Graph(design, cells, blackboxes)
    domains = Domains(graph, arguments.clock, arguments.scan_enable)
    problems = graph.problems + domains.problems

    # inventory
    kinds = {}
    for index, cell_name in enumerate(graph.types):
        cell = cells.get(cell_name)
        kind = cell.kind if cell else ("partition" if cell_name in blackboxes else "unknown")
        kinds[kind] = kinds.get(kind, 0) + 1
        if cell and cell.kind == "unknown":
            problems.append(f"{graph.names[index]}: {cell_name} is no logic, flop, latch, clock gate or macro "
                            "by its liberty file")
    print(f"reset crossing check of {arguments.top}: {len(graph.names)} instances "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    print("sequential cells by clock: " + ", ".join(
        f"{clock} {sum(1 for domain in domains.of.values() if domain == clock)}" for clock in arguments.clock))

    # crossing flops and strobe readers
    guarded = None
    if arguments.crossing:
        guarded, instances = guarded_flops(graph, domains, arguments.crossing)
        if not instances:
            problems.append(f"no flop lies in an instance named {' or '.join(arguments.crossing)}")

        def by_clock(readers):
            counts = dict.fromkeys(arguments.clock, 0)
            for index, label in guarded.items():
                if label.startswith("a reader") == readers and domains.of.get(index) in counts:
                    counts[domains.of[index]] += 1
            return ", ".join(f"{clock} {count}" for clock, count in counts.items())

        print(f"register crossings: {', '.join(sorted(instances)) or 'none'}; "
              f"crossing flops by clock: {by_clock(False)}; strobe readers by clock: {by_clock(True)}")

    # each reset
    report = []
    failures = 0
    covered = set()
    sources = []
    for item in arguments.reset:
        port, _, domain = item.partition("=")
        if port not in design.ports or domain not in arguments.clock:
            problems.append(f"reset {item} names no port of {arguments.top} or no clock")
            continue
        sources.append((port, domain, None))
    if guarded is not None:
        for index in asynchronous_sources(graph):
            outputs = [graph.pins[index][pin] for pin in graph.cell(index).outputs() if pin in graph.pins[index]]
            sources.append((graph.names[index], domains.of.get(index), outputs))
    for source, domain, starts in sources:
        # a flop that a reset port clears is checked with that port
        if starts and covered.issuperset(starts):
            continue
        counts, reached = propagate(graph, domains, source, domain, arguments.ports, report, starts, guarded)
        covered.update(reached)
        failures += counts["violation"] + counts["unclassified"]
        print(f"{source} ({domain or '?'}): {plural(counts['own'], 'pin')} of its own domain, "
              f"{plural(counts['synchronized'], 'synchronizer')}, {plural(counts['violation'], 'violation')}, "
              f"{counts['unclassified']} unclassified")
    for verdict, source, end, domain, role, path in report:
        if verdict != "port" or arguments.verbose:
            print(f"{verdict.upper()}: {source} reaches {end} ({domain}, {role}) through {path}")
    for problem in problems:
        print(f"UNCLASSIFIED: {problem}")
    failures += len(problems)
    violations = sum(1 for entry in report if entry[0] == "violation")
    print(f"summary: {plural(violations, 'violation')}, {failures - violations} unclassified, "
          f"{time.time() - began:.1f} s, {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
