# Eurydome-ICM

Eurydome-ICM is the I/O context manager and timeout array of an NVMe-over-fabrics storage processor.
It keeps up to 4,096 command contexts found by a key, answers inserts, completions and frame events on
three 64-bit request ports, and reports every command that outlives its deadline on an expiry port. It
is built in ASAP7 as a top level, `eurydome_icm`, around four copies of one hardened partition,
`icm_shard`, each with four 256x128 SRAMs and four 64x64 register files, in two speed grades of one
function: release 1.1 with a 900 MHz core clock and release 2.0 with a 1 GHz core clock. Release 2.1
is the 1 GHz part with spare cells at both levels, signed off, and a first change made in metal alone,
not signed off. Release 2.2 is release 2.1's function with two faults of the RTL mended, in the
allocator and in the register crossings, laid out again at both levels and signed off. Release 2.3 is
release 2.2 with register crossings that take the other clock domain's reset only through
synchronizers, laid out again at both levels and signed off. Release 2.4 is release 2.3 with register
crossings whose halves take their own domain's reset through a synchronizer of their own clock too,
and ring stations that act on no byte sent after a ring reset falls, laid out again at both levels and
signed off. An 8-bit ring on its own 250 MHz clock carries configuration and
status.

![eurydome_icm after routing](doc/figures/eurydome_icm_r24_layout.png)

The picture shows the routed top of release 2.4 from run r24-3 (runs/index.rst, `make r24-top-image`):
the four partitions in two mirrored pairs, the spine between them and the strip of request, response
and expiry pins along the south edge. Every release keeps that floorplan, the pins and the macro places.
Release 1.1 changes 292 of the top's cells and 250 of each partition's beside the ring stations, and
releases 2.0 to 2.4 are placed and routed anew at both levels.

## Status

Releases 1.0 to 2.0 stand at commit 5592180. Run closing-7, one `make signoff` of the six states of
the build from a clean checkout of commit f6e6912, gave **SIGNOFF PASS** on all twelve configurations
(releases 1.0 to 2.0, release 2.1's base and release 2.2), and every check of the project's own passed
on each state, in 2 hours 17 minutes (runs/closing-7.rst). runs/signoff.csv came out unchanged, so the
earlier states were rebuilt as closing-6 left them. Figures of releases 1.0 to 2.0 below are those of
closing-5 (runs/closing-5.rst), which closing-6 and closing-7 repeated.

**Release 1.1, 900 MHz.** Release 1.0 after the late change, plus one functional ECO on both levels:
a core-register access on the configuration ring that has no answer by its deadline (the core clock
stopped or very slow) is answered outstanding, and done exactly once when the clock runs. A read-only
register in every ring station (`late`, address 0x02) shows when that access has ended and how. The
interface specification gives the rules under Outstanding ring accesses. Its configurations are
`icm_shard_ring` and `eurydome_icm_ring`. The RTL of release 1.0 is frozen, and the late change and
release 1.1 are patches in eco/ that make applies in order to copies of the sources, with scripts on
the signed-off databases (runs/ring-1.rst).

**Release 2.0, 1 GHz.** The release 1.1 function with the core clock at 1.0 ns, laid out anew at both
levels in the release 1.1 outlines, with the same pins, memories and cycle counts
(`icm_shard_1ghz`, `eurydome_icm_1ghz`). Timed at 1.0 ns, the release 1.1 layouts missed by up to
51 ps in four classes of partition paths and on the top's request inputs (runs/grade-gap.rst).
Synthesis at 1.0 ns at the higher effort and the partition's pin budgets derived from the spine's
delays closed every class without an RTL change (runs/grade-1.rst), so grade/ holds no patch.
`signoff run --release` passed on both 1 GHz configurations of closing-5's databases (`icm_shard_1ghz`
with 29 checks, `eurydome_icm_1ghz` with 30; runs/closing-5.rst). The plan gives the grade's
targets under Speed grade 1 GHz, and doc/integration.rst what differs for an integrator. `make
handoff` wrote the views of all four states.

**Release 2.1, 1 GHz with spare cells.** Its base lays both levels of the 1 GHz grade out again with
35 spare groups in each partition and 30 at the top (420 and 360 spares, 1.9% and 2.4% of the cells),
and times `scan_en` at the shift rate in `shift` (doc/plan.rst, Release 2.1). The base is signed off:
**SIGNOFF PASS** on `icm_shard_spare` and `eurydome_icm_spare`, judged on closing-6's layouts after
commit a4d8d67 removed two stale pending rows and commit 055b9c3 made the top's run wait for the
partition's, and every own check of the base passed in closing-6.

Its metal state lets a ring write clear the shard's monitoring registers (the interface
specification, Clearing the monitoring registers), wired through 69 of the partition's spares on M1 to
M3 alone (runs/metal-3.rst, runs/metal-4.rst). Release 2.2 does not need it, so from commit 82ab780 it
is outside the build and CI. Its scripts (eco/metal.mk, flow/metal_*.tcl, flow/top_metal.tcl,
scripts/spare_map.py, metal_def.py, metal_wires.py and metal_check.py) stay in the tree and run at
commit de90b3b. It is **not signed off**: it meets setup and hold, routes
and passes DRC and LVS, but nine pins of one net exceed the slew limit, so `icm_shard_metal` is open on
electrical and `eurydome_icm_metal` on its level check, which reads the partition's run (SIGNOFF OPEN at
both levels), and every own check of the metal state passes. signoff/pending lists
both. Its figures come from sign-off runs with `--record` and the own checks on the layouts of commit
7189348 (run metal-4), made on a base whose DEF at both levels equals closing-6's byte for byte.
`signoff run --release` was not run on the metal configurations, which are open.

**Release 2.2, 1 GHz.** Release 2.1's function, its clearing writes included, with two faults of the
RTL mended in all four shards and in every register crossing (runs/r22-1.rst, the plan's Release
2.2). An insert was answered TABLE_FULL with free contexts, because near full the allocator visited
words whose only allocatable indices it had already reserved and left its offer empty, which the
shard took for a full table. A reset of one clock domain could reach a crossing half's two toggles at
different edges, so the half repeated its last access, or ended a frame with ack and another
access's data. Both levels are laid out again with the base's spare groups, floorplan and flow
(`icm_shard_r22`, `eurydome_icm_r22`). **SIGNOFF PASS** at both levels, first on the layouts of commit
82ab780 (run r22-1) and then in closing-7, one `make signoff` of all six states of the build from a
clean checkout of commit f6e6912, which gave SIGNOFF PASS on all twelve configurations and passed every
own check, the crossing bench and its rejection of release 2.1's crossing included, in 2 hours 17
minutes (runs/closing-7.rst). It rebuilt every layout byte for byte. `signoff run --release` passed on
both release 2.2 configurations (29 and 30 checks). Its crossings still let the other domain's reset
reach a half at no edge of the half's clock, through their asynchronous clears and strobe gates, so a
reset alone can repeat a write, leave one done in part or end a frame with another access's answer.
Release 2.3 mends that.

**Release 2.3, 1 GHz.** Release 2.2 with register crossings in which each half takes only its own
domain's reset, at its own clock's edges, and the other domain's reset as a reset request through a
synchronizer, held until the half echoes it. Request and acknowledge return to zero, so a reset only
lowers them (runs/r23-1.rst, the plan's Release 2.3). Some ring counts changed, and the interface
specification gives them. Both levels are laid out again with release 2.2's floorplan, spare groups and
flow (`icm_shard_r23`, `eurydome_icm_r23`). **SIGNOFF PASS** at both levels in run r23-1, on the
layouts that commit 5c0a1ac builds, judged with the benches and configurations of commit 7fac3b0: the
partition with 28 checks (setup +68.0 ps, hold +9.3 ps) and the top with 29 (+43.6 ps, +13.3 ps).
Every own check passed on those layouts. The crossing's check (`make check-crossing-reset-r23`) passes
and rejects release 2.2's crossing, and the netlist check of reset domain crossings (`make
check-reset-crossing-r23`) passes on both levels and rejects release 2.2's netlists. Neither `make
signoff` from a clean checkout nor `signoff run --release` has been run on this state. Its halves take
their own domain's reset straight from the reset synchronizer, whose output asserts at no edge of
their clock, so two of a half's flops can take it an edge apart and the half can strobe its last
access again in the reset's first cycle, with an answer from registers already in reset. Release 2.4
mends that.

**Release 2.4, 1 GHz.** Release 2.3 with register crossings whose halves take their own domain's
reset through a two-flop synchronizer of their own clock, as do the ring station, the registers behind
each crossing and the top's tick generator, so all of them take a reset at one timed edge. The ring
half's view of a core reset falls with `rst_n` and rises only once the ring half has echoed the reset's
request. A station starts a core-register access two `ring_clk` edges after the access's last byte,
so no byte sent after `ring_rst_n` falls reaches a core register (the plan's Release 2.4). The halves
take and leave each reset two edges later than in release 2.3, and the interface specification gives
the ring counts that moved. Both levels are laid out again with release 2.3's floorplan, spare groups
and flow (`icm_shard_r24`, `eurydome_icm_r24`). **SIGNOFF PASS** at both levels in run r24-3, on the
layouts that commit e0416e1 builds, judged with the bench of commit c4a6021: the partition with 29
checks (setup +49.9 ps, hold +9.8 ps) and the top with 30 (+86.2 ps, +2.5 ps), both with the record
check (runs/r24-3.rst). Every own check passed on those layouts. The crossing's check (`make
check-crossing-reset-r24`) passes, and rejects release 2.3's crossing and release 2.4's as first
written. The netlist check, now with each domain's own reset, passes on both levels and rejects
release 2.3's netlists. `signoff run --release` passed on both release 2.4 configurations of these
layouts (29 and 30 checks). No `make signoff` from a clean checkout has been run on this state.
Runs r24-1 and r24-2 signed off release 2.4 before its stations were mended (runs/r24-1.rst,
runs/r24-2.rst).

| release 2.1 | base (closing-6) | metal state (metal-4) |
|---|---|---|
| `icm_shard` sign-off | SIGNOFF PASS, 28 checks; setup +96.7 ps (SS), hold +10.2 ps (FF), power 70.3 mW, IR drop 0.80% | SIGNOFF OPEN, 28 checks pass (frozen, equivalence, LVS, routing and DRC among them); setup +67.4 ps (SS), hold +10.2 ps (FF), power 70.3 mW, IR drop 0.80%; electrical open: slew up to 0.369 ns on nine pins of one net against 0.32 ns |
| `eurydome_icm` sign-off | SIGNOFF PASS, 29 checks; setup +89.0 ps (SS), hold +4.1 ps (FF), block power 288.5 mW, IR drop 1.23% | SIGNOFF OPEN, 29 checks pass; setup +89.0 ps (SS), hold +4.1 ps (FF), block power 288.5 mW, IR drop 1.23%; the level check stays open on the partition's run |
| flat timing, both levels | setup +80.8 ps (func SS), hold +6.8 ps (SS), +10.2 ps (FF) | setup +67.5 ps (func SS), hold +7.3 ps (SS), +10.2 ps (FF) |
| clock insertion, skew (flat) | 421.2 ps, 57.6 ps | 421.2 ps, 57.6 ps |
| SLVT share | partition 2.8%, top 2.4% | no cell changed |
| utilization, scan | 51.76%, 29 chains (longest 894) all shift | the same; every chain shifts, and the top's layout compare finds no cell or layer changed |
| spares | partition 420 in 35 groups (1.9% of 22,580 cells), top 360 in 30 groups (2.4% of 15,232) | 69 partition spares used (351 left), none at the top; 128 nets changed; shapes changed on M1, V1, M2, V2 and M3 only |

Figures that rest on the memories' typical-only views (timing through them, power, IR drop) are
estimates. The bench rows are from the bench runs of the sign-off command.

| target | limit | release 1.1 (closing-4, 900 MHz) | release 2.0 (closing-5, 1 GHz) | release 2.1 base (closing-6, 1 GHz) | release 2.2 (r22-1, 1 GHz) | release 2.3 (r23-1, 1 GHz) | release 2.4 (r24-3, 1 GHz) | from |
|---|---|---|---|---|---|---|---|---|
| core clock | 900 MHz (1.111 ns); 1 GHz (1.000 ns) | partition +20.0 ps setup, top +38.2 ps (SS, extracted) | partition +52.4 ps, top +58.6 ps | partition +96.7 ps, top +89.0 ps | partition +74.2 ps, top +81.8 ps | partition +68.0 ps, top +43.6 ps | partition +49.9 ps, top +86.2 ps | sign-off, both levels |
| hold | no negative slack at SS and FF | partition +10.3 ps, top +12.2 ps (FF) | partition +11.5 ps, top +13.3 ps | partition +10.2 ps, top +4.1 ps | partition +10.1 ps, top +10.2 ps | partition +9.3 ps, top +13.3 ps | partition +9.8 ps, top +2.5 ps | sign-off, both levels |
| ring clock, scan shift | 250 MHz, 100 MHz | met in the `func` and `shift` modes at both levels | the same | the same; `scan_en` timed at the shift rate, shift setup +381.6 ps and +405.2 ps | the same; shift setup +333.7 ps and +372.2 ps | the same; shift setup +248.2 ps and +403.4 ps | the same; shift setup +368.6 ps and +446.4 ps | sign-off, both levels |
| flat timing across both levels | no negative slack | setup +26.7 ps (func SS), hold +10.3 ps (FF) | setup +45.1 ps, hold +11.5 ps | setup +80.8 ps, hold +6.8 ps (SS) | setup +68.6 ps, hold +28.5 ps (SS), +10.1 ps (FF) | setup +33.4 ps (func SS), hold +23.1 ps (SS), +10.4 ps (FF) | setup +42.5 ps (func SS), hold +23.0 ps (SS), +9.4 ps (FF) | `make check-flat-timing` |
| clock insertion, skew (flat) | 595 ps, 100 ps | 415.9 ps, 48.1 ps | 437.0 ps, 65.4 ps | 421.2 ps, 57.6 ps | 423.3 ps, 54.1 ps | 423.1 ps, 50.7 ps | 413.5 ps, 55.5 ps | `make check-clock-insertion` |
| static IR drop | 1% partition, 2% top per rail; macros at 5 and 2 mW (1 GHz: 5.56 and 2.23 mW) | partition 0.72%, top 1.11% (worst rail) | partition 0.80%, top 1.23% | partition 0.80%, top 1.23% | partition 0.80%, top 1.23% | partition 0.80%, top 1.23% | partition 0.80%, top 1.23% | sign-off, both levels |
| power, sustained workload | none | partition 63.2 mW, block 259.6 mW | partition 70.1 mW, block 287.6 mW | partition 70.3 mW, block 288.5 mW | partition 70.3 mW, block 288.6 mW | partition 70.3 mW, block 288.5 mW | partition 70.2 mW, block 288.5 mW | sign-off, both levels |
| sustained throughput | 1,990 operations per 1,000 cycles | 2,000 | 2,000 | 2,000 | 2,000 | 2,000 | 2,000 | bench `+test=workload` |
| lookup latency | 12 cycles | 10 worst uncontended, both read phases | the same cycles | the same cycles | 10 worst uncontended, both read phases | 10 worst uncontended, both read phases | 10 worst uncontended, both read phases | bench `+test=directed` and others |
| expiry latency | 128 cycles after the deadline tick | bound asserted on every uncontended expiry | the same | the same | the same | the same | the same | bench `+test=expiry` |
| partition outline | 19,500 to 20,100 um2; 1 GHz: utilization at most 55% | 129.384 x 154.71 um, 20,017 um2, utilization 51.9% | the same outline, utilization 51.5% | the same outline, utilization 51.76% with the spares | the same outline, utilization 52.06% with the spares | the same outline, utilization 52.16% with the spares | the same outline, utilization 51.63% with the spares | sign-off, `make check-utilization` |
| top outline | at most 98,000 um2 | 293.328 x 330.48 um, 96,939 um2, pair channel 5.39 um | the same | the same | the same | the same | the same | sign-off, `make check-utilization` |
| partition cells | 22,000 planned, as placed | 20,182 synthesized, 24,183 routed | 19,569 synthesized, 22,227 routed (1,002 hold and 1,218 repair buffers) | 19,569 synthesized, 22,580 routed with 420 spares | 20,438 synthesized, 23,560 routed with 420 spares | 19,521 synthesized, 22,587 routed with 420 spares | 19,447 synthesized, 22,429 routed with 420 spares | synthesis, `scripts/cell_counts.py` |
| top cells | 13,000 planned | 9,687 synthesized with the 4 partitions, 15,559 routed | 9,307 synthesized, 14,598 routed (1,519 hold and 3,133 repair buffers) | 9,307 synthesized, 15,232 routed with 360 spares | 9,402 synthesized, 15,510 routed with 360 spares | 9,428 synthesized, 15,343 routed with 360 spares | 9,437 synthesized, 15,756 routed with 360 spares | synthesis, `scripts/cell_counts.py` |
| SLVT share | at most 28% | partition 10.6%, top 10.6% | partition 1.1%, top 11.2% | partition 2.8%, top 2.4% | partition 1.8%, top 7.0% | partition 4.1%, top 4.2% | partition 2.7%, top 4.5% | `make check-vt-share` |
| DRC, LVS | clean | no marker in a judged rule at either level | the same | the same | the same | the same | the same | sign-off, both levels |
| scan chains | under 1,200 flops, shift through every chain | 29 chains, longest 887, all shift | the same | 29 chains, longest 894, all shift | 29 chains, longest 896, all shift; the crossings' toggles are not scanned | 29 chains, longest 897, all shift; the crossings' flops are on the chains | 29 chains, longest 897, all shift | `make check-scan` |
| ECO size | at most 3% of a level's cells | partition 250 cells (1.036%), top 292 (1.881%) | not an ECO | metal state: 69 spares wired, no cell added, removed, moved or resized | not an ECO | not an ECO | not an ECO | `make ring-compare` and the top's |
| first TABLE_FULL after the late change | stated | 315 live contexts in a shard with four keys per pair | 335 with the bench at 1.0 ns | 335, the grade's bench | 267 with release 2.2's bench (shards 330, 331, 366 and 267) | 267, the same bench and draw as release 2.2 | 267, the same bench and draw as release 2.2 | bench `+test=fill` |

The release 1.0 figures are those of run closing-3 (commit 610922b), which closing-4 rebuilt with the
same figures (runs/closing-4.rst). The ECO rows of release 1.1 and the hold and repair counts of release
2.0 are from runs ring-1 and grade-1. closing-5 rebuilt the 1 GHz layouts byte for byte, so grade-1's
counts are closing-5's. The release 2.1 column is that of closing-6 and of the base's second
sign-off runs on its layouts, and the metal state's figures are in the release 2.1 table above. The
release 2.2 column is that of run r22-1 (the layouts of commit 82ab780), which closing-7 rebuilt with
the same figures. The release 2.3 column is that of run r23-1 (runs/r23-1.rst) and of the own checks
on its layouts, and the release 2.4 column that of run r24-3 (runs/r24-3.rst) and of the own checks on
its layouts.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels and on
the release 1.1 top, its lock, design and bench checks on both 1 GHz configurations, lock and design
checks of both configurations of release 2.1's base and of releases 2.2 and 2.3, lock, design, bench,
coverage and mutant checks of both release 2.4 configurations on the patched bench, the crossing
benches of releases 2.2 to 2.4, each beside the release before it, whose crossing it must reject (and
release 2.4's beside its crossing as first written), synthesis of both levels, the partition's flow
through placement, an equivalence
proof of the placed netlist against the RTL, the early constraint checks of both levels and the
floorplan and scan check, and ends with a line `N passed, N failed`.

`make signoff` rebuilds every level from a clean checkout to GDS in eight states (release 1.0, the
late change, release 1.1, the 1 GHz grade, release 2.1's base and releases 2.2 to 2.4), runs the
sign-off command on their sixteen configurations (signoff/icm_shard.toml, eurydome_icm.toml,
icm_shard_eco.toml, eurydome_icm_eco.toml, icm_shard_ring.toml, eurydome_icm_ring.toml,
icm_shard_1ghz.toml, eurydome_icm_1ghz.toml, icm_shard_spare.toml, eurydome_icm_spare.toml,
icm_shard_r22.toml, eurydome_icm_r22.toml, icm_shard_r23.toml, eurydome_icm_r23.toml,
icm_shard_r24.toml, eurydome_icm_r24.toml), then the
project's own checks on each state: flat timing and clock insertion across both levels, SLVT share,
utilization and channels, scan shift through every chain, four-state outputs after reset, the ECOs'
layout compares, the crossing benches of releases 2.2 to 2.4 and the netlist checks of reset domain
crossings of releases 2.3 and 2.4, each beside a spoiled input that it must reject. Release 2.1's metal state is built at commit de90b3b.
Only SIGNOFF PASS counts, and the run ends with one line per configuration and check. `make handoff`
writes the hand-off views of both levels in each state into build/handoff (doc/integration.rst lists
them). `make model` runs the Murphi models (outside CI). `make eco-*`, `make ring-*`, `make grade-*`,
`make spare-*`, `make r22-*`, `make r23-*` and `make r24-*` run the steps of the late change, of
release 1.1, of the 1 GHz grade, of release 2.1's base and of releases 2.2 to 2.4 one by one, and `make
grade-gap` times the release 1.1 layouts at 1.0 ns.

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
| constraints/ | SDC of both levels, by mode (`func`, `shift`), at 900 MHz and at 1 GHz |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off stages of both levels |
| scripts/ | GDS merge, floorplan and scan check, the ECO's netlist comparison and layout compare, own checks |
| eco/ | RTL and testbench patches and make rules of the late change, of release 1.1 (eco/ring/) and of release 2.1's metal change (eco/monitor/, and eco/metal.mk, which runs at commit de90b3b) |
| grade/ | make rules of the 1 GHz grade, which runs the same flows on its own folders, and its gap classes |
| spare/ | make rules of release 2.1's base with spare cells |
| r22/ | RTL and testbench patches and make rules of release 2.2 |
| r23/ | RTL and testbench patches and make rules of release 2.3 |
| r24/ | RTL and testbench patches and make rules of release 2.4, and r24/early/ with its crossing as first written, which the crossing check must reject |
| tools/ | synthesis script, tool commands and their versions |
| designs/, signoff/ | sign-off configurations of both levels in each state, with the specification's limits |
| doc/ | plan, interface specification, design review, integration notes |
| runs/ | table of runs and records of the runs that decided something |

## Open items

Releases 1.0 to 2.0 and 2.2 to 2.4 are signed off by the command, and their targets are closed. The
sign-off of releases 2.3 and 2.4 rests on their own runs (r23-1 and r24-3), not yet on a `make signoff`
from a clean checkout. `signoff run --release` passed on release 2.4 and was not run on release 2.3.
Release 2.1's base is signed off by the command and passes every own check. Its metal state was left open with a slew
miss on one partition net (runs/metal-4.rst) and is outside the build, since release 2.2 carries its
function. signoff/pending lists the misses of the job's own: global routing leaves overflow in the
partition's table channel (1 track in release 2.1's base after four attempts, runs/spare-route.rst,
3 in release 2.2, 1 in release 2.3 and 4 in release 2.4, not worked on) and at the top's south pin
strip (65 tracks on 46 gcell edges in the base, 107 on 100 in release 2.2, 191 on 129 in release 2.3
and 316 on 284 in release 2.4, none worked on).
Detailed routing of every one of them ended with no violation. Points noted and not changed:

- After a ring reset that cuts an outstanding access, the ring does not show whether the access was
  done (in release 2.4 it was if a core clock edge came between its access edge and the reset's third
  `ring_clk` edge, in release 2.3 before its first, in release 2.2 if three had followed its access
  edge). The host reads the register back once the core clock runs, as the interface specification
  says.
- Release 2.2's crossings, kept in the build as they were, still let a reset of the other clock
  domain reach a half's loads at different times (design review R22-4, fixed in release 2.3 only).
- From release 2.3 a crossing is free after an answer only once the core clock has run three edges, so
  a host that stops the core clock right after an answer gets not_ready for the next core-register
  frame until the clock runs. At the rated clocks back-to-back frames never see it.
- The crossing check keeps a mode with the resets applied straight to the crossing's ports
  (`+raw_resets`), which fails: a core reset pulse with no core clock edge in it reaches the ring half
  and not the core half. Release 2.3 fails 56 cases that way. Release 2.4 fails 79,135 checks, because
  its core half never takes such a pulse and so never raises the reset request whose echo lifts the
  ring half's core reset level, which leaves the crossing down until the next core reset. In the
  design an `icm_reset_sync` of each domain drives those ports and holds a reset across two clock
  edges, which the half's own synchronizer always samples, so the check's verdict uses that form (the
  plan, Releases 2.3 and 2.4).
- Release 2.3's crossings, kept in the build as they were, still let a half's own reset reach its
  flops an edge apart, so a half can strobe its last access again in the reset's first cycle (design
  review R23-5, fixed in release 2.4 only).
- The crossing check models metastability as a synchronizer taking its input one edge early or late,
  one synchronizer at a time, and treats the core registers and the station each as one load. The
  netlist check covers the structure. The top-level bench of release 2.4 cuts writes at every byte
  with a ring reset, with `ring_rst_n` and the idle bytes set together at the fall, so a fall inside
  an edge's setup window, where the two may be taken at different edges, is not simulated. Its ring
  clock is 4.0 ns, and a `ring_rst_n` pulse shorter than two `ring_clk` cycles, which the
  specification rules out, is not simulated at the top level.
- Only release 2.4's bench computes both hashes from its own copy of the masks. The benches of the
  earlier states take them from the RTL's package, so a wrong mask there can pass them, and those of
  release 1.0, the late change and release 1.1 are locked. Release 2.4's bench still takes the table's
  sizes (`CONTEXTS`, `BUCKETS`, `SLOTS`) and the slot's key and reserved bit positions from the
  package. With `SLOTS` set to 2 there, release 1.0's bench expects 4 + 8 keys in the fill run's
  shared-bucket group and passes that run, and only its inject and model_table runs fail.
- Release 2.2's fill case for the allocator fault refuses early on release 2.1's RTL only at some
  start cycles of its batches (about 15 to 20% of those swept). Its four fills start at offsets taken
  from that sweep, so a change of the bench's reset or start-up timing could leave the case passing on
  a faulty allocator (runs/r22-1.rst).
- The crossings' toggles of release 2.2 clear asynchronously and the kit has no scan flop of that
  kind, so they stay off the chains, as the reset synchronizers do. Release 2.3's are on the chains.
  Release 2.4's core reset level (`core_running`, one flop in each crossing) clears asynchronously
  too and is off the chains.
- Release 1.1 routes 412 partition nets again on M2 for 250 changed cells, because the new registers
  join existing `ring_clk` leaf nets and every net of a removed or added cell is routed again. The
  new registers sit on existing clock leaf nets, without a new clock buffer.
- The flow's own timing of the partition, which leaves `scan_en` free, shows -90.6 ps of setup on
  scan-enable paths (-90.3 ps after the late change). The 1 GHz top's flow shows -227 ps on its
  scan-enable paths into the partitions. Sign-off holds `scan_en` by case analysis in each mode, and
  its slack is positive in both.
- Global routing of the 1 GHz partition ended with 13 tracks of overflow on 13 gcell edges in the
  table pair's channel (release 1.0: 1), and the flow went on to detailed routing, which ended with no
  violation. The run was not held back at global route for it.
- The 1 GHz partition meets its timing with 1.1% SLVT cells, so most of the 28% allowance is unused.
  No Vt was swapped back for leakage, and the partition's leakage at SS is 1.04 mW of its 70.1 mW.
- The DRC markers in rules that stock blocks also break rose at the top's added M7 to M8 vias. None
  is in a judged rule.
- Branch coverage of the partition is 99.4% on release 1.0 (309 of 311), 99.0% after the late change
  (308 of 311) and 99.1% on release 1.1 (316 of 319). Two branches left are the ingress store's pointer
  increments, which cannot be taken with the one-entry store that the default depth of 2 gives, since
  both pointers stay at 0. The third, from the late change on, is the bad-request branch of the
  response decode in icm_op_pipe: the late change ties the partition's bad-request flag low, since
  request bits 25:24 are now key bits, so that branch cannot be taken.
- Six mutants survive the bench at the two levels, the same in every state, the 1 GHz grade and
  releases 2.2 to 2.4 included. doc/plan.rst gives for each why no port shows it. Release 2.3's
  partition first also kept the mutant that forgets an owed ring reset request, which the
  `ring_reset` run now catches with a second ring reset while the core half still echoes the first. Release 2.2's top also drew
  the first stage of a crossing's request synchronizer without its reset, which the `core_reset` run
  now catches with a read taken at the end of a core reset while the clock is stopped. Release 2.4's
  partition first also kept the mutant that raises an owed core reset request as soon as the core
  half leaves the reset, which the `core_reset` run now catches with a second core reset taken while
  the echo of the first is still high.
- The interface specification states the first TABLE_FULL after the late change as measured at
  900 MHz (315 live contexts, seed 1). The same bench and seed at 1.0 ns give 335 on the same RTL,
  so the figure follows the clock period through the bench's draw. Release 2.2's bench draws other
  keys and gives 267. It states no cycle count, and the specification was left as it is.
- Figures that rest on the memories' typical-only views are estimates.
