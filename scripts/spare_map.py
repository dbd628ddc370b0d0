#!/usr/bin/env python3
"""Maps the logic of a functional patch onto the spare cells of a routed layout."""

import argparse
import fnmatch
import gzip
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

from eco_patch import read_liberty
from metal_def import Def, Lef, escape, unescape

SPARE = re.compile(r"^(spare_g\d+)_(\w+)$")

# Each function of the mapped logic, with the spare masters that can give it: inputs in order, and
# for each master its pins as an input index or None, which leaves the pin on the group's tie net.
KINDS = {
    "INVx1": ("inv", ["A"]),
    "BUFx2": ("buf", ["A"]),
    "NAND2x1": ("nand2", ["A", "B"]),
    "NOR2x1": ("nor2", ["A", "B"]),
    "AND2x2": ("and2", ["A", "B"]),
    "OR2x2": ("or2", ["A", "B"]),
    "AO22x1": ("ao22", ["A1", "A2", "B1", "B2"]),
    "AOI22x1": ("aoi22", ["A1", "A2", "B1", "B2"]),
    "OAI22x1": ("oai22", ["A1", "A2", "B1", "B2"]),
}
FORMS = {
    "inv": [("INVx1", [0]), ("NAND2x1", [0, 0]), ("NOR2x1", [0, 0]), ("AOI22x1", [0, 0, None, None])],
    "buf": [("BUFx2", [0]), ("AND2x2", [0, 0]), ("OR2x2", [0, 0]), ("AO22x1", [0, 0, None, None])],
    "nand2": [("NAND2x1", [0, 1]), ("AOI22x1", [0, 1, None, None]), ("OAI22x1", [0, 0, 1, 1])],
    "nor2": [("NOR2x1", [0, 1]), ("AOI22x1", [0, 0, 1, 1])],
    "and2": [("AND2x2", [0, 1]), ("AO22x1", [0, 1, None, None])],
    "or2": [("OR2x2", [0, 1]), ("AO22x1", [0, 0, 1, 1])],
    "ao22": [("AO22x1", [0, 1, 2, 3])],
    "aoi22": [("AOI22x1", [0, 1, 2, 3])],
    "oai22": [("OAI22x1", [0, 1, 2, 3])],
}
SUFFIX = "_ASAP7_75t_R"

# Delay estimate of the timing binding at the slow corner, in ps: each master's own delay, the delay
# of each um of wire that it drives on M2 and M3, and of each reader's pin, read off the change's
# first routed paths.
GATE_DELAY = {"INVx1": 25, "BUFx2": 35, "NAND2x1": 30, "NOR2x1": 35, "AND2x2": 40, "OR2x2": 45,
              "AO22x1": 50, "AOI22x1": 40, "OAI22x1": 40}
WIRE_DELAY = {"INVx1": 3.5, "BUFx2": 2.5, "NAND2x1": 3.5, "NOR2x1": 4.0, "AND2x2": 2.5, "OR2x2": 2.5,
              "AO22x1": 3.0, "AOI22x1": 4.0, "OAI22x1": 4.0, "input": 2.0}
PIN_DELAY = 4
# the same for the wire that a change adds to an existing net, by its driver's drive strength
DRIVER_WIRE_DELAY = {1: 4.0, 2: 2.5, 3: 2.0, 4: 1.5}
SUBSTITUTE_DELAY = 5


def verilog_function(text, inputs):
    """A liberty function as a Verilog expression of the named inputs."""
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
            return f"(~{primary()})"
        if token == "(":
            value = alternation()
            take()
        elif token in ("0", "1"):
            value = f"1'b{token}"
        else:
            value = inputs[token]
        while peek() == "'":
            take()
            value = f"(~{value})"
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

    return alternation()


def spare_liberty(paths, masters, folder):
    """Cell groups of the spare masters from the liberty files, with each file's header."""
    parts = []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        wanted = [match for match in starts if match[1] in masters]
        if not wanted:
            continue
        cells = {}
        for match in wanted:
            depth = 0
            index = match.end() - 1
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            cells[match[1]] = text[match.start():index + 1]
        parts.append((os.path.basename(path).replace(".gz", "").replace(".lib", "_spare.lib"),
                      text[:starts[0].start()], cells))
    return parts


def write_liberty(parts, areas, folder, attempt):
    """One liberty file of the spare masters, each cell with the area that steers the mapper. Each
    attempt has a file of its own name, because the synthesis tool caches a library by its file name."""
    body = [parts[0][1].replace(re.search(r"library\s*\(\s*(\w+)", parts[0][1])[1], "spare_cells", 1)]
    for _, _, cells in parts:
        for cell, text in cells.items():
            body.append(re.sub(r"(\n\s*area\s*:\s*)[\d.eE+-]+\s*;?", lambda m: f"{m[1]}{areas[cell]:.4f};", text, count=1))
    target = os.path.join(folder, f"spare_{attempt}.lib")
    with open(target, "w") as handle:
        handle.write("\n".join(body) + "\n}\n")
    return [target]


def feasible(kinds, free):
    """Whether the spares can give every gate, native masters first, then the stand-ins."""
    left = dict(free)
    for kind in sorted(kinds, key=lambda kind: len(FORMS[kind])):
        need = kinds[kind]
        for master, _ in FORMS[kind]:
            take = min(need, left.get(master, 0))
            left[master] = left.get(master, 0) - take
            need -= take
        if need:
            return False
    return True


def truth_table(library):
    """Output of a single-output cell for every input value, keyed by the input values in pin order."""
    names = library.inputs()
    expression = verilog_function(library.functions[library.outputs()[0]], {name: name for name in names})
    expression = expression.replace("1'b0", "0").replace("1'b1", "1").replace("~", "1^")
    table = {}
    for value in range(1 << len(names)):
        inputs = tuple((value >> i) & 1 for i in range(len(names)))
        table[inputs] = eval(expression, {}, dict(zip(names, inputs))) & 1
    return table


def is_and2(library):
    return library.combinational and len(library.inputs()) == 2 and len(library.outputs()) == 1 and \
        all(output == (inputs[0] & inputs[1]) for inputs, output in truth_table(library).items())


class Mapping:
    def __init__(self, args):
        self.args = args
        self.patch = json.load(open(args.patch))
        self.cells = read_liberty(args.liberty)
        self.lef = Lef(args.lef)
        self.design = Def(args.def_file)
        self.pins_of = {}
        for net in self.design.nets:
            for instance, pin in net.pins:
                self.pins_of[(instance, pin)] = net.name
        self.net_pins = {net.name: net.pins for net in self.design.nets}

    # gates moved onto a controlling input of each endpoint's own last gate

    def controlling_inputs(self, instance):
        """Inputs of a layout gate that force its output low when low, with their nets."""
        master = self.design.components[instance][0]
        library = self.cells.get(master)
        if library is None or not library.combinational or len(library.outputs()) != 1:
            return []
        names = library.inputs()
        found = []
        table = truth_table(library)
        for position, pin in enumerate(names):
            if not any(output for inputs, output in table.items() if not inputs[position]):
                net = self.pins_of.get((instance, pin))
                if net is not None:
                    found.append((pin, net))
        return found

    def gate_inputs(self):
        """An endpoint patched as the AND of its old data net and a select can take the select on an
        input of the old net's driver that forces the output low, such as the synchronous reset: that
        input's net is ANDed with the select once for every few endpoints, in place of one gate for
        each endpoint, and the endpoint keeps its old net. Returns the groups as (select, net, pins)."""
        added = {cell["name"]: cell for cell in self.patch["added"]}
        outputs_of = defaultdict(list)
        for name, pin, net in self.patch["connections"]:
            outputs_of[name].append((pin, net))
        rewired = {(name, pin): (old, new) for name, pin, old, new in self.patch["rewired"]}
        touched = set(self.patch.get("touched_nets", [])) | set(self.patch.get("removed_nets", []))
        choices = {}
        for item in self.patch.get("local", []):
            if item["form"] != "and":
                continue
            name, pin = item["endpoint"].rsplit("/", 1)
            old, select = item["nets"]
            if (name, pin) not in rewired or rewired[(name, pin)][0] != old:
                continue
            new = rewired[(name, pin)][1]
            cell = next((cell for cell, connections in outputs_of.items() if cell in added
                         and sorted(net for _, net in connections) == sorted([old, select, new])
                         and is_and2(self.cells[added[cell]["cell"]])), None)
            if cell is None:
                continue
            pins = self.net_pins.get(escape(old), [])
            drivers = [(instance, p) for instance, p in pins if instance != "PIN"
                       and self.cells.get(self.design.components[instance][0]) is not None
                       and self.cells[self.design.components[instance][0]].pins.get(p) == "output"]
            readers = [item for item in pins if item not in drivers]
            if len(drivers) != 1 or readers != [(escape(name), pin)]:
                continue
            driver = drivers[0][0]
            if SPARE.match(unescape(driver)) or any(unescape(driver) == cell["name"] for cell in self.patch["removed"]):
                continue
            candidates = [(p, net) for p, net in self.controlling_inputs(driver)
                          if unescape(net) not in touched and unescape(net) != old and not unescape(net).startswith("spare_")
                          and f"{unescape(driver)}/{p}" not in self.args.avoid_inputs]
            if candidates:
                choices[(name, pin)] = (cell, select, driver, candidates)
        # each endpoint takes the input net that most endpoints of its select share
        counts = defaultdict(int)
        for cell, select, driver, candidates in choices.values():
            for p, net in {net: (p, net) for p, net in candidates}.values():
                counts[(select, net)] += 1
        groups = defaultdict(list)
        for key, (cell, select, driver, candidates) in sorted(choices.items()):
            p, net = max(candidates, key=lambda item: (counts[(select, item[1])], item[1]))
            if counts[(select, net)] < 2:
                continue
            groups[(select, unescape(net))].append((key, cell, unescape(driver), p))
        # the per-endpoint gates leave the patch
        gone = {cell for members in groups.values() for _, cell, _, _ in members}
        ends = {key for members in groups.values() for key, _, _, _ in members}
        self.patch["added"] = [cell for cell in self.patch["added"] if cell["name"] not in gone]
        self.patch["connections"] = [item for item in self.patch["connections"] if item[0] not in gone]
        self.patch["rewired"] = [item for item in self.patch["rewired"] if (item[0], item[1]) not in ends]
        print(f"endpoints that take their select on their own gate: {len(ends)} in {len(groups)} groups")
        return [(select, net, [(driver, p) for _, _, driver, p in members])
                for (select, net), members in sorted(groups.items())]

    def gated(self, groups, joins):
        """The groups' AND gates, each on a share of at most max-fanout pins, nearest first."""
        gates = []
        endpoints = {}
        limit = self.args.max_fanout
        for number, (select, net, pins) in enumerate(groups):
            select = joins.get(select, select)
            places = sorted(pins, key=lambda item: self.center(escape(item[0])))
            shares = -(-len(places) // limit)
            size = -(-len(places) // shares)
            for start in range(0, len(places), size):
                output = f"{self.args.prefix}gate_{number + 1}_{start // size + 1}"
                gates.append({"kind": "and2", "inputs": [net, select], "output": output})
                for driver, p in places[start:start + size]:
                    endpoints[(driver, p)] = output
        return gates, endpoints

    # the patch's logic

    def logic(self):
        """Added cells, the existing nets they read and the nets the changed endpoints take."""
        added = {cell["name"]: cell["cell"] for cell in self.patch["added"]}
        pins = defaultdict(dict)
        for name, pin, net in self.patch["connections"]:
            pins[name][pin] = net
        driven = {}
        for name, cell in added.items():
            library = self.cells[cell]
            if not library.combinational:
                raise SystemExit(f"{name} ({cell}) is no combinational cell: spares give no such logic")
            for pin in library.outputs():
                if pin in pins[name]:
                    driven[pins[name][pin]] = (name, pin)
        used = {net for name in added for pin, net in pins[name].items()
                if self.cells[added[name]].pins[pin] == "input"}
        inputs = sorted(net for net in used if net not in driven)
        outputs = sorted({new for _, _, _, new in self.patch["rewired"] if new in driven})
        return added, pins, driven, inputs, outputs

    def write_verilog(self, path, added, pins, driven, inputs, outputs):
        names = {}

        def identifier(net):
            if net not in names:
                names[net] = f"n{len(names)}"
            return names[net]

        lines = []
        for net in inputs + outputs:
            identifier(net)
        wires = sorted(net for net in driven if net not in outputs)
        lines.append(f"module patch ({', '.join(identifier(net) for net in inputs + outputs)});")
        lines += [f"  input {identifier(net)};" for net in inputs]
        lines += [f"  output {identifier(net)};" for net in outputs]
        lines += [f"  wire {identifier(net)};" for net in wires]
        for name, cell in sorted(added.items()):
            library = self.cells[cell]
            connected = {pin: identifier(net) for pin, net in pins[name].items()}
            for pin in library.outputs():
                if pin not in connected:
                    continue
                operands = {p: connected.get(p, "1'b0") for p in library.inputs()}
                lines.append(f"  assign {connected[pin]} = {verilog_function(library.functions[pin], operands)};")
        lines.append("endmodule")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return names

    def synthesize(self, added, pins, driven, inputs, outputs, free):
        """The patch mapped onto the spare masters. Every master starts at the same area, so that the
        mapper spends the fewest spares; a master that runs short is made dearer and the mapping
        repeated."""
        folder = self.args.work
        os.makedirs(folder, exist_ok=True)
        names = self.write_verilog(os.path.join(folder, "patch.v"), added, pins, driven, inputs, outputs)
        parts = spare_liberty(self.args.liberty, {master + SUFFIX for master in KINDS}, folder)
        areas = {master + SUFFIX: 1.0 for master in KINDS}
        environment = dict(os.environ, TMPDIR="/tmp")
        for attempt in range(self.args.attempts):
            libraries = write_liberty(parts, areas, folder, attempt)
            script = [f"read_verilog {folder}/patch.v", "synth -flatten -top patch -noabc",
                      " ".join(["abc", "-script", "+strash;&get,-n;&dch,-f;&nf,-a,-R,1000;&put;topo"] +
                               [f"-liberty {path}" for path in libraries]),
                      "opt_clean -purge", f"write_json {folder}/mapped.json",
                      " ".join([f"tee -o {folder}/stat.txt stat"] + [f"-liberty {path}" for path in libraries])]
            with open(os.path.join(folder, "map.ys"), "w") as handle:
                handle.write("\n".join(script) + "\n")
            with open(os.path.join(folder, "yosys.log"), "w") as log:
                result = subprocess.run(self.args.yosys.split() + ["-q", "-s", os.path.join(folder, "map.ys")],
                                        stdout=log, stderr=subprocess.STDOUT, env=environment)
            if result.returncode:
                raise SystemExit(f"the mapping onto spare masters failed, see {folder}/yosys.log")
            mapped = json.load(open(os.path.join(folder, "mapped.json")))
            kinds = defaultdict(int)
            for cell in mapped["modules"]["patch"]["cells"].values():
                kinds[KINDS[cell["type"].replace(SUFFIX, "")][0]] += 1
            if feasible(kinds, free):
                self.attempts = attempt + 1
                return names, mapped
            for kind, count in kinds.items():
                master = FORMS[kind][0][0]
                if count > free.get(master, 0):
                    areas[master + SUFFIX] *= 1.5
        raise SystemExit(f"no mapping onto the free spares in {self.args.attempts} attempts")

    def gates(self, names, mapped):
        """Mapped gates as (kind, input nets, output net), with nets named as in the layout."""
        by_identifier = {identifier: net for net, identifier in names.items()}
        module = mapped["modules"]["patch"]
        bits = {}
        for port, data in module["ports"].items():
            bits[data["bits"][0]] = by_identifier[port]
        for name, data in module["netnames"].items():
            if data["bits"][0] not in bits and not data.get("hide_name") and name in by_identifier:
                bits[data["bits"][0]] = by_identifier[name]
        count = 0

        def net_of(bit):
            nonlocal count
            if bit in ("0", "1"):
                return f"1'b{bit}"
            if bit not in bits:
                count += 1
                bits[bit] = f"{self.args.prefix}map_{count}"
            return bits[bit]

        gates = []
        for name, cell in sorted(module["cells"].items()):
            master = cell["type"].replace(SUFFIX, "")
            if master not in KINDS:
                raise SystemExit(f"the mapping used {cell['type']}, which no spare group holds")
            kind, order = KINDS[master]
            inputs = [net_of(cell["connections"][pin][0]) for pin in order]
            output = net_of(cell["connections"]["Y"][0])
            gates.append({"kind": kind, "inputs": inputs, "output": output})
        # outputs that the mapping joined straight to an input or a constant
        joins = {}
        for port, data in module["ports"].items():
            if data["direction"] == "output":
                net = net_of(data["bits"][0])
                if net != by_identifier[port]:
                    joins[by_identifier[port]] = net
        return gates, joins

    # spares and places

    def center(self, instance):
        x1, y1, x2, y2 = self.design.cell_box(self.lef, instance)
        return ((x1 + x2) // 2, (y1 + y2) // 2)

    def free_spares(self):
        """Spares whose inputs are all on their group's tie net and whose outputs are open."""
        spares = {}
        for instance, (master, where) in self.design.components.items():
            match = SPARE.match(unescape(instance))
            if not match or where is None or any(fnmatch.fnmatchcase(unescape(instance), pattern)
                                                 for pattern in self.args.avoid):
                continue
            base = master.replace(SUFFIX, "")
            if base not in KINDS:
                continue
            group = match[1]
            tie = f"{group}_low"
            _, order = KINDS[base]
            if any(self.pins_of.get((instance, pin)) != tie for pin in order):
                continue
            if self.pins_of.get((instance, "Y")):
                continue
            spares[instance] = (base, group, self.center(instance))
        return spares

    def anchors(self, net, exclude=()):
        """Places of the pins of an existing net, the ports' own pins left out."""
        return [self.center(instance) for instance, pin in self.net_pins.get(escape(net), [])
                if instance != "PIN" and (unescape(instance), pin) not in exclude]

    def bind(self, gates, endpoints):
        """Each gate on a free spare that can give it, placed first near the existing pins it meets,
        then improved by moves and swaps while the wire gets shorter: the distance to the nearest pin of
        each existing net that a gate reads, and the half perimeter of every net between gates and
        changed endpoints."""
        spares = self.free_spares()
        existing = set(self.net_pins)
        fixed = defaultdict(list)
        for (instance, pin), net in endpoints.items():
            fixed[net].append(self.center(escape(instance)))
        anchors = {}
        for gate in gates:
            for net in gate["inputs"]:
                if escape(net) in existing and net not in anchors:
                    anchors[net] = self.anchors(net)
        members = defaultdict(list)
        for index, gate in enumerate(gates):
            for net in set(gate["inputs"] + [gate["output"]]):
                if net not in anchors:
                    members[net].append(index)
        # Nets on long chains of gates weigh more, so that such chains keep to nearby groups.
        driver = {gate["output"]: index for index, gate in enumerate(gates)}
        readers = defaultdict(list)
        for index, gate in enumerate(gates):
            for net in gate["inputs"]:
                readers[net].append(index)
        depth, height = {}, {}

        def level(index, table, step):
            if index not in table:
                table[index] = 0
                table[index] = 1 + max([level(other, table, step) for other in step(index)], default=0)
            return table[index]

        before = lambda index: [driver[net] for net in gates[index]["inputs"] if net in driver]
        after = lambda index: readers[gates[index]["output"]]
        chain = {index: level(index, depth, before) + level(index, height, after) - 1 for index in range(len(gates))}
        weight = {net: max(chain[i] for i in indices) ** 1.5 for net, indices in members.items()}
        penalty = self.args.substitute_penalty
        place = {}
        choice = {}
        taken = set()

        def rank(index, spare):
            return next(i for i, (master, _) in enumerate(FORMS[gates[index]["kind"]]) if master == spares[spare][0])

        def net_cost(net):
            points = [place[i] for i in members[net] if i in place] + fixed.get(net, [])
            if len(points) < 2:
                return 0.0
            xs, ys = zip(*points)
            return (max(xs) - min(xs) + max(ys) - min(ys)) * weight[net]

        def gate_cost(index, where):
            total = 0.0
            for net in set(gates[index]["inputs"]):
                if net in anchors and anchors[net]:
                    total += min(abs(where[0] - x) + abs(where[1] - y) for x, y in anchors[net]) * chain[index] ** 1.5
            return total

        def local(index):
            nets = {net for net in gates[index]["inputs"] + [gates[index]["output"]] if net in members}
            return gate_cost(index, place[index]) + sum(net_cost(net) for net in nets) + \
                rank(index, choice[index][0]) * penalty

        def options(index):
            for order, (master, template) in enumerate(FORMS[gates[index]["kind"]]):
                for spare, (base, group, where) in spares.items():
                    if base == master:
                        yield spare, template, where

        order = sorted(range(len(gates)), key=lambda i: -sum(1 for net in gates[i]["inputs"] + [gates[i]["output"]]
                                                             if net in anchors or net in fixed))
        for index in order:
            best = None
            for spare, template, where in options(index):
                if spare in taken:
                    continue
                place[index], choice[index] = where, (spare, template)
                value = local(index)
                if best is None or value < best[0]:
                    best = (value, spare, template, where)
            if best is None:
                raise SystemExit(f"no free spare gives a {gates[index]['kind']}")
            _, spare, template, where = best
            place[index], choice[index] = where, (spare, template)
            taken.add(spare)

        by_spare = {choice[index][0]: index for index in choice}
        for _ in range(self.args.rounds):
            moved = 0
            for index in order:
                current = local(index)
                spare, template = choice[index]
                for other, other_template, where in options(index):
                    if other == spare:
                        continue
                    partner = by_spare.get(other)
                    if partner is None:
                        before = current
                        old = (place[index], choice[index])
                        place[index], choice[index] = where, (other, other_template)
                        after = local(index)
                        if after < before - 1:
                            by_spare.pop(spare)
                            by_spare[other] = index
                            spare, template, current = other, other_template, after
                            moved += 1
                        else:
                            place[index], choice[index] = old
                        continue
                    partner_template = next((t for m, t in FORMS[gates[partner]["kind"]] if m == spares[spare][0]), None)
                    if partner_template is None:
                        continue
                    before = current + local(partner)
                    old = (place[index], choice[index], place[partner], choice[partner])
                    place[index], choice[index] = where, (other, other_template)
                    place[partner], choice[partner] = spares[spare][2], (spare, partner_template)
                    after = local(index) + local(partner)
                    if after < before - 1:
                        by_spare[other], by_spare[spare] = index, partner
                        spare, template, current = other, other_template, local(index)
                        moved += 1
                    else:
                        place[index], choice[index], place[partner], choice[partner] = old
            if not moved:
                break
        if self.args.timing_rounds:
            self.time_bind(gates, spares, place, choice, anchors, fixed, driver, readers, depth, rank)
        return [(gate, *choice[index]) for index, gate in enumerate(gates)], spares

    def net_delay(self, master, where, points):
        """Delay estimate of a net from its driver to the last reader. A net of more readers than the
        fanout limit is split among spare buffers after the binding, which the estimate follows."""
        x, y = where
        limit = self.args.max_fanout
        if len(points) <= limit:
            length = sum(abs(x - u) + abs(y - v) for u, v in points) / 1000
            return WIRE_DELAY[master] * length + PIN_DELAY * len(points)
        xs = [u for u, _ in points]
        ys = [v for _, v in points]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        points = sorted(points, key=lambda point: point[axis])
        shares = -(-len(points) // limit)
        size = -(-len(points) // shares)
        first, second = 0.0, 0.0
        for start in range(0, len(points), size):
            share = points[start:start + size]
            middle = (sum(u for u, _ in share) / len(share), sum(v for _, v in share) / len(share))
            first += abs(x - middle[0]) + abs(y - middle[1])
            second = max(second, sum(abs(middle[0] - u) + abs(middle[1] - v) for u, v in share))
        return WIRE_DELAY[master] * first / 1000 + PIN_DELAY * shares + GATE_DELAY["BUFx2"] + \
            WIRE_DELAY["BUFx2"] * second / 1000 + PIN_DELAY * size

    def time_bind(self, gates, spares, place, choice, anchors, fixed, driver, readers, depth, rank):
        """Moves and swaps that shorten the slowest path to a changed endpoint, by a delay estimate
        of each spare's own delay and the wire it drives to every reader. The wire-length binding
        above leaves chains of x1 and x2 spares across groups 20 to 40 um apart."""
        order = sorted(range(len(gates)), key=lambda index: depth[index])
        outputs = {gate["output"]: index for index, gate in enumerate(gates)}
        # A branch adds its wire to the whole existing net, so its delay counts from the net's driver.
        sources = {}
        for net in anchors:
            found = self.driver(net)
            if found:
                sources[net] = self.center(found[0])
            elif anchors[net]:
                sources[net] = anchors[net][0]
        ends = [net for net in fixed if net in outputs]

        def arrivals():
            arrival = {}
            for index in order:
                gate = gates[index]
                x, y = place[index]
                start = 0.0
                for net in gate["inputs"]:
                    if net in driver:
                        start = max(start, arrival[driver[net]])
                    elif net in sources:
                        u, v = sources[net]
                        start = max(start, self.arrival.get(net, 0.0) + self.drive.get(net, WIRE_DELAY["input"]) *
                                    (abs(x - u) + abs(y - v)) / 1000)
                points = [place[i] for i in readers[gate["output"]]] + fixed.get(gate["output"], [])
                master = spares[choice[index][0]][0]
                arrival[index] = start + GATE_DELAY[master] + self.net_delay(master, (x, y), points)
            return arrival

        def cost():
            arrival = arrivals()
            times = [arrival[outputs[net]] for net in ends]
            substitutes = sum(rank(index, choice[index][0]) for index in range(len(gates)))
            return max(times) * 10 + sum(times) / len(times) + substitutes * SUBSTITUTE_DELAY

        # Placed again gate by gate from the inputs on: each takes the free spare with the earliest
        # estimated output, counting the wire still to go to the changed endpoints that it reaches.
        targets = {}
        for index in reversed(order):
            net = gates[index]["output"]
            points = list(fixed.get(net, []))
            for reader in readers[net]:
                points += targets[reader]
            targets[index] = points
        taken = set()
        arrival = {}
        for index in order:
            gate = gates[index]
            best = None
            for master, template in FORMS[gate["kind"]]:
                for spare, (base, _, where) in spares.items():
                    if base != master or spare in taken:
                        continue
                    x, y = where
                    start = 0.0
                    for net in gate["inputs"]:
                        if net in driver:
                            u, v = place[driver[net]]
                            start = max(start, arrival[driver[net]] + WIRE_DELAY[spares[choice[driver[net]][0]][0]] *
                                        (abs(x - u) + abs(y - v)) / 1000)
                        elif net in sources:
                            u, v = sources[net]
                            start = max(start, self.arrival.get(net, 0.0) + self.drive.get(net, WIRE_DELAY["input"]) *
                                        (abs(x - u) + abs(y - v)) / 1000)
                    ahead = targets[index]
                    rest = sum(abs(x - u) + abs(y - v) for u, v in ahead) / max(len(ahead), 1) / 1000
                    value = start + GATE_DELAY[master] + WIRE_DELAY[master] * rest
                    if best is None or value < best[0]:
                        best = (value, spare, template, where, start + GATE_DELAY[master])
            _, spare, template, where, output = best
            place[index], choice[index] = where, (spare, template)
            arrival[index] = output
            taken.add(spare)

        by_spare = {choice[index][0]: index for index in choice}
        current = cost()
        arrival = arrivals()
        print(f"estimated slowest change path before the timing rounds: "
              f"{max(arrival[outputs[net]] for net in ends):.0f} ps")
        reach = self.args.timing_reach * 1000
        for _ in range(self.args.timing_rounds):
            moved = 0
            arrival = arrivals()
            for index in sorted(order, key=lambda index: -arrival[index]):
                spare, template = choice[index]
                x, y = place[index]
                for master, other_template in FORMS[gates[index]["kind"]]:
                    for other, (base, _, where) in spares.items():
                        if base != master or other == spare or abs(where[0] - x) + abs(where[1] - y) > reach:
                            continue
                        partner = by_spare.get(other)
                        partner_template = None
                        if partner is not None:
                            partner_template = next((t for m, t in FORMS[gates[partner]["kind"]]
                                                     if m == spares[spare][0]), None)
                            if partner_template is None:
                                continue
                        old = (place[index], choice[index])
                        place[index], choice[index] = where, (other, other_template)
                        if partner is not None:
                            old_partner = (place[partner], choice[partner])
                            place[partner], choice[partner] = spares[spare][2], (spare, partner_template)
                        trial = cost()
                        if trial < current - 0.5:
                            current = trial
                            by_spare.pop(spare, None)
                            by_spare[other] = index
                            if partner is not None:
                                by_spare[spare] = partner
                            spare, template = other, other_template
                            x, y = where
                            moved += 1
                        else:
                            place[index], choice[index] = old
                            if partner is not None:
                                place[partner], choice[partner] = old_partner
            if not moved:
                break
        arrival = arrivals()
        print(f"estimated slowest change path: {max(arrival[outputs[net]] for net in ends):.0f} ps")
        self.slowest = []
        for net in sorted(ends, key=lambda net: -arrival[outputs[net]])[:3]:
            index = outputs[net]
            chain = []
            while index is not None:
                chain.append(f"{unescape(choice[index][0])} {arrival[index]:.0f}")
                before = [driver[n] for n in gates[index]["inputs"] if n in driver]
                index = max(before, key=lambda i: arrival[i]) if before else None
            self.slowest.append(f"  {net}: " + ", ".join(reversed(chain)))

    def buffer(self, bound, spares, endpoints):
        """A gate's output net with more readers than the limit is split among spare buffers, each
        placed nearest the middle of its share of the readers, since a single x1 or x2 spare driving
        the whole net across several groups gives slews of over 300 ps."""
        limit = self.args.max_fanout
        taken = {spare for _, spare, _ in bound}
        readers = defaultdict(list)
        for index, (gate, spare, _) in enumerate(bound):
            for position, net in enumerate(gate["inputs"]):
                readers[net].append((("gate", index, position), spares[spare][2]))
        for key, net in endpoints.items():
            readers[net].append((("end", key), self.center(escape(key[0]))))
        outputs = {gate["output"] for gate, _, _ in bound}
        count = 0
        for net in sorted(outputs):
            # readers of one gate input twice count once
            sinks = {}
            for reader, where in readers[net]:
                sinks.setdefault(reader[:2] if reader[0] == "gate" else reader, []).append((reader, where))
            if len(sinks) <= limit:
                continue
            groups = list(sinks.values())
            xs = [members[0][1][0] for members in groups]
            ys = [members[0][1][1] for members in groups]
            axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
            groups.sort(key=lambda members: members[0][1][axis])
            shares = -(-len(groups) // limit)
            size = -(-len(groups) // shares)
            for start in range(0, len(groups), size):
                share = groups[start:start + size]
                middle = (sum(members[0][1][0] for members in share) / len(share),
                          sum(members[0][1][1] for members in share) / len(share))
                free = [(abs(where[0] - middle[0]) + abs(where[1] - middle[1]), spare)
                        for spare, (base, _, where) in spares.items() if base == "BUFx2" and spare not in taken]
                if not free:
                    print(f"no free spare buffer for {net}; its readers stay on one driver")
                    return bound
                _, spare = min(free)
                taken.add(spare)
                count += 1
                branch = f"{self.args.prefix}fanout_{count}"
                for members in share:
                    for reader, _ in members:
                        if reader[0] == "gate":
                            bound[reader[1]][0]["inputs"][reader[2]] = branch
                        else:
                            endpoints[reader[1]] = branch
                bound.append(({"kind": "buf", "inputs": [net], "output": branch}, spare, [0]))
        print(f"spare buffers added on nets of many readers: {count}")
        return bound

    # output

    def driver(self, net):
        """The driving pin of a layout net, or None for a port or an undriven net."""
        for instance, pin in self.net_pins.get(escape(net), []):
            if instance == "PIN":
                continue
            library = self.cells.get(self.design.components[instance][0])
            if library is not None and library.pins.get(pin) == "output":
                return instance, pin
        return None

    def read_arrivals(self, path):
        """Arrival at each driver pin on its worst path, counted from the clock at the start point, so
        that paths from both clocks and through the crossing's bound compare alike."""
        arrivals = {}
        name = None
        first = None
        for line in open(path):
            if line.startswith("driver "):
                name, first = line.split(None, 1)[1].strip(), None
                continue
            match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s", line)
            if not match or name is None:
                continue
            if first is None:
                first = float(match[2])
            if match[3] == name and name not in arrivals:
                arrivals[name] = float(match[2]) - first
        return arrivals

    def run(self):
        groups = self.gate_inputs() if self.args.gate_inputs else []
        added, pins, driven, inputs, outputs = self.logic()
        outputs = sorted(set(outputs) | {select for select, _, _ in groups})
        read = sorted(set(inputs) | {net for _, net, _ in groups})
        if self.args.write_drivers:
            with open(self.args.write_drivers, "w") as handle:
                for net in read:
                    found = self.driver(net)
                    if found:
                        handle.write(f"{unescape(found[0])}/{found[1]}\n")
            return
        self.arrival = {}
        self.drive = {}
        if self.args.arrivals:
            arrivals = self.read_arrivals(self.args.arrivals)
            for net in read:
                found = self.driver(net)
                if found:
                    self.arrival[net] = arrivals.get(f"{unescape(found[0])}/{found[1]}", 0.0)
                    size = re.search(r"x(\d+)", self.design.components[found[0]][0])
                    self.drive[net] = DRIVER_WIRE_DELAY.get(int(size[1]) if size else 1, 1.0)
        spares = self.free_spares()
        free = defaultdict(int)
        for base, group, where in spares.values():
            free[base] += 1
        names, mapped = self.synthesize(added, pins, driven, inputs, outputs, free)
        gates, joins = self.gates(names, mapped)
        if any(net.startswith("1'b") for gate in gates for net in gate["inputs"]) or \
                any(net.startswith("1'b") for net in joins.values()):
            raise SystemExit("the mapped logic holds constants, which the spares' tie cells do not give here")
        endpoints = {}
        for name, pin, old, new in self.patch["rewired"]:
            endpoints[(name, pin)] = joins.get(new, new)
        extra, pins_gated = self.gated(groups, joins)
        gates += extra
        endpoints.update(pins_gated)
        bound, spares = self.bind(gates, endpoints)
        bound = self.buffer(bound, spares, endpoints)

        connections = []
        used = []
        for gate, spare, template in bound:
            master = spares[spare][0]
            _, order = KINDS[master]
            for pin, index in zip(order, template):
                if index is not None:
                    connections.append([unescape(spare), pin, gate["inputs"][index]])
            connections.append([unescape(spare), "Y", gate["output"]])
            used.append({"spare": unescape(spare), "master": master + SUFFIX, "function": gate["kind"],
                         "group": spares[spare][1], "inputs": gate["inputs"], "output": gate["output"]})
        for (name, pin), net in sorted(endpoints.items()):
            connections.append([name, pin, net])
        layout_nets = {unescape(name) for name in self.net_pins}
        new_nets = sorted({net for _, _, net in connections if net not in layout_nets})
        free = defaultdict(int)
        for base, group, where in spares.values():
            free[base + SUFFIX] += 1
        edits = {"connections": connections, "new_nets": new_nets, "spares": used, "free": dict(sorted(free.items())),
                 "removed_by_patch": self.patch["removed"]}
        with open(self.args.edits, "w") as handle:
            json.dump(edits, handle, indent=1)
            handle.write("\n")
        self.report(added, gates, used, spares, endpoints)

    def report(self, added, gates, used, spares, endpoints):
        masters = defaultdict(int)
        for cell in added.values():
            masters[cell] += 1
        lines = [f"patch cells {len(added)}", f"mapped gates {len(gates)}", f"mappings tried {self.attempts}",
                 f"spares used {len(used)}",
                 f"endpoints {len(endpoints)}", "", "patch cells by master"]
        if getattr(self, "slowest", None):
            lines[5:5] = ["", "slowest paths by the binding's estimate (spare and ps at its output)"] + self.slowest
        lines += [f"  {master}  {count}" for master, count in sorted(masters.items())]
        kinds = defaultdict(int)
        for gate in gates:
            kinds[gate["kind"]] += 1
        lines += ["", "mapped gates by function"] + [f"  {kind}  {count}" for kind, count in sorted(kinds.items())]
        by_master = defaultdict(int)
        for item in used:
            by_master[item["master"]] += 1
        free = defaultdict(int)
        for spare, (base, group, where) in spares.items():
            free[base + SUFFIX] += 1
        lines += ["", "spares by master: free before, used, left"]
        for master in sorted(free):
            lines.append(f"  {master}  {free[master]}  {by_master[master]}  {free[master] - by_master[master]}")
        lines += ["", "spares used (spare, master, function, output)"]
        for item in sorted(used, key=lambda item: item["spare"]):
            lines.append(f"  {item['spare']}  {item['master']}  {item['function']}  {item['output']}")
        with open(self.args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines[:4]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="JSON of the functional patch")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout with spares")
    parser.add_argument("--work", required=True, help="folder of the mapping's files")
    parser.add_argument("--edits", required=True, help="JSON of the connections that the spares take")
    parser.add_argument("--report", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--prefix", default="metal_")
    parser.add_argument("--substitute-penalty", type=float, default=2000.0,
                        help="database units added to the wire of a spare that stands in for another master")
    parser.add_argument("--rounds", type=int, default=20, help="rounds of moves and swaps")
    parser.add_argument("--attempts", type=int, default=12, help="mappings tried with dearer masters")
    parser.add_argument("--max-fanout", type=int, default=4,
                        help="readers of a mapped gate's output above which it is split among spare buffers")
    parser.add_argument("--timing-rounds", type=int, default=0,
                        help="rounds of moves and swaps against the delay estimate after the wire-length binding")
    parser.add_argument("--timing-reach", type=float, default=60.0,
                        help="um from a gate's place within which the timing rounds look for spares")
    parser.add_argument("--write-drivers", metavar="FILE",
                        help="write the driver pins of the existing nets that the patch reads, and stop")
    parser.add_argument("--arrivals", metavar="REPORT",
                        help="worst paths through those driver pins in the start layout, for the timing rounds")
    parser.add_argument("--avoid-inputs", nargs="*", default=[], metavar="INSTANCE/PIN",
                        help="gate inputs that --gate-inputs leaves on their nets")
    parser.add_argument("--gate-inputs", action="store_true",
                        help="take the select of AND patches on a controlling input of each endpoint's old gate")
    parser.add_argument("--avoid", nargs="*", default=[], metavar="PATTERN",
                        help="spares left unused, such as those whose pins the router found no clean way into")
    args = parser.parse_args()
    Mapping(args).run()
    return 0


if __name__ == "__main__":
    sys.exit(main())
