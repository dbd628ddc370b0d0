#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CORNER_NAMES = {"SS": "slow", "FF": "fast", "TT": "typical"}


def read_report(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1:]
    return figures


def number(figures, key):
    try:
        return float(figures[key][0])
    except (KeyError, ValueError, IndexError):
        return None


def check_timing(reports):
    failures = []
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10} {'no RC':>6}  (ps)")
    for (mode, corner), figures in reports.items():
        values = [number(figures, key) for key in
                  ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "unannotated_drivers")]
        if None in values:
            failures.append(f"flat_timing  the {CORNER_NAMES.get(corner, corner)} corner in {mode} gave no figures")
            continue
        setup_wns, setup_tns, hold_wns, hold_tns, unannotated = values
        print(f"{mode:6} {corner:6} {setup_wns:10.1f} {setup_tns:11.1f} {hold_wns:9.1f} {hold_tns:10.1f} {int(unannotated):6d}")
        where = f"at the {CORNER_NAMES.get(corner, corner)} corner in {mode}"
        if unannotated > 0:
            failures.append(f"flat_timing  {int(unannotated)} drivers without parasitics {where}")
        if setup_wns < 0:
            failures.append(f"flat_timing  {setup_wns:.0f} ps setup {where} (TNS {setup_tns:.0f} ps)")
        if hold_wns < 0:
            failures.append(f"flat_timing  {hold_wns:.0f} ps hold {where} (TNS {hold_tns:.0f} ps)")
    return failures


def check_clocks(figures, insertion_limit, skew_limit):
    latest = number(figures, "insertion_max_ps")
    earliest = number(figures, "insertion_min_ps")
    sinks = number(figures, "clock_sinks")
    if latest is None or earliest is None or not sinks:
        return ["flat_clock  no clock sinks were measured"]
    skew = latest - earliest
    unread = number(figures, "clock_pins_unread")
    print(f"{int(sinks)} clock pins of flops and macros")
    print(f"insertion {latest:.1f} ps at {figures['insertion_max_ps'][1]} (limit {insertion_limit:g} ps)")
    print(f"earliest  {earliest:.1f} ps at {figures['insertion_min_ps'][1]}")
    print(f"skew      {skew:.1f} ps (limit {skew_limit:g} ps)")
    failures = []
    if unread != 0:
        failures.append(f"flat_clock  the arrival at {unread} clock pins could not be read")
    if latest > insertion_limit:
        failures.append(f"flat_clock  insertion {latest:.0f} ps against {insertion_limit:g} ps at the slow corner")
    if skew > skew_limit:
        failures.append(f"flat_clock  skew {skew:.0f} ps against {skew_limit:g} ps at the slow corner")
    return failures


def main():
    parser = argparse.ArgumentParser(description="judge the flat timing sessions of both levels")
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clocks", action="store_true", help="judge clock insertion and skew instead of slack")
    parser.add_argument("--clock-mode", default="func")
    parser.add_argument("--clock-corner", default="SS")
    parser.add_argument("--insertion-max", type=float, default=595.0)
    parser.add_argument("--skew-max", type=float, default=100.0)
    args = parser.parse_args()

    reports = {}
    failures = []
    for mode in args.modes:
        for corner in args.corners:
            path = args.folder / f"{mode}_{corner}.txt"
            if path.exists():
                reports[mode, corner] = read_report(path)
            else:
                failures.append(f"flat_timing  no session report {path}")

    if args.clocks:
        failures += check_clocks(reports.get((args.clock_mode, args.clock_corner), {}),
                                 args.insertion_max, args.skew_max)
    else:
        failures += check_timing(reports)

    for failure in failures:
        print("FAIL " + failure)
    print("PASS" if not failures else f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
