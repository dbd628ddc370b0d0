#!/usr/bin/env python3
"""Wiring of a metal-only change in DEF: the patched layout, the router's scratch layout and the
splice of the new wires into the patched layout."""

import argparse
import fnmatch
import gzip
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

from metal_def import Def, Element, Lef, escape, net_text, touches, unescape, via_table

# layers that new wires and removed pieces may use
LOWER = {"M1", "M2", "M3", "V1", "V2"}


def special_text(name, pins, elements, lef, vias):
    """A net as a special net whose shapes are its wiring, fixed for the router."""
    lines = net_text(name, pins, "+ USE SIGNAL", [])
    lines[-1] = lines[-1][:-2]
    for element in elements:
        if element.via:
            x, y = element.points[-1]
            lines.append(f"      + ROUTED {element.layer} 0 ( {x} {y} ) {element.via}")
        else:
            for layer, (x1, y1, x2, y2) in element.shapes(lef, vias):
                lines.append(f"      + ROUTED + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    lines[-1] += " ;"
    return lines


def on_line(point, element):
    """Whether a point lies on a wire's centre line, its ends included."""
    (x1, y1), (x2, y2) = element.points[0], element.points[-1]
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2) and \
        (x1 == x2 == point[0] or y1 == y2 == point[1])


def joined(first, second, vias):
    """Whether two elements of a net meet as the wiring records them: at a via's place, at a wire's
    end on another wire, or at a patch's place. Shapes that only overlap do not count, as the wiring
    check and the extraction follow the recorded points."""
    def layers(element):
        return {layer for layer, _ in vias[element.via]} if element.via else {element.layer}

    if not layers(first) & layers(second):
        return False
    for a, b in ((first, second), (second, first)):
        if (a.via or a.patch) and not (b.via or b.patch) and on_line(a.points[0], b):
            return True
    if (first.via or first.patch) and (second.via or second.patch):
        return first.points[0] == second.points[0]
    if not (first.via or first.patch) and not (second.via or second.patch):
        return any(on_line(point, second) for point in (first.points[0], first.points[-1])) or \
            any(on_line(point, first) for point in (second.points[0], second.points[-1]))
    return False


def components(elements, pin_shapes, lef, vias):
    """The wiring's parts, each as the set of pins it touches and its elements. A pin touches parts
    but does not join them, as the wiring check counts connections by metal alone."""
    shapes = [element.shapes(lef, vias) for element in elements]
    parent = list(range(len(elements)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(elements)):
        for j in range(i + 1, len(elements)):
            if joined(elements[i], elements[j], vias):
                parent[find(i)] = find(j)
    members = defaultdict(list)
    for i in range(len(elements)):
        members[find(i)].append(elements[i])
    found = []
    for root, group in members.items():
        group_shapes = [shape for element in group for shape in shapes[elements.index(element)]]
        pins = frozenset(pin for pin, pin_shapes_ in pin_shapes
                         if any(a == b and touches(p, q) for a, p in group_shapes for b, q in pin_shapes_))
        found.append((pins, group))
    return found


def pin_partition(elements, pin_shapes, lef, vias):
    """How the wiring groups a net's pins, and the elements that reach no pin."""
    parts = components(elements, pin_shapes, lef, vias)
    return {pins for pins, _ in parts if pins}, [element for pins, members in parts if not pins for element in members]


class Neighbours:
    """Shapes of every net on the lower metal layers, by tiles, for a look around a wire's end."""

    def __init__(self, design, lef, vias, tile=2000):
        self.tile = tile
        self.tiles = defaultdict(list)
        for net in design.nets:
            for element in net.elements:
                for layer, rect in element.shapes(lef, vias):
                    if layer in ("M1", "M2", "M3"):
                        for key in self.keys(rect):
                            self.tiles[(layer, key)].append((rect, net.name))

    def keys(self, rect):
        for i in range(rect[0] // self.tile, rect[2] // self.tile + 1):
            for j in range(rect[1] // self.tile, rect[3] // self.tile + 1):
                yield (i, j)

    def other(self, layer, rect, net):
        return any(name != net and touches(rect, found)
                   for key in self.keys(rect) for found, name in self.tiles[(layer, key)])


def lost_pieces(design, lef, vias, net, pins, prune=(), neighbours=None, reach=48, side=22):
    """Elements of a net that touch pins it loses, and wire left joining no two pins, on the lower
    layers. For a pin in prune, the wire that led only to it goes too, where wire left standing over
    the pin would shut its new net out of it. A piece goes only where the pins that stay keep their
    connections."""
    lost_shapes = [shape for instance, pin in pins for shape in design.pin_shapes(lef, instance, pin)]
    kept = [((instance, pin), design.pin_shapes(lef, instance, pin)) for instance, pin in net.pins
            if (instance, pin) not in pins and instance != "PIN"]
    ports = [pin for pin in net.pins if pin[0] == "PIN"]
    shapes = {id(element): element.shapes(lef, vias) for element in net.elements}

    def meet(first, second):
        return any(a == b and touches(p, q) for a, p in first for b, q in second)

    def lower(element):
        return all(layer in LOWER for layer in element.layers(vias))

    removed = [element for element in net.elements if meet(shapes[id(element)], lost_shapes)]
    left = [element for element in net.elements if element not in removed]
    if not removed:
        return removed, []

    # A via on a lost pin leaves its pad on the layer above as a patch, so that the wire it ended
    # keeps its shape and its spacing to the neighbours.
    pads = []
    for element in removed:
        if not element.via:
            continue
        x, y = element.points[-1]
        for layer, rect in shapes[id(element)]:
            if lef.layers.get(layer, ("",))[0] == "ROUTING" and not meet([(layer, rect)], lost_shapes):
                pad = Element(f"{layer} ( {x} {y} ) RECT ( {rect[0] - x} {rect[1] - y} {rect[2] - x} {rect[3] - y} )")
                shapes[id(pad)] = pad.shapes(lef, vias)
                pads.append(pad)
    left += pads
    if not ports:
        for found, members in components(left, kept, lef, vias):
            if len(found) <= 1 and all(lower(element) for element in members):
                removed += members
                left = [element for element in left if element not in members]

    pruned = [shape for instance, pin in pins if (instance, pin) in prune
              for shape in design.pin_shapes(lef, instance, pin)]
    seeds = [element for element in removed if meet(shapes[id(element)], pruned)]
    if not seeds:
        return [element for element in removed if element not in pads], [pad for pad in pads if pad in left]
    partition, _ = pin_partition(left, kept, lef, vias)
    def clear(element):
        """Whether taking a wire away leaves the run it continued with a free end: another net's
        metal near the new end would break the end-of-line rules. The window reaches past a via's pad
        by the rules' end-to-end spacing, and to the side by their parallel-edge reach."""
        if element.via or element.patch or neighbours is None:
            return True
        half = lef.width(element.layer) // 2
        (x1, y1), (x2, y2) = sorted([element.points[0], element.points[-1]])
        for other in left:
            if other is element or other.via or other.patch or other.layer != element.layer:
                continue
            (u1, v1), (u2, v2) = sorted([other.points[0], other.points[-1]])
            if y1 == y2 == v1 == v2 and x1 == x2 == u1 == u2:
                continue
            if y1 == y2 == v1 == v2 and (u2 == x1 or u1 == x2):
                end = x1 if u2 == x1 else x2
                sign = 1 if u2 == x1 else -1
                window = (min(end, end + sign * reach), y1 - half - side, max(end, end + sign * reach),
                          y1 + half + side)
            elif x1 == x2 == u1 == u2 and (v2 == y1 or v1 == y2):
                end = y1 if v2 == y1 else y2
                sign = 1 if v2 == y1 else -1
                window = (x1 - half - side, min(end, end + sign * reach), x1 + half + side,
                          max(end, end + sign * reach))
            else:
                continue
            if neighbours.other(element.layer, window, net.name):
                return False
        return True

    changed = True
    while changed:
        changed = False
        for element in list(left):
            if not lower(element) or not clear(element):
                continue
            if not any(meet(shapes[id(element)], shapes[id(piece)]) for piece in seeds):
                continue
            trial = [other for other in left if other is not element]
            after, floating = pin_partition(trial, kept, lef, vias)
            if after == partition and all(lower(other) for other in floating):
                removed += [element] + floating
                seeds += [element] + floating
                left = [other for other in trial if other not in floating]
                changed = True
    # A via whose landing lost the wire beside it gets a patch to the layer's minimum area.
    for via in [element for element in left if element.via]:
        for layer, rect in shapes[id(via)]:
            if layer not in LOWER or not lef.areas.get(layer):
                continue
            piece = [other_rect for other in left for other_layer, other_rect in shapes[id(other)]
                     if other_layer == layer and touches(other_rect, rect)]
            if union_area(piece) >= lef.areas[layer]:
                continue
            x, y = via.points[-1]
            length = -(-lef.areas[layer] // lef.width(layer)) + 2
            # toward the wire that was taken away, where no other net's metal can stand
            toward = [point for element in removed if not element.via and element.layer == layer
                      and touches(shapes[id(element)][0][1], rect)
                      for point in (element.points[0], element.points[-1]) if point != (x, y)]
            if not toward:
                continue
            # from the landing's far edge, so that the patch reaches no further than the lost wire did
            x1, y1, x2, y2 = (value - origin for value, origin in zip(rect, (x, y, x, y)))
            (u, v) = toward[0]
            if u == x:
                box = (x1, y2 - length, x2, y2) if v < y else (x1, y1, x2, y1 + length)
            else:
                box = (x2 - length, y1, x2, y2) if u < x else (x1, y1, x1 + length, y2)
            patch = Element(f"{layer} ( {x} {y} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )")
            shapes[id(patch)] = patch.shapes(lef, vias)
            pads.append(patch)
            left.append(patch)
    return [element for element in removed if element not in pads], [pad for pad in pads if pad in left]


def union_area(rects):
    """Area covered by a few rectangles."""
    xs = sorted({x for x1, _, x2, _ in rects for x in (x1, x2)})
    total = 0
    for left_x, right_x in zip(xs, xs[1:]):
        spans = sorted((y1, y2) for x1, y1, x2, y2 in rects if x1 <= left_x and x2 >= right_x)
        covered, top = 0, None
        for y1, y2 in spans:
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        total += covered * (right_x - left_x)
    return total


def replace_nets(design, texts, added):
    """The DEF's lines with some nets' statements replaced and new nets put at the end of NETS."""
    start, end = design.sections["NETS"]
    lines = design.lines[:start]
    count = len(design.nets) + len(added)
    lines.append(f"NETS {count} ;")
    for net in design.nets:
        if net.name in texts:
            lines += texts[net.name]
        else:
            first, last = design.net_lines[net.name]
            lines += design.lines[first:last]
    for text in added:
        lines += text
    lines += design.lines[end:]
    return lines


def outputs(paths):
    """Output pins of each cell of the liberty files."""
    found = defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*(cell|pin)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    if match[1] == "cell":
                        cell = match[2]
                    else:
                        pin = match[2]
                elif pin and re.match(r"\s*direction\s*:\s*output", line):
                    found[cell].add(pin)
    return found


def center(design, lef, instance):
    x1, y1, x2, y2 = design.cell_box(lef, instance)
    return ((x1 + x2) / 2, (y1 + y2) / 2)


def scratch(args):
    lef = Lef(args.lef)
    design = Def(args.base)
    vias = via_table(lef, design)
    edits = json.load(open(args.edits))
    prune = {(escape(instance), pin) for instance, pin in (item.split("/") for item in args.prune)}
    prune |= {(escape(instance), pin) for instance, pin, _ in edits["connections"]
              if any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.prune_cells)}
    pin_net = {}
    for net in design.nets:
        for pin in net.pins:
            pin_net[pin] = net.name

    gained = defaultdict(list)
    lost = defaultdict(list)
    for instance, pin, net in edits["connections"]:
        key = (escape(instance), pin)
        net = escape(net)
        old = pin_net.get(key)
        if old == net:
            continue
        if old is not None:
            lost[old].append(key)
        gained[net].append(key)
    new = sorted(net for net in gained if net not in design.by_name)

    # patched layout: pins moved, and the pieces of wire on each lost pin taken away
    texts = {}
    removed = {}
    rerouted = []
    kept = {}
    added_pads = {}
    neighbours = Neighbours(design, lef, vias) if prune else None
    for name in sorted(set(gained) | set(lost)):
        if name not in design.by_name:
            continue
        net = design.by_name[name]
        # a net with wire above M3 keeps it, and loses only its pieces on the lost pins
        if lost.get(name) and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.route_whole) \
                and all(layer in LOWER for element in net.elements for layer in element.layers(vias)):
            pieces, pads = list(net.elements), []
            rerouted.append(name)
        else:
            pieces, pads = lost_pieces(design, lef, vias, net, lost[name], prune, neighbours) \
                if lost.get(name) else ([], [])
        for piece in pieces:
            upper = [layer for layer in piece.layers(vias) if layer not in LOWER]
            if upper:
                raise SystemExit(f"{name}: the piece on a lost pin, {piece.text}, reaches {' '.join(upper)}")
        removed[name] = [piece.text for piece in pieces]
        pins = [pin for pin in net.pins if pin not in lost.get(name, [])] + gained.get(name, [])
        kept[name] = [element for element in net.elements if element not in pieces] + pads
        added_pads[name] = [pad.text for pad in pads]
        texts[name] = net.text(pins=pins, elements=kept[name])
    added = [net_text(name, gained[name], "+ USE SIGNAL", []) for name in new]
    with open(args.patched, "w") as handle:
        handle.write("\n".join(replace_nets(design, texts, added)))

    # scratch layout: every present net holds its wiring as special shapes. A net that gains pins
    # gets a branch net from them to the nearest of its own cell pins that has metal on the lowest
    # layer alone. In the scratch layout the net's own pieces on that pin are left out, so that the
    # branch can reach the pin, and their cuts stand as blockages, so that the branch's cuts keep
    # their spacing. The splice gives the branch's wire back to the net.
    branches = {}
    starts = {}
    whole = list(rerouted)
    blockages = []
    dropped = {}
    avoid = {tuple(item.split("/")) for item in args.avoid}
    drivers = {master: set(pins) for master, pins in outputs(args.liberty).items()} if args.liberty else {}
    for name in sorted(gained):
        if name in new:
            continue
        if not kept[name]:
            whole.append(name)
            continue
        pins = gained[name]
        xs, ys = zip(*(center(design, lef, instance) for instance, _ in pins))
        here = (sum(xs) / len(xs), sum(ys) / len(ys))
        others = [pin for pin in design.by_name[name].pins if pin not in lost.get(name, []) and pin[0] != "PIN"
                  and (unescape(pin[0]), pin[1]) not in avoid
                  and all(layer == args.pin_layer for layer, _ in design.pin_shapes(lef, *pin))]
        if not others:
            whole.append(name)
            continue

        def distance(pin):
            # a driver's pin first: its metal is larger, and the net's own wire leaves it more room
            x, y = center(design, lef, pin[0])
            master = design.components[pin[0]][0]
            return (pin[1] not in drivers.get(master, ()), abs(x - here[0]) + abs(y - here[1]))

        start = min(others, key=distance)
        branch = f"{args.prefix}{len(branches) + 1}"
        branches[branch] = name
        starts[name] = start
        gained[branch] = pins + [start]
        pin_shapes = design.pin_shapes(lef, *start)
        dropped[name] = [element for element in kept[name]
                         if any(a == b and touches(p, q) for a, p in element.shapes(lef, vias) for b, q in pin_shapes)]
        for element in dropped[name]:
            blockages += [(layer, rect) for layer, rect in element.shapes(lef, vias)
                          if lef.layers.get(layer, ("",))[0] == "CUT"]

    block_start, block_end = design.sections["BLOCKAGES"]
    lines = design.lines[:block_start]
    lines.append(f"BLOCKAGES {int(design.lines[block_start].split()[1]) + len(blockages)} ;")
    lines += design.lines[block_start + 1:block_end]
    lines += [f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;" for layer, (x1, y1, x2, y2) in blockages]
    start, end = design.sections["SPECIALNETS"]
    lines += design.lines[block_end:start]
    specials = []
    for net in design.nets:
        if net.name in whole:
            continue
        pins = [pin for pin in net.pins if pin not in lost.get(net.name, []) and pin != starts.get(net.name)]
        elements = [element for element in kept.get(net.name, net.elements)
                    if element not in dropped.get(net.name, [])]
        specials.append(special_text(net.name, pins, elements, lef, vias))
    power = design.lines[start + 1:end]
    lines.append(f"SPECIALNETS {int(design.lines[start].split()[1]) + len(specials)} ;")
    lines += power
    for text in specials:
        lines += text
    lines.append("END SPECIALNETS")
    route = new + whole + sorted(branches)
    lines.append(f"NETS {len(route)} ;")
    for name in route:
        pins = gained[name] if name not in whole else \
            [pin for pin in design.by_name[name].pins if pin not in lost.get(name, [])] + gained[name]
        lines += net_text(name, pins, "+ USE SIGNAL", [])
    lines += ["END NETS", "END DESIGN", ""]
    with open(args.scratch, "w") as handle:
        handle.write("\n".join(lines))

    changes = {"new": new,
               "gained": {name: [list(pin) for pin in gained[name]] for name in sorted(starts) + whole},
               "lost": {name: [list(pin) for pin in pins] for name, pins in sorted(lost.items())},
               "removed_pieces": removed, "pads": {name: pads for name, pads in added_pads.items() if pads},
               "branches": branches,
               "starts": {name: list(pin) for name, pin in sorted(starts.items())}, "whole": whole,
               "route": route}
    with open(args.changes, "w") as handle:
        json.dump(changes, handle, indent=1)
        handle.write("\n")
    print(f"nets: {len(new)} new, {len(starts) + len(whole) - len(rerouted)} gain pins "
          f"({len(whole) - len(rerouted)} routed whole), {len(rerouted)} losing pins routed whole again, "
          f"{len(lost)} lose pins, "
          f"{sum(len(pieces) for pieces in removed.values())} pieces taken off lost pins, {len(route)} to route")
    return 0


def splice(args):
    lef = Lef(args.lef)
    patched = Def(args.patched)
    routed = Def(args.routed)
    vias = via_table(lef, patched)
    changes = json.load(open(args.changes))
    wires = defaultdict(list)
    faults = []
    for name in changes["route"]:
        if name not in routed.by_name:
            faults.append(f"{name}: not in the routed scratch layout")
            continue
        target = changes["branches"].get(name, name)
        for element in routed.by_name[name].elements:
            upper = [layer for layer in element.layers(vias) if layer not in LOWER]
            if upper:
                faults.append(f"{target}: new wire {element.text} on {' '.join(upper)}")
            wires[target].append(element)
    if faults:
        print("\n".join(faults), file=sys.stderr)
        return 1
    texts = {}
    summary = {}
    for name, elements in wires.items():
        net = patched.by_name[name]
        texts[name] = net.text(elements=net.elements + elements)
        layers = defaultdict(int)
        for element in elements:
            for layer in element.layers(vias):
                layers[layer] += 1
        summary[name] = dict(sorted(layers.items()))
    with open(args.out, "w") as handle:
        handle.write("\n".join(replace_nets(patched, texts, [])))
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    print(f"spliced the new wires of {len(texts)} nets")
    return 0


def route(args):
    """The scratch layout routed, again with other start pins or wire taken back from lost pins
    wherever the router finds no way into a pin."""
    for attempt in range(1, args.attempts + 1):
        scratch(args)
        result = subprocess.run(args.command_line, shell=True)
        if result.returncode == 0:
            # A branch left in a violation starts from another pin at the next attempt.
            report = open(args.drc).read() if os.path.exists(args.drc) else ""
            changes = json.load(open(args.changes))
            starts = {branch: changes["starts"][net] for branch, net in changes["branches"].items()}
            failed = sorted({name for name in re.findall(r"net:(\S+)", report) if name in starts})
            if not failed or attempt == args.attempts:
                print(f"routed at attempt {attempt}, {report.count('violation type')} violations left")
                return 0
            args.avoid += [f"{unescape(starts[name][0])}/{starts[name][1]}" for name in failed]
            print(f"attempt {attempt}: violations on {' '.join(failed)}, which start elsewhere next")
            continue
        text = open(args.log).read() if os.path.exists(args.log) else ""
        shut = sorted(set(re.findall(r"No access point for (\S+)/(\S+) \(", text)))
        if not shut:
            print(f"the router failed, see {args.log}", file=sys.stderr)
            return 1
        lost = {(instance, pin) for pins in json.load(open(args.changes))["lost"].values() for instance, pin in pins}
        for instance, pin in shut:
            item = f"{instance}/{pin}"
            if (escape(instance), pin) in lost:
                args.prune.append(item)
            else:
                args.avoid.append(item)
        print(f"attempt {attempt}: no way into {' '.join(f'{i}/{p}' for i, p in shut)}")
    print(f"no route in {args.attempts} attempts", file=sys.stderr)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    first = sub.add_parser("scratch", help="the patched layout and the router's scratch layout")
    second = sub.add_parser("route", help="the same, routed by the given command, with retries")
    for each in (first, second):
        each.add_argument("--def", dest="base", required=True)
        each.add_argument("--lef", nargs="+", required=True)
        each.add_argument("--liberty", nargs="*", default=[], help="for the drivers' pins")
        each.add_argument("--edits", required=True, help="JSON of the spare mapping's connections")
        each.add_argument("--patched", required=True)
        each.add_argument("--scratch", required=True)
        each.add_argument("--changes", required=True, help="JSON of the changed nets")
        each.add_argument("--prune", nargs="*", default=[], metavar="INSTANCE/PIN",
                          help="lost pins whose wire goes back to where it joins the rest of its net")
        each.add_argument("--prune-cells", nargs="*", default=[], metavar="PATTERN",
                          help="cells all of whose lost pins are pruned so, such as the spares")
        each.add_argument("--prefix", default="metal_branch_", help="names of the branch nets")
        each.add_argument("--route-whole", nargs="*", default=[], metavar="PATTERN",
                          help="nets that lose pins and are routed again whole where all their wire is on the lower layers")
        each.add_argument("--pin-layer", default="M1", help="layer of the pins that branches start from")
        each.add_argument("--avoid", nargs="*", default=[], metavar="INSTANCE/PIN",
                          help="pins that branches do not start from")
    second.add_argument("--run", dest="command_line", required=True, help="command that routes the scratch layout")
    second.add_argument("--log", required=True, help="the router's log, read for pins it finds no way into")
    second.add_argument("--drc", required=True, help="the router's report of the violations it left")
    second.add_argument("--attempts", type=int, default=4)
    third = sub.add_parser("splice", help="the routed nets' new wires put into the patched layout")
    third.add_argument("--patched", required=True)
    third.add_argument("--routed", required=True)
    third.add_argument("--lef", nargs="+", required=True)
    third.add_argument("--changes", required=True)
    third.add_argument("--out", required=True)
    third.add_argument("--summary", required=True, help="JSON of the new wires of each net by layer")
    args = parser.parse_args()
    return {"scratch": scratch, "route": route, "splice": splice}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
