r23-1: release 2.3, both levels laid out again with crossings that take the other reset through synchronizers
================================================================================================================

Release 2.2 cleared each crossing half's toggles asynchronously from one net that also carried the
other domain's reset, and held the half's strobe low from the same net. That net reached the toggle
flops, the synchronizer stages, the strobe's gate and the strobe's readers at no edge of the half's
clock. With the net reaching some loads an edge after the others, a ring reset alone repeated the last
write, a write could be done in part, and a core reset alone could end a frame with the flags and data
of the previous answer. The constraints time none of those paths against each other.

Fix
---

Each half now takes only its own domain's reset, synchronously. The other domain's reset reaches it as
a reset request through a two-flop synchronizer, held until the half echoes it back, and the core reset
also as a level through a third synchronizer, so that the ring half drops its access while ``clk`` is
stopped. Request and acknowledge return to zero after every access, so a reset only lowers them and is
never taken as an access or an answer (the plan, Release 2.3). The synchronizers have no reset, and
every other flop of the crossing is now on a scan chain.

Both levels were synthesized from the patched RTL and laid out with release 2.2's floorplan, spare
groups, flow and constraints (r23/r23.mk). Both layouts prove equal to the RTL. The interface
specification gives the ring counts that changed.

Checks
------

The crossing's own check (``make check-crossing-reset-r23``) reaches each design's internals only
through a bound module that names the loads of the other domain's reset. On release 2.2 these are the
toggles, synchronizer stages and strobe gates, and on release 2.3 the three synchronizer first stages.
Each load can take the reset an edge late and each synchronizer an edge early or late. The check sweeps
both resets alone and together over clock phases, idle and over an access's round trip, adds second
resets at every step of a handshake, short pulses and a stopped clock, and applies the resets through
the design's reset synchronizers.

.. list-table::
   :header-rows: 1

   * - check
     - release 2.2
     - release 2.3
   * - crossing check, 32,328 cases
     - BENCH FAIL, 750 errors: 564 writes done twice, 34 in part, 132 answers for accesses never done
     - BENCH PASS
   * - the same with resets straight on the crossing's ports (``+raw_resets``)
     - not run
     - BENCH FAIL, 56 errors, all from a core reset pulse with no ``clk`` edge in it
   * - netlist check of reset domain crossings (``make check-reset-crossing-r23``)
     - 116 violations in the partition, 85 at the top
     - none at either level

The straight-port mode stays as a listed miss. In the design an ``icm_reset_sync`` of each domain
drives the crossing's reset ports, so no such pulse reaches them.

The review of the plan's Release 2.3 section (design review R23-1 to R23-4) found one high case on
paper: two close core resets with ``clk`` slow. The RTL already kept the core half down while its reset
request was owed, and the plan now says so. It also found two counts that the specification gave only
for long resets, which it now gives for short ones too.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (r22-1)
     - release 2.3 (r23-1)
   * - partition setup, hold (sign-off)
     - +74.2 ps SS, +10.1 ps FF
     - +68.0 ps SS, +9.3 ps FF
   * - top setup, hold (sign-off)
     - +81.8 ps SS, +10.2 ps FF
     - +43.6 ps SS, +13.3 ps FF
   * - sign-off verdicts
     - SIGNOFF PASS, 28 and 29 checks
     - SIGNOFF PASS, 28 and 29 checks
   * - flat setup, hold
     - +68.6 ps (func SS), +10.1 ps (FF)
     - +33.4 ps (func SS), +10.4 ps (FF)
   * - partition cells placed, synthesized
     - 23,560, 20,438
     - 22,587, 19,521
   * - top cells placed, synthesized
     - 15,510, 9,402
     - 15,343, 9,428
   * - partition global-route overflow after repair
     - 3 tracks
     - 1 track
   * - top global-route overflow after repair
     - 107 tracks on 100 edges
     - 191 tracks on 129 edges, all in the south pin strip
   * - detailed routing
     - no violation
     - no violation

Both sign-off runs were made with ``--record`` on the layouts that commit 5c0a1ac builds, with the
benches of commit 916dc07, and every own check of release 2.3 passed on them beside its spoiled input:
flat timing and clock insertion (423.1 ps, skew 50.7 ps), SLVT share (4.1% and 4.2%), utilization
(51.67%) and channels, scan shift through all 29 chains (longest 897), four-state outputs after reset,
the crossing check and the netlist check of reset domain crossings. The partition's first run failed
coverage on a bench case whose clock restart assumed when the ring reset reached the pin, which lags
the bench by a ring cycle in the coverage build; the case now waits for the recorded fall. Its
mutation run kept one new survivor, an owed ring reset request forgotten, which a new ``ring_reset``
case now catches.

Not done
--------

``signoff run --release`` and a ``make signoff`` from a clean checkout were not run on this state.

The top's overflow was not worked on, as in release 2.2, and detailed routing ended clean. The
crossing check models metastability only as a synchronizer taking its input an edge early or late, and
runt pulses not at all. The netlist check covers those paths.
