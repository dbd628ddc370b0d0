#!/usr/bin/env python3
"""Checks a metal-only change against its start layout and writes its report."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

from metal_def import Def, Lef, unescape, via_table


def upper_layers(lef, first_metal, first_cut):
    """The layers from the given metal and cut layer up."""
    metals = [name for name in lef.order if lef.layers[name][0] == "ROUTING"]
    cuts = [name for name in lef.order if lef.layers[name][0] == "CUT"]
    return set(metals[metals.index(first_metal):]) | set(cuts[cuts.index(first_cut):])


def net_shapes(net, lef, vias, layers):
    found = Counter()
    for element in net.elements:
        for layer, rect in element.shapes(lef, vias):
            if layer in layers:
                found[(layer, rect)] += 1
    return found


def section_text(design, name):
    start, end = design.sections[name]
    return design.lines[start:end + 1]


def compare(start, final, lef, upper):
    """Faults of the change: components, special nets and the upper layers of every net."""
    faults = []
    if start.components != final.components:
        names = set(start.components) | set(final.components)
        differ = sorted(name for name in names if start.components.get(name) != final.components.get(name))
        faults.append(f"components differ: {len(differ)}, such as {' '.join(differ[:5])}")
    if section_text(start, "SPECIALNETS") != section_text(final, "SPECIALNETS"):
        faults.append("special nets differ")
    start_vias, final_vias = via_table(lef, start), via_table(lef, final)
    for name in sorted(set(start.by_name) | set(final.by_name)):
        before = net_shapes(start.by_name[name], lef, start_vias, upper) if name in start.by_name else Counter()
        after = net_shapes(final.by_name[name], lef, final_vias, upper) if name in final.by_name else Counter()
        if before != after:
            layers = sorted({layer for layer, _ in (before - after) + (after - before)})
            faults.append(f"{unescape(name)}: shapes on {' '.join(layers)} differ")
    return faults


def changed_nets(start, final, lef):
    """Nets whose statement differs, and the layers of the shapes taken away or put in."""
    changed = {}
    start_vias, final_vias = via_table(lef, start), via_table(lef, final)
    everything = set(lef.layers)
    for name in sorted(set(start.by_name) | set(final.by_name)):
        if name in start.by_name and name in final.by_name:
            first, last = start.net_lines[name]
            low, high = final.net_lines[name]
            if start.lines[first:last] == final.lines[low:high]:
                continue
        before = net_shapes(start.by_name[name], lef, start_vias, everything) if name in start.by_name else Counter()
        after = net_shapes(final.by_name[name], lef, final_vias, everything) if name in final.by_name else Counter()
        removed = sorted({layer for layer, _ in before - after})
        added = sorted({layer for layer, _ in after - before})
        changed[name] = (removed, added)
    return changed


def spoil(source, target):
    """A copy in which the first wire on M4 lies one track higher."""
    done = False
    with open(source) as original, open(target, "w") as copy:
        for line in original:
            match = re.match(r"^(\s+(?:\+ ROUTED|NEW) M4 \( )(-?\d+) (-?\d+)( \) \( -?\d+ \* \).*)$", line)
            if match and not done:
                line = f"{match[1]}{match[2]} {int(match[3]) + 48}{match[4]}\n"
                done = True
            copy.write(line)
    if not done:
        raise SystemExit(f"{source} has no wire on M4 to move")


def figures(path):
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            values[words[0]] = words[1]
    return values


def wiring_faults(path):
    faults = defaultdict(list)
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] in ("Open", "DeadEnd", "Ring", "Joint", "Short"):
            faults[words[0]].append(words[1])
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", help="DEF of the start layout")
    parser.add_argument("--final", help="DEF after the change")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--first-metal", default="M4", help="lowest metal layer that must not change")
    parser.add_argument("--first-cut", default="V3", help="lowest cut layer that must not change")
    parser.add_argument("--spoil", nargs=2, metavar=("DEF", "COPY"))
    parser.add_argument("--changes", help="JSON of the changed nets")
    parser.add_argument("--edits", help="JSON of the spare mapping")
    parser.add_argument("--log", help="log of the final session, with the wiring check")
    parser.add_argument("--drc", help="the router's report of violations")
    parser.add_argument("--antenna", help="the antenna report")
    parser.add_argument("--before", help="figures of the start")
    parser.add_argument("--after", help="figures after the change")
    parser.add_argument("--report")
    args = parser.parse_args()

    if args.spoil:
        spoil(*args.spoil)
        return 0

    lef = Lef(args.lef)
    start, final = Def(args.start), Def(args.final)
    upper = upper_layers(lef, args.first_metal, args.first_cut)
    faults = compare(start, final, lef, upper)
    print(f"components, special nets and {' '.join(sorted(upper))}: {len(faults)} faults")
    for fault in faults[:20]:
        print(f"  {fault}")
    if not args.report:
        return 1 if faults else 0

    # the report
    changes = json.load(open(args.changes))
    edits = json.load(open(args.edits))
    changed = changed_nets(start, final, lef)
    expected = {name for name in changes["new"]} | set(changes["gained"]) | set(changes["lost"])
    rerouted = sorted(set(changed) - expected)
    untouched = sorted(expected - set(changed))
    layers = sorted({layer for removed, added in changed.values() for layer in removed + added},
                    key=lambda name: (lef.level(name), name))
    drc = open(args.drc).read().count("violation type")
    antenna = open(args.antenna).read()
    antenna_faults = len(re.findall(r"^\s*Net\b", antenna, re.M))
    wiring = wiring_faults(args.log)
    lost_nets = {unescape(name) for name in changes["lost"]}
    stray = {kind: nets for kind, nets in wiring.items()
             if kind != "DeadEnd" or any(unescape(net) not in lost_nets for net in nets)}
    before, after = figures(args.before), figures(args.after)

    lines = ["Metal-only change of icm_shard", ""]
    used = Counter(item["master"] for item in edits["spares"])
    groups = defaultdict(list)
    for item in edits["spares"]:
        groups[item["group"]].append(item["spare"].split("_", 2)[2])
    lines.append(f"Spares used: {len(edits['spares'])} in {len(groups)} groups.")
    lines += [f"  {master:22} {count:4}" for master, count in sorted(used.items())]
    lines.append("By group:")
    lines += [f"  {group}  {' '.join(sorted(kinds))}" for group, kinds in sorted(groups.items())]
    lines.append("Spares left:")
    lines += [f"  {master:22} {count - used[master]:4}" for master, count in sorted(edits["free"].items())]
    lines += ["", f"Nets changed: {len(changes['new'])} new, {len(changes['gained'])} gained pins, "
              f"{len(changes['lost'])} lost pins ({len(expected)} in all)."]
    lines.append(f"  new: {' '.join(sorted(unescape(name) for name in changes['new']))}")
    lines.append(f"  gained: {' '.join(sorted(unescape(name) for name in changes['gained']))}")
    lines.append(f"  lost: {' '.join(sorted(unescape(name) for name in changes['lost']))}")
    lines.append(f"  rerouted whole, no wire left after the lost pin: "
                 f"{' '.join(sorted(unescape(name) for name in changes['whole'])) or 'none'}")
    lines += ["", f"Layers whose shapes changed: {' '.join(layers)}."]
    lines.append(f"Nets whose wiring changed: {len(changed)}; of them not among the changed nets: "
                 f"{' '.join(unescape(name) for name in rerouted) or 'none'}.")
    if untouched:
        lines.append(f"Changed nets with the same statement as before: {' '.join(unescape(n) for n in untouched)}.")
    lines += ["", "Checks:",
              f"  components, special nets and {' '.join(sorted(upper, key=lef.level))} as at the start: "
              f"{'yes' if not faults else 'no, ' + str(len(faults)) + ' faults'}",
              f"  router's DRC of the whole layout: {drc} violations",
              f"  antenna check: {antenna_faults} nets",
              "  wiring check: " + (", ".join(f"{len(nets)} {kind}" for kind, nets in sorted(wiring.items())) or "clean")
              + (", dead ends only on nets that lost pins" if wiring and not stray else "")]
    lines += ["", "Timing (ps): start, after the change"]
    for key in ("setup_wns_slow_ps", "setup_tns_slow_ps", "hold_wns_slow_ps", "hold_tns_slow_ps",
                "setup_wns_fast_ps", "setup_tns_fast_ps", "hold_wns_fast_ps", "hold_tns_fast_ps"):
        lines.append(f"  {key:20} {before.get(key, '-'):>8} {after.get(key, '-'):>8}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    failed = faults or rerouted or drc or antenna_faults or stray
    print(f"report in {args.report}; {'checks failed' if failed else 'checks passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
