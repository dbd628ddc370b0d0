# Eurydome-ICM

Eurydome-ICM is the I/O context manager and timeout array of an NVMe-over-fabrics storage processor.
It keeps up to 4,096 command contexts found by a key, answers inserts, completions and frame events on
three 64-bit request ports, and reports every command that outlives its deadline on an expiry port. It
is built in ASAP7 for a 900 MHz core clock as a top level, `eurydome_icm`, around four copies of one
hardened partition, `icm_shard`, each with four 256x128 SRAMs and four 64x64 register files. An 8-bit
ring on its own 250 MHz clock carries configuration and status.

![eurydome_icm after routing](doc/figures/eurydome_icm_layout.png)

The picture shows the routed top of release 1.0 from run closing-3 (runs/index.rst): the four
partitions in two mirrored pairs, the spine between them and the strip of request, response and expiry
pins along the south edge. Release 1.1 keeps that layout and changes 292 of the top's cells and 250 of
each partition's, beside the ring stations.

## Status

This is release 1.1, commit be71bab. It is release 1.0 after the late change, plus one functional
ECO on both levels: a core-register access on the configuration ring that has no answer by its deadline
(the core clock stopped or very slow) is answered outstanding, and done exactly once when the clock
runs, where release 1.0 answered not_ready and still did it later. A new read-only register in every
ring station (`late`, address 0x02) shows when that access has ended and how. The interface
specification gives the rules under Outstanding ring accesses, and doc/integration.rst what changed at
the ports (nothing at the pins).

One `make signoff` from a clean checkout of commit be71bab with an empty build folder (run closing-4)
rebuilt all three states and gave **SIGNOFF PASS** on all six configurations: `icm_shard`,
`eurydome_icm` (release 1.0), `icm_shard_eco`, `eurydome_icm_eco` (after the late change),
`icm_shard_ring` and `eurydome_icm_ring` (release 1.1). Every check of the project's own passed on each
state in the same run. signoff/pending is empty. `signoff run --release` then passed on both release
1.1 configurations of the same databases (`icm_shard_ring` with 30 checks, `eurydome_icm_ring` with
31), and `make handoff` wrote the views of all three states.

The RTL of release 1.0 is frozen. The late change and release 1.1 are patches in eco/ that make applies
in order to copies of the sources, and scripts on the signed-off databases, so that make still rebuilds
each earlier state as it was. Release 1.1 is not a metal-only ECO, since release 1.0 holds no spare
cells: it adds 148 and removes 102 cells in the partition (1.036%) and adds 165 and removes 127 at the
top (1.881%), and changes M2 to M6 in the partition and M2 to M7 at the top (runs/ring-1.rst).

The release 1.1 column below comes from run closing-4, built from commit be71bab. The release 1.0
column is that of run closing-3 (commit 610922b), which closing-4 rebuilt with the same figures. The
bench rows are from the bench runs of the sign-off command. Figures that rest on the memories'
typical-only views (timing through them, power, IR drop) are estimates.

| target | limit | release 1.1 (closing-4) | release 1.0 (closing-3) | from |
|---|---|---|---|---|
| core clock | 900 MHz (1.111 ns) | partition +20.0 ps setup, top +38.2 ps (SS, extracted) | partition +21.0 ps, top +38.2 ps | sign-off, both levels |
| hold | no negative slack at SS and FF | partition +10.3 ps, top +12.2 ps (FF) | partition +10.2 ps (+9.8 after the late change), top +12.2 ps | sign-off, both levels |
| ring clock, scan shift | 250 MHz, 100 MHz | met in the `func` and `shift` modes at both levels | the same | sign-off, both levels |
| flat timing across both levels | no negative slack | setup +26.7 ps (func SS), hold +10.3 ps (FF) | setup +26.6 ps, hold +10.3 ps | `make check-flat-timing` |
| clock insertion, skew (flat) | 595 ps, 100 ps | 415.9 ps, 48.1 ps | 414.8 ps, 47.0 ps (415.8, 48.0 after the late change) | `make check-clock-insertion` |
| static IR drop | 1% partition, 2% top, 3% in all | partition 0.72%, top 1.11% (worst rail) | partition 0.72%, top 1.11% | sign-off, both levels |
| sustained throughput | 1,990 operations per 1,000 cycles | 2,000 | 2,000 | bench `+test=workload` |
| lookup latency | 12 cycles | 10 worst uncontended, both read phases | the same | bench `+test=directed` and others |
| expiry latency | 128 cycles after the deadline tick | bound asserted on every uncontended expiry | the same | bench `+test=expiry` |
| partition outline | 19,500 to 20,100 um2 | 129.384 x 154.71 um, 20,017 um2, utilization 51.9% | the same | sign-off, `make check-utilization` |
| top outline | at most 98,000 um2 | 293.328 x 330.48 um, 96,939 um2, pair channel 5.39 um | the same | sign-off, `make check-utilization` |
| partition cells | 22,000 planned, as placed | 24,183 routed | 20,134 synthesized with its 8 macros, 24,135 routed (876 hold buffers) | synthesis, routed DEF |
| top cells | 13,000 planned | 15,559 routed | 9,719 synthesized with the 4 partitions, 15,521 routed | synthesis, routed DEF |
| SLVT share | at most 28% | partition 10.6%, top 10.6% | partition 10.7%, top 10.6% | `make check-vt-share` |
| DRC, LVS | clean | no marker in a judged rule at either level | the same | sign-off, both levels |
| scan chains | under 1,200 flops, shift through every chain | 29 chains, longest 887, all shift | the same | `make check-scan` |
| ECO size | at most 3% of a level's cells | partition 250 cells (1.036%), top 292 (1.881%) | late change: 12 cells (0.050%), top unchanged | `make ring-compare`, `make eco-compare` and the top's |
| first TABLE_FULL after the late change | stated | 315 live contexts in a shard with four keys per pair | the same | bench `+test=fill` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels and on
the release 1.1 top, synthesis of both levels, the partition's flow through placement, an equivalence
proof of the placed netlist against the RTL, the early constraint checks of both levels and the
floorplan and scan check, and ends with a line `N passed, N failed`.

`make signoff` rebuilds every level from a clean checkout to GDS in all three states, the late change
and release 1.1 included, runs the sign-off command on the six configurations (signoff/icm_shard.toml,
eurydome_icm.toml, icm_shard_eco.toml, eurydome_icm_eco.toml, icm_shard_ring.toml,
eurydome_icm_ring.toml), then the project's own checks on each state: flat timing and clock insertion
across both levels, SLVT share, utilization and channels, scan shift through every chain, four-state
outputs after reset and the ECOs' layout compares, each beside a spoiled input that it must reject.
Only SIGNOFF PASS counts, and the run ends with one line per configuration and check. `make handoff`
writes the hand-off views of both levels in each state into build/handoff (doc/integration.rst lists
them). `make model` runs the Murphi models (outside CI). `make eco-*` and `make ring-*` run the steps
of the late change and of release 1.1 one by one.

The project needs the installed sign-off command `signoff`, whose SIGNOFF PASS is the only sign-off, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout, and the team's synthesis,
place-and-route, simulation and equivalence tools, which tools/README.rst lists with their versions and
steps. `.ci/run` installs the Debian package rumur for the models. Build results go to `build/`, which
may be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and rtl/macros/ with simulation models of the memories |
| tb/ | self-checking top-level testbench and reference model |
| model/ | Murphi models of the key messages and the shard pipeline |
| constraints/ | SDC of both levels, by mode (`func`, `shift`) |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off stages of both levels |
| scripts/ | GDS merge, floorplan and scan check, the ECO's netlist comparison and layout compare, own checks |
| eco/ | RTL and testbench patches and make rules of the late change and, in eco/ring/, of release 1.1 |
| tools/ | synthesis script, tool commands and their versions |
| designs/, signoff/ | sign-off configurations of both levels in each state, with the specification's limits |
| doc/ | plan, interface specification, design review, integration notes |
| runs/ | table of runs and records of the runs that decided something |

## Open items

signoff/pending is empty, and no target is left open. Points noted and not changed:

- After a ring reset that cuts an outstanding access, the ring does not show whether the access was
  done (it was if two core clock edges had followed its access edge). The host reads the register
  back once the core clock runs, as the interface specification says.
- Release 1.1 routes 412 partition nets again on M2 for 250 changed cells, because the new registers
  join existing `ring_clk` leaf nets and every net of a removed or added cell is routed again. The
  new registers sit on existing clock leaf nets, without a new clock buffer.
- The flow's own timing of the partition, which leaves `scan_en` free, shows -90.6 ps of setup on
  scan-enable paths (-90.3 ps after the late change). Sign-off holds `scan_en` by case analysis in
  each mode, and its slack is positive in both.
- The DRC markers in rules that stock blocks also break rose at the top's added M7 to M8 vias. None
  is in a judged rule.
- Branch coverage of the partition is 99.4% on release 1.0 (309 of 311), 99.0% after the late change
  (308 of 311) and 99.1% on release 1.1 (316 of 319). Two branches left are the ingress store's pointer
  increments, which cannot be taken with the one-entry store that the default depth of 2 gives, since
  both pointers stay at 0. The third, from the late change on, is the bad-request branch of the
  response decode in icm_op_pipe: the late change ties the partition's bad-request flag low, since
  request bits 25:24 are now key bits, so that branch cannot be taken.
- Six mutants survive the bench at the two levels, the same in every state. doc/plan.rst gives for
  each why no port shows it.
- Figures that rest on the memories' typical-only views are estimates.
