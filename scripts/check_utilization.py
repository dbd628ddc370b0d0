#!/usr/bin/env python3
import argparse
import sys

from layout_reader import PHYSICAL, read_def, read_lef_sizes


def core_box(design, sizes):
    """The rows' bounding box, with the top row's height taken from a standard cell."""
    rows = design["rows"]
    cell = next(master for master, *_ in design["components"].values() if sizes[master][2] == "CORE")
    height = round(sizes[cell][1] * design["dbu"])
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + height)


def utilization(design, sizes):
    """Standard cells without fill, tap and decap, and macros, over the core, in percent."""
    dbu = design["dbu"]
    core = core_box(design, sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    cell_area = macro_area = 0.0
    cells = macros = 0
    for master, *_ in design["components"].values():
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            macro_area += width * height
            macros += 1
        elif not PHYSICAL.match(master):
            cell_area += width * height
            cells += 1
    return 100.0 * (cell_area + macro_area) / core_area, core_area, cells, cell_area, macros, macro_area


def box(design, sizes, name):
    master, x, y, orientation = design["components"][name]
    width, height, _ = sizes[master]
    width, height = round(width * design["dbu"]), round(height * design["dbu"])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def channel(first, second):
    """Width of the gap between two boxes that face each other across one axis, in database units."""
    apart_x = max(second[0] - first[2], first[0] - second[2])
    apart_y = max(second[1] - first[3], first[1] - second[3])
    return max(apart_x, apart_y)


def spoil(source, target, drop):
    """A copy without every second logic cell ('cells'), with every logic cell twice ('more-cells'),
    or with the named instance 20 um further north."""
    count = 0
    inside = False
    with open(source) as original, open(target, "w") as copy:
        for line in original:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[:1] == ["-"] and len(words) > 2:
                if drop == "cells" and "_ASAP7_75t_" in words[2] and not PHYSICAL.match(words[2]):
                    count += 1
                    if count % 2:
                        continue
                elif drop == "more-cells" and "_ASAP7_75t_" in words[2] and not PHYSICAL.match(words[2]):
                    copy.write(line.replace(f"- {words[1]} ", f"- {words[1]}_copy ", 1))
                elif words[1] == drop and "(" in words:
                    at = words.index("(")
                    y = int(words[at + 2])
                    line = line.replace(f"( {words[at + 1]} {y} )", f"( {words[at + 1]} {y + 20000} )", 1)
            copy.write(line)


def main():
    parser = argparse.ArgumentParser(description="partition utilization and the channels between partitions")
    parser.add_argument("--def", dest="def_file", help="final DEF of the partition")
    parser.add_argument("--top-def", help="final DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=2.0, help="points either side of the target")
    parser.add_argument("--max", type=float, help="a ceiling in place of the band around the target")
    parser.add_argument("--pair", nargs=2, action="append", default=[], metavar=("SOUTH", "NORTH"))
    parser.add_argument("--channel-max", type=float, default=10.0, help="um")
    parser.add_argument("--spoil", nargs=3, metavar=("DEF", "COPY", "WHAT"),
                        help="WHAT is 'cells', 'more-cells' or an instance to move")
    args = parser.parse_args()

    if args.spoil:
        spoil(*args.spoil)
        return 0

    sizes = read_lef_sizes(args.lef)
    failures = []

    if args.def_file:
        design = read_def(args.def_file)
        unknown = sorted({m for m, *_ in design["components"].values() if m not in sizes})
        if unknown or not design["rows"]:
            failures.append(f"utilization  {args.def_file} has no rows or masters without LEF: {unknown[:3]}")
        else:
            percent, core_area, cells, cell_area, macros, macro_area = utilization(design, sizes)
            goal = f"at most {args.max:g}%" if args.max is not None else f"{args.target:g} +- {args.tolerance:g}%"
            print(f"partition: {percent:.2f}% of a {core_area:.0f} um2 core, {cells} cells of {cell_area:.0f} um2, "
                  f"{macros} macros of {macro_area:.0f} um2 ({goal})")
            if args.max is not None:
                if percent > args.max:
                    failures.append(f"utilization  {percent:.1f}% against {goal}")
            elif abs(percent - args.target) > args.tolerance:
                failures.append(f"utilization  {percent:.1f}% against {goal}")

    if args.top_def:
        design = read_def(args.top_def)
        for south, north in args.pair:
            if south not in design["components"] or north not in design["components"]:
                failures.append(f"channel  {south} or {north} is not in {args.top_def}")
                continue
            width = channel(box(design, sizes, south), box(design, sizes, north)) / design["dbu"]
            print(f"channel between {south} and {north}: {width:.2f} um (at most {args.channel_max:g} um)")
            if width < 0:
                failures.append(f"channel  {south} and {north} overlap by {-width:.2f} um")
            elif width > args.channel_max:
                failures.append(f"channel  {width:.2f} um between {south} and {north}, at most {args.channel_max:g} um")

    if not args.def_file and not args.top_def:
        failures.append("utilization  no layout given")
    for failure in failures:
        print("FAIL " + failure)
    print("PASS" if not failures else f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
