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

The design has its trial netlist: specification, models, RTL, testbench and constraints. The
partition's flow runs from synthesis to GDS, LEF and Liberty views (`make pnr-final`), and its
sign-off (`make signoff-shard`) fails only on the items in signoff/pending. Nothing is signed off.
RTL freeze has not been declared.

Figures are from commit 0c6ad95 (STASH_DEPTH 8) and the runs that each row names.

| target | limit | measured | where |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) | partition: +22 ps worst setup slack after routing, slow corner, extracted | runs/shard-signoff-2 |
| ring clock, scan shift | 250 MHz, 100 MHz | partition: met in the `func` and `shift` modes after routing | runs/shard-signoff-2 |
| sustained throughput | 1,990 operations per 1,000 cycles | 2,000 | `+test=workload` |
| lookup latency | 12 cycles | 10 worst uncontended, both read phases | `+test=directed` |
| expiry latency | 128 cycles after the deadline tick | bound asserted on every uncontended expiry, no miss | `+test=expiry` |
| partition cells as placed | 22,000 planned | 23,968 routed, 2,062 of them hold buffers (21,438 at placement) | runs/shard-signoff-2 |
| top cells | 13,000 planned | 9,692 synthesized, not placed | synthesis of `eurydome_icm` |
| partition utilization | 52% | 50.7% routed | runs/shard-signoff-2 |
| SLVT share | at most 28% | 4.9% of partition cells routed | runs/shard-signoff-2 |
| clock insertion, skew | 595 ps, 100 ps | partition: 182 to 253 ps at the slow corner with derates (320 ps budget), 32 ps skew; flat not run | runs/shard-signoff-2 |
| static IR drop | 1% partition, 2% top | partition: 0.74% (VDD), 0.67% (VSS), an estimate on the memories' views | runs/shard-signoff-2 |
| setup and hold with parasitics, both corners | no negative slack | partition: setup +22 ps (SS), hold +10.5 ps (FF) | runs/shard-signoff-2 |
| DRC, LVS, antennas | clean | partition: clean | runs/shard-signoff-2 |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks at both levels, synthesis of both levels,
the partition's flow through placement, an equivalence proof of the placed netlist against the RTL,
the early constraint checks of both levels and the floorplan and scan check, and ends with a line
`N passed, N failed`. `make` rebuilds every result from the committed files, and `make model` runs the
Murphi models (outside CI, about 100 s).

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

The open items stand in signoff/pending and tb/pending with their figures. The next work is the first
full pass: clock trees, routing, GDS and sign-off at both levels, flat timing, coverage, then RTL freeze.
