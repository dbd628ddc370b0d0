#!/usr/bin/env python3
import argparse
import re
import sys

from layout_reader import KIT_CELL, PHYSICAL, read_def


def spoil(source, target):
    """A copy in which every second logic cell is turned to its SLVT flavour."""
    count = 0
    with open(source) as original, open(target, "w") as copy:
        inside = False
        for line in original:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[:1] == ["-"] and len(words) > 2 and KIT_CELL.search(words[2]) \
                    and not PHYSICAL.match(words[2]):
                count += 1
                if count % 2:
                    line = line.replace(words[2], KIT_CELL.sub("_ASAP7_75t_SL", words[2]), 1)
            copy.write(line)


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in each level's final layout")
    parser.add_argument("--def", dest="defs", nargs="+", default=[], metavar="LEVEL=DEF")
    parser.add_argument("--limit", type=float, default=28.0, help="percent of cells")
    parser.add_argument("--spoil", nargs=2, metavar=("DEF", "COPY"))
    args = parser.parse_args()

    if args.spoil:
        spoil(*args.spoil)
        return 0

    failures = [] if args.defs else ["slvt_share  no layout given"]
    for entry in args.defs:
        level, _, path = entry.partition("=")
        try:
            components = read_def(path)["components"]
        except OSError as error:
            failures.append(f"slvt_share  {level}: {error}")
            continue
        masters = [master for master, *_ in components.values()
                   if KIT_CELL.search(master) and not PHYSICAL.match(master)]
        slvt = sum(master.endswith("_SL") for master in masters)
        share = 100.0 * slvt / max(len(masters), 1)
        flavours = {vt: sum(re.search(rf"_{vt}$", m) is not None for m in masters) for vt in ("R", "L", "SL")}
        print(f"{level}: {share:.1f}% SLVT of {len(masters)} cells (R {flavours['R']}, L {flavours['L']}, "
              f"SL {flavours['SL']}), limit {args.limit:g}%")
        if not masters:
            failures.append(f"slvt_share  {level}: no cells in {path}")
        elif share > args.limit:
            failures.append(f"slvt_share  {share:.1f}% of {level} cells, limit {args.limit:g}%")

    for failure in failures:
        print("FAIL " + failure)
    print("PASS" if not failures else f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
