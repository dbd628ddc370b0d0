#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

SCAN_PERIOD_NS = 10.0
PATTERN_BITS = 96
PARTITION_CHAINS = 6
PARTITION_INSTANCES = 4

VT_SUFFIX = re.compile(r"(_ASAP7_75t)_(L|SL)\b")
CHAIN_LINE = re.compile(r"^chain (\d+) clock (\S+) length (\d+)")


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            current = int(match.group(1))
            chains[current] = {"clock": match.group(2), "length": int(match.group(3)), "members": []}
        elif line.strip() and current is not None:
            chains[current]["members"].append(line.strip())
    for number, chain in chains.items():
        if len(chain["members"]) != chain["length"]:
            sys.exit(f"chain {number}: {len(chain['members'])} registers listed against a length of {chain['length']}")
    return chains


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def instance_text(netlist, name):
    match = re.search(r"\s" + re.escape(verilog_name(name).rstrip()) + r"\s*\((.*?)\);", netlist, re.S)
    if not match:
        sys.exit(f"no instance {name} in the netlist")
    return match


def bypass_register(netlist, chain):
    """A spoiled copy: the register after the middle one takes its scan input from the middle one's
    scan input, so the chain is one register short and inverted."""
    middle = len(chain["members"]) // 2
    skipped = instance_text(netlist, chain["members"][middle])
    source = re.search(r"\.SI\(([^()]*?)\)", skipped.group(1)).group(1)
    following = instance_text(netlist, chain["members"][middle + 1])
    patched = re.sub(r"\.SI\([^()]*?\)", f".SI({source})", following.group(0), count=1)
    print(f"spoiled: {chain['members'][middle + 1]} now takes {source}, bypassing {chain['members'][middle]}")
    return netlist[:following.start()] + patched + netlist[following.end():]


def module_ports(netlist, module):
    body = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule", netlist, re.S)
    if not body:
        sys.exit(f"no module {module} in the netlist")
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body.group(1)):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def expected_lengths(partition, top):
    if top is None:
        return {number: chain for number, chain in partition.items()}
    lengths = {}
    for instance in range(PARTITION_INSTANCES):
        for number, chain in partition.items():
            bit = PARTITION_CHAINS * instance + number
            extra = top[bit]["length"] if bit in top else 0
            lengths[bit] = {"clock": chain["clock"], "length": chain["length"] + extra}
    for bit, chain in top.items():
        lengths.setdefault(bit, chain)
    return lengths


def write_bench(path, module, ports, chains, seed):
    width = max(chains) + 1
    generator = random.Random(seed)
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + PATTERN_BITS
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines += [f"  logic clk = 0;", "  logic ring_clk = 0;", "  logic rst_n = 0;", "  logic ring_rst_n = 0;",
              "  logic scan_en = 0;", f"  logic [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;", ""]
    connections = []
    for name, (direction, bus) in ports.items():
        if name in ("clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(f"    {c}" for c in connections))
    lines += ["  );", ""]

    # both clocks shift at the scan period and in phase
    lines += [f"  always #({SCAN_PERIOD_NS / 2}) clk = ~clk;", f"  always #({SCAN_PERIOD_NS / 2}) ring_clk = ~ring_clk;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  int length [{width}];")
    lines.append(f"  bit [CYCLES-1:0] pattern [{width}];")
    lines += ["  int errors = 0;", "  int checked = 0;", ""]
    lines.append("  initial begin")
    for bit, chain in sorted(chains.items()):
        bits = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"    length[{bit}] = {chain['length']};")
        lines.append(f"    pattern[{bit}] = {cycles}'b{bits[::-1]};")
    lines += [
        "",
        "    // both resets, then shift with scan_en held at 1",
        "    repeat (4) @(negedge clk);",
        "    rst_n = 1;",
        "    ring_rst_n = 1;",
        "    repeat (2) @(negedge clk);",
        "    scan_en = 1;",
        "",
        "    // A bit driven before shift edge k leaves the chain after edge k + length - 1.",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clk);",
        f"      for (int bit_index = 0; bit_index < {width}; bit_index++) begin",
        "        int sent;",
        "        sent = cycle - length[bit_index];",
        "        if (sent >= 0) begin",
        "          checked++;",
        "          if (scan_out[bit_index] !== pattern[bit_index][sent]) begin",
        "            errors++;",
        "            if (errors <= 20) begin",
        "              $error(\"chain %0d, shift %0d: scan_out %b where bit %0d of the pattern, %b, was due\",",
        "                     bit_index, cycle, scan_out[bit_index], sent, pattern[bit_index][sent]);",
        "            end",
        "          end",
        "        end",
        "        scan_in[bit_index] = pattern[bit_index][cycle];",
        "      end",
        "    end",
        "",
        f"    $display(\"{len(chains)} chains, longest {longest}, %0d bits checked, %0d wrong\", checked, errors);",
        "    if (errors != 0) begin",
        "      $error(\"SCAN SHIFT FAIL\");",
        "    end else begin",
        "      $display(\"SCAN SHIFT PASS\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan shift bench of a stitched netlist")
    parser.add_argument("--netlist", required=True, help="netlist of the level under test")
    parser.add_argument("--partition-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--chains", required=True, help="the partition's chain order file")
    parser.add_argument("--top-chains", help="the top's own chain order file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spoil", action="store_true", help="bypass one register of chain 0")
    args = parser.parse_args()

    partition = read_chains(args.chains)
    top = read_chains(args.top_chains) if args.top_chains else None
    if top is None and args.partition_netlist:
        sys.exit("the top needs its own chain order file")
    args.out.mkdir(parents=True, exist_ok=True)

    # The kit's models hold RVT names only, and the flavours differ in timing alone.
    netlists = [args.netlist] + ([args.partition_netlist] if args.partition_netlist else [])
    copies = []
    for index, netlist in enumerate(netlists):
        text = VT_SUFFIX.sub(r"\1_R", Path(netlist).read_text())
        if args.spoil and netlist == netlists[-1]:
            text = bypass_register(text, partition[0])
        copy = args.out / f"netlist{index}.v"
        copy.write_text(text)
        copies.append(copy)

    chains = expected_lengths(partition, top)
    ports = module_ports(copies[0].read_text(), args.top)
    bus = re.match(r"\[(\d+):(\d+)\]", ports.get("scan_out", ("output", ""))[1] or "[0:0]")
    missing = sorted(set(range(int(bus.group(2)), int(bus.group(1)) + 1)) - set(chains))
    if missing:
        sys.exit(f"scan_out bits {missing} of {args.top} belong to no chain in the order files")
    write_bench(args.out / "scan_shift_tb.sv", args.top, ports, chains, args.seed)
    (args.out / "files.f").write_text("\n".join(str(c) for c in copies + [args.out / "scan_shift_tb.sv"]) + "\n")
    print(f"{len(chains)} chains, lengths {', '.join(str(c['length']) for _, c in sorted(chains.items()))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
