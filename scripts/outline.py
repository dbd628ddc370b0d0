#!/usr/bin/env python3
import argparse
import math

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
SRAM = (16.72, 84.0)
REGFILE = (8.36, 28.0)
MACRO_AREA = 4 * SRAM[0] * SRAM[1] + 4 * REGFILE[0] * REGFILE[1]

# the row of four SRAMs with two 20 um channels, and the register file block under it
MIN_WIDTH = 4 * SRAM[0] + 2 * 20.0
MIN_HEIGHT = SRAM[1] + 2 * REGFILE[1] + 4 * 2.0


def main():
    parser = argparse.ArgumentParser(description="Core outline of the partition from its cell area.")
    parser.add_argument("--cell-area", type=float, required=True,
                        help="standard cell area as routed in um2 (scan, hold buffers and clock tree included)")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=1.2, help="core height over width")
    args = parser.parse_args()

    area = (args.cell_area + MACRO_AREA) / args.utilization
    width = math.sqrt(area / args.aspect)
    height = width * args.aspect
    width = round(width / SITE_WIDTH) * SITE_WIDTH
    height = round(height / ROW_HEIGHT) * ROW_HEIGHT
    print(f"macros {MACRO_AREA:.1f} um2 + cells {args.cell_area:.1f} um2 at {100 * args.utilization:g}%: "
          f"core {area:.0f} um2")
    print(f"CORE_WIDTH = {width:.3f}")
    print(f"CORE_HEIGHT = {height:.3f}")
    if width < MIN_WIDTH or height < MIN_HEIGHT:
        print(f"the macros need at least {MIN_WIDTH:.2f} x {MIN_HEIGHT:.2f} um")
        return 1
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
