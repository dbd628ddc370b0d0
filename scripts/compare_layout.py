#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from layout_reader import KIT_CELL, PHYSICAL, read_def


def standard_cells(design):
    return {name: place for name, place in design["components"].items()
            if KIT_CELL.search(place[0]) and not PHYSICAL.match(place[0])}


def spoil(source, target, step):
    """A copy in which every step-th standard cell stands one site further east."""
    count = 0
    inside = False
    with open(source) as original, open(target, "w") as copy:
        for line in original:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[:1] == ["-"] and len(words) > 2 and KIT_CELL.search(words[2]) \
                    and not PHYSICAL.match(words[2]) and "PLACED" in words:
                count += 1
                if count % step == 0:
                    at = words.index("PLACED")
                    x = int(words[at + 2])
                    line = line.replace(f"PLACED ( {x} ", f"PLACED ( {x + 54} ", 1)
            copy.write(line)


def net_wires(path):
    """{net: Counter of (layer, wire or via)} of the signal nets in a DEF, a via counted on its cut layer."""
    wires = {}
    inside = False
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not inside:
            inside = words[0] == "NETS"
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if words[0] == "-":
            net = wires.setdefault(words[1].replace("\\", ""), Counter())
            continue
        if words[:2] == ["+", "ROUTED"]:
            words = words[2:]
        elif words[0] == "NEW":
            words = words[1:]
        else:
            continue
        if words[-1] == ";":
            words = words[:-1]
        layer = words[0]
        via = next((w for w in words[1:] if re.match(r"^[A-Za-z]", w) and w not in ("RECT", "MASK", "VIRTUAL")), None)
        if via and layer.startswith("M"):
            layer = "V" + layer[1:]
        net[(layer, " ".join(words))] += 1
    return wires


def layer_changes(start, eco):
    """Nets whose wiring changed on each layer, and the wires and vias taken away and put in there."""
    before, after = net_wires(start), net_wires(eco)
    nets, removed, added = Counter(), Counter(), Counter()
    for net in set(before) | set(after):
        old, new = before.get(net, Counter()), after.get(net, Counter())
        if old == new:
            continue
        gone, came = old - new, new - old
        for layer in {layer for layer, _ in gone} | {layer for layer, _ in came}:
            nets[layer] += 1
        for (layer, _), count in gone.items():
            removed[layer] += count
        for (layer, _), count in came.items():
            added[layer] += count
    layers = sorted(set(layer for layer, _ in (key for wires in before.values() for key in wires)) | set(nets),
                    key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0)))
    return layers, nets, removed, added


def main():
    parser = argparse.ArgumentParser(description="cells that an ECO added, removed, resized or moved")
    parser.add_argument("--start", help="DEF of the start database")
    parser.add_argument("--eco", help="DEF after the ECO")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the start's standard cells")
    parser.add_argument("--list", type=int, default=20, help="names shown of each kind")
    parser.add_argument("--spoil", nargs=2, metavar=("DEF", "COPY"))
    parser.add_argument("--spoil-step", type=int, default=20)
    parser.add_argument("--layers", action="store_true", help="also list the layers whose wires changed")
    args = parser.parse_args()

    if args.spoil:
        spoil(*args.spoil, args.spoil_step)
        return 0

    start = standard_cells(read_def(args.start))
    eco = standard_cells(read_def(args.eco))
    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    kept = set(start) & set(eco)
    resized = sorted(name for name in kept if start[name][0] != eco[name][0])
    moved = sorted(name for name in kept if start[name][1:] != eco[name][1:])

    changed = len(added) + len(removed) + len(set(resized) | set(moved))
    share = 100.0 * changed / len(start) if start else 100.0
    print(f"standard cells at the start {len(start)}, after the ECO {len(eco)}")
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        shown = " ".join(names[:args.list]) + (" ..." if len(names) > args.list else "")
        print(f"{kind:8} {len(names):6}  {shown}")
    if args.layers:
        layers, nets, removed, added = layer_changes(args.start, args.eco)
        print("wires by layer: nets changed, wires and vias taken away, put in")
        for layer in layers:
            print(f"  {layer:4} {nets[layer]:6} {removed[layer]:8} {added[layer]:8}")
        changed_layers = [layer for layer in layers if nets[layer]]
        print(f"layers changed: {' '.join(changed_layers) or 'none'}")
    verdict = "within" if share <= args.limit else "over"
    print(f"changed  {changed:6}  {share:.3f}% of the start's cells, {verdict} the limit of {args.limit}%")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
