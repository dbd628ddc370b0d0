# Eurydome-ICM

Eurydome-ICM is the I/O context manager and timeout array of an NVMe-over-fabrics storage processor.
It keeps up to 4,096 command contexts found by a key, answers inserts, completions and frame events on
three 64-bit request ports, and reports every command that outlives its deadline on an expiry port. It
is built in ASAP7 for a 900 MHz core clock as a top level, `eurydome_icm`, around four copies of one
hardened partition, `icm_shard`, each with four 256x128 SRAMs and four 64x64 register files. An 8-bit
ring on its own 250 MHz clock carries configuration and status.

![eurydome_icm after routing](doc/figures/eurydome_icm_layout.png)

The picture shows the routed top of run closing-3 (runs/index.rst): the four partitions in two mirrored
pairs, the spine between them and the strip of request, response and expiry pins along the south edge.

## Status

This is release 1.0. Both levels are signed off before and after the late change: one
`make signoff` from a clean checkout of commit 610922b (run closing-3) gave **SIGNOFF PASS** on
`icm_shard`, `eurydome_icm`, `icm_shard_eco` and `eurydome_icm_eco`, and every check of the
project's own passed on both states in the same run. signoff/pending is empty.
`signoff run --release` then passed on both ECO configurations of the same databases
(`icm_shard_eco` with 30 checks, `eurydome_icm_eco` with 31).

The RTL is frozen. Changes after the freeze, each with its reason in its commit message, are the
ring station's zero data on a cut read and the request ports' ready during reset (c8dfbb4, from a
failing bench case and from reading the RTL). The late change, the fabric port in request bits 25:24,
is taken as an ECO on the signed-off databases: its RTL and testbench changes are patches in eco/,
and make applies them to a copy, so that make still rebuilds the frozen design.

Every figure below comes from run closing-3, built from commit 610922b. The bench rows are from the
bench runs of the sign-off command in that run. Figures that rest on the memories' typical-only
views (timing through them, power, IR drop) are estimates.

| target | limit | measured in closing-3 | from |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) | partition +21.0 ps setup, top +38.2 ps (SS, extracted) | sign-off, both levels |
| hold | no negative slack at SS and FF | partition +10.2 ps (+9.8 after the late change), top +12.2 ps (FF) | sign-off, both levels |
| ring clock, scan shift | 250 MHz, 100 MHz | met in the `func` and `shift` modes at both levels | sign-off, both levels |
| flat timing across both levels | no negative slack | setup +26.6 ps (func SS), hold +10.3 ps (FF), before and after the late change | `make check-flat-timing` |
| clock insertion, skew (flat) | 595 ps, 100 ps | 414.8 ps, 47.0 ps (415.8, 48.0 after the late change) | `make check-clock-insertion` |
| static IR drop | 1% partition, 2% top, 3% in all | partition 0.72%, top 1.11% (worst rail) | sign-off, both levels |
| sustained throughput | 1,990 operations per 1,000 cycles | 2,000 | bench `+test=workload` |
| lookup latency | 12 cycles | 10 worst uncontended, both read phases | bench `+test=directed` and others |
| expiry latency | 128 cycles after the deadline tick | bound asserted on every uncontended expiry | bench `+test=expiry` |
| partition outline | 19,500 to 20,100 um2 | 129.384 x 154.71 um, 20,017 um2, utilization 51.9% | sign-off, `make check-utilization` |
| top outline | at most 98,000 um2 | 293.328 x 330.48 um, 96,939 um2, pair channel 5.39 um | sign-off, `make check-utilization` |
| partition cells | 22,000 planned, as placed | 20,134 synthesized with its 8 macros, 24,135 routed (876 hold buffers) | synthesis, routed DEF |
| top cells | 13,000 planned | 9,719 synthesized with the 4 partitions, 15,521 routed | synthesis, routed DEF |
| SLVT share | at most 28% | partition 10.7%, top 10.6% | `make check-vt-share` |
| DRC, LVS | clean | no marker in a judged rule at either level | sign-off, both levels |
| scan chains | under 1,200 flops, shift through every chain | 29 chains, longest 887, all shift | `make check-scan` |
| late change | at most 3% of partition cells | 12 cells changed (0.050%), top unchanged | `make eco-compare`, `make eco-top-compare` |
| first TABLE_FULL after the late change | stated | 315 live contexts in a shard with four keys per pair | bench `+test=fill` after the late change |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels,
synthesis of both levels, the partition's flow through placement, an equivalence proof of the placed
netlist against the RTL, the early constraint checks of both levels and the floorplan and scan check,
and ends with a line `N passed, N failed`.

`make signoff` rebuilds every level from a clean checkout to GDS, the late change included, runs the
sign-off command on the frozen and the ECO configuration of both levels (signoff/icm_shard.toml,
eurydome_icm.toml, icm_shard_eco.toml, eurydome_icm_eco.toml), then the project's own checks on both
states: flat timing and clock insertion across both levels, SLVT share, utilization and channels, scan
shift through every chain, four-state outputs after reset and the ECO's layout compare, each beside a
spoiled input that it must reject. Only SIGNOFF PASS counts, and the run ends with one line per
configuration and check. `make handoff` writes the hand-off views of both levels before and after the
late change into build/handoff (doc/integration.rst lists them). `make model` runs the Murphi models
(outside CI). `make eco-*` runs the late change's steps one by one.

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
| eco/ | the late change's RTL and testbench patches and its make rules |
| tools/ | synthesis script, tool commands and their versions |
| designs/, signoff/ | sign-off configurations of both levels, before and after the late change, with the specification's limits |
| doc/ | plan, interface specification, design review, integration notes |
| runs/ | table of runs and records of the runs that decided something |

## Open items

signoff/pending is empty, and no target is left open. Points noted and not changed:

- A core-register write sent while the core clock is stopped is answered not_ready and still takes
  effect when the clock restarts. The interface specification does not cover a stopped core clock, and
  the testbench checks only reads in that state.
- The DRC markers in rules that stock blocks also break rose at the top's added M7 to M8 vias. None
  is in a judged rule.
- Branch coverage of the partition is 99.4% (309 of 311). The two branches left are the ingress
  store's pointer increments, which cannot be taken with the one-entry store that the default depth
  of 2 gives, since both pointers stay at 0.
- Figures that rest on the memories' typical-only views are estimates.
