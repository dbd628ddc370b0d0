"""Writes an eqcheck job that proves a netlist against the reference of the RTL."""

import argparse
import re
import shutil
from pathlib import Path

LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def without_scan_outputs(text, top):
    """The top's scan_out port becomes a plain wire, so that the chains' ends are not compared."""
    head = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in head[1].split(",") if port.strip() != "scan_out"]
    text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
    return re.sub(r"\boutput(\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?scan_out\s*;)", r"wire\1", text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hints", type=Path)
    parser.add_argument("--scan", action="store_true", help="hold scan_en at 0 and leave scan_out uncompared")
    args = parser.parse_args()

    folder = args.folder.resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist.read_text()
    if args.scan:
        netlist = without_scan_outputs(netlist, args.top)
    (inputs / "net.v").write_text(netlist)
    boxes = args.reference.with_name(args.reference.name + ".boxes")
    if args.reference.resolve().parent != inputs:
        shutil.copy(args.reference, inputs / "ref.v")
        shutil.copy(boxes, inputs / "ref.v.boxes")

    findings = args.reference.with_suffix(".findings")
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()} if findings.exists() else set()

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs)}",
        "mode: replace",
        f"golden_x: {'dont_care' if kinds & LOOSE_FINDINGS else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
    ]
    if len(args.clocks) > 1:
        lines.append("control_rule: off")
    if args.scan:
        lines.append("constants: {scan_en: 0}")
    if args.hints:
        shutil.copytree(args.hints, inputs / "hints", dirs_exist_ok=True)
        lines.append("hints: ['in/hints']")
    lines += ["threads: 4", "budget_wall_s: 1800", "report_json: 'report.json'", "log_file: 'eqcheck.log'"]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
