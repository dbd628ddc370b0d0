#!/usr/bin/env python3
"""Standard cells of a placed or routed DEF by origin, told apart by the instance names that
synthesis and each repair step give."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile|icm_shard)")
KINDS = [
    ("hold buffers", re.compile(r"^hold\d")),
    ("setup and design repair", re.compile(r"^(rebuffer|split|load_slew|wire|max_length|max_cap|remap|fanout)\d")),
    ("port buffers", re.compile(r"^(port_buffer|input|output)\d")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clock_)")),
]


def count(path):
    counts = {name: 0 for name, _ in KINDS}
    counts["synthesized logic and registers"] = 0
    inside = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"] and len(words) > 2:
                name, master = words[1], words[2]
                if PHYSICAL.match(master) or MACRO.match(master):
                    continue
                for kind, pattern in KINDS:
                    if pattern.match(name):
                        counts[kind] += 1
                        break
                else:
                    counts["synthesized logic and registers"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="NAME=DEF")
    args = parser.parse_args()
    for item in args.defs:
        name, path = item.split("=", 1)
        counts = count(path)
        total = sum(counts.values())
        if total == 0:
            print(f"{name}: no standard cells in {path}")
            return 1
        print(f"{name}: {total} cells")
        for kind, number in counts.items():
            print(f"  {kind:34s} {number:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
