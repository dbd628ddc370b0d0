# Eurydome-ICM

Eurydome-ICM is the I/O context manager and timeout array of an NVMe-over-fabrics storage processor.
It keeps up to 4,096 command contexts found by a 24-bit key, answers inserts, completions and frame
events on three 64-bit request ports, and reports every command that outlives its deadline on an
expiry port. It is built in ASAP7 for a 900 MHz core clock as a top level, `eurydome_icm`, around four
copies of one hardened partition, `icm_shard`, each with four 256x128 SRAMs and four 64x64 register
files. An 8-bit ring on its own 250 MHz clock carries configuration and status.

![icm_shard after placement](doc/figures/icm_shard_placement.png)

The picture shows `icm_shard` after placement in run shard-place-2 (runs/index.rst): the SRAM row
along the north edge, the register files in the south-west corner and the pins on the east (spine)
edge.

## Status

RTL freeze is declared at this landing: later RTL changes need a reason from a report, a review or a
failing test. Both levels have been built from synthesis to GDS and judged by whole runs of the
sign-off command. The partition `icm_shard` gives SIGNOFF PASS (run shard-signoff-3). The top
`eurydome_icm` passes 28 checks and fails one, the static IR drop on VSS (2.17% against 2.0%, run
top-6), which stands in signoff/pending. The project's own checks pass but for flat timing (-2.3 ps) and flat clock skew (104 ps), both in
signoff/pending. The design as a whole is therefore not signed off.

Figures come from the layouts of runs shard-signoff-3 and top-6, built from the RTL of commit 0c6ad95
(unchanged since), and the runs that each row names (runs/index.rst). Figures that
rest on the memories' typical-only views (timing through them, power, IR drop) are estimates.

| target | limit | measured | where |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) | partition +22 ps setup (SS, extracted); top +47 ps | shard-signoff-3, top-6 |
| hold | no negative slack at SS and FF | partition +10.5 ps (FF); top +3.3 ps (FF) | shard-signoff-3, top-6 |
| ring clock, scan shift | 250 MHz, 100 MHz | met in the `func` and `shift` modes at both levels | shard-signoff-3, top-6 |
| flat timing across both levels | no negative slack | -2.3 ps recovery in `func` at SS, on u_shard2's reset synchronizer; open | `make check-flat-timing` |
| clock insertion, skew (flat) | 595 ps, 100 ps | 450 ps, 104 ps; skew open | `make check-clock-insertion` |
| sustained throughput | 1,990 operations per 1,000 cycles | 2,000 | `+test=workload` |
| lookup latency | 12 cycles | 10 worst uncontended, both read phases | `+test=directed` |
| expiry latency | 128 cycles after the deadline tick | bound asserted on every uncontended expiry, no miss | `+test=expiry` |
| partition cells as placed | 22,000 planned | 23,968 routed with 2,062 hold buffers, `STASH_DEPTH` 8 | shard-signoff-3 |
| top cells as placed | 13,000 planned | 14,883 routed | top-5 |
| partition utilization | 52% | 50.7% | shard-signoff-3 |
| SLVT share | at most 28% | partition 4.9%, top 7.9% | `make check-vt-share` |
| static IR drop | 1% partition, 2% top | partition 0.74% (VDD), 0.67% (VSS); top 2.17% (VSS) against 2.0%, open | shard-signoff-3, top-6 |
| DRC, LVS | clean | partition clean; top clean | shard-signoff-3, top-6 |
| scan chains | under 1,200 flops, shift through every chain | 29 chains, longest 887, all shift | `make check-scan` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks at both levels, synthesis of both levels,
the partition's flow through placement, an equivalence proof of the placed netlist against the RTL,
the early constraint checks of both levels and the floorplan and scan check, and ends with a line
`N passed, N failed`. `make` rebuilds every result from the committed files, and `make model` runs the
Murphi models (outside CI, about 100 s). `make pnr-final` builds the partition to GDS, LEF and one
Liberty view per corner, and `make pnr-top-final` the top to its merged GDS. `make signoff` rebuilds
both levels from a clean checkout, runs the sign-off command on the partition and then the top, and
then the project's own checks (flat timing and clock insertion across both levels, SLVT share,
utilization and channels, scan shift through every chain, four-state outputs after reset), each
beside a spoiled input that it must reject. A whole run takes about an hour and a half.

The project needs the installed sign-off command `signoff`, whose SIGNOFF PASS is the only sign-off, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, and the team's synthesis,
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
| flow/ | partition floorplan, power grid, scan and placement stages |
| scripts/ | floorplan and scan check, outline calculation |
| tools/ | synthesis script, tool commands and their versions |
| designs/, signoff/ | sign-off configuration of both levels, with the specification's limits |
| doc/ | plan, interface specification, design review, integration notes |
| runs/ | table of runs and records of the runs that decided something |

## Open items

The open items stand in signoff/pending with their figures.
