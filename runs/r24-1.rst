r24-1: release 2.4, both levels laid out again with crossing halves on their own synchronized reset
=====================================================================================================

Release 2.3's crossing halves took their own domain's reset straight from the reset synchronizer,
whose output asserts at no edge of the half's clock, as a synchronous reset of ``acknowledge``,
``core_reset_request``, ``core_reset_pending`` and ``ring_reset_echo`` (and of the ring half's four
flops), and the registers behind the crossing and the ring station took it the same way. With the
reset reaching ``acknowledge`` an edge before ``core_reset_request``, the core half strobed its held
access again in the reset's first cycle, and the answer register took the answer of registers already
in reset: a read of ``tick_divider`` was answered ack with 0x0001 instead of 0x0006.

Fix
---

Each half passes its own domain's reset through an ``icm_sync2`` of its own clock and takes only that
synchronizer's output, and so do its ring station, the core registers behind it and the top's tick
generator. They all take the reset at one timed edge, the third after it falls, and leave it two
edges later than in release 2.3 (the plan, Release 2.4). The interface specification gives the counts
that moved.

The first layout of this RTL (commit 8b20c13) still took the ring half's core reset level straight
from ``rst_n``. The review of the plan's Release 2.4 section showed on paper that a reset pulse with no
``clk`` edge in it then ends at the top's ``icm_reset_sync`` before the core half, behind its own
synchronizer, takes it, so the core half could do an access after the fall and the ring half take its
answer (design review R24-1). The level is now a flop, ``core_running``, cleared by ``rst_n`` and set
once the ring half has echoed the reset's request (commit f37c96a). Both levels were synthesized and
laid out again from that RTL with release 2.3's floorplan, spare groups, flow and constraints
(r24/r24.mk), and both layouts prove equal to it. The figures below are from that second layout.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - release 2.3
     - release 2.4 as first written
     - release 2.4
   * - crossing check, 46,872 cases on release 2.4 (each half's own reset an edge late at each load,
       short core reset pulses around an access)
     - BENCH FAIL, 880 errors: 672 writes done twice, 178 answers replaced, 30 wrong answers
     - BENCH FAIL, 1,064 answers taken from the second ``ring_clk`` edge after ``rst_n`` fell
     - BENCH PASS
   * - netlist check with each domain's own reset (``make check-reset-crossing-r24``)
     - 73 violations in the partition, 42 at the top
     - none
     - none
   * - top-level bench with release 2.4's counts, 12 runs at both levels
     - fails on the tick's first advance, the reads after a ring reset and the cut write
     - not run
     - all pass

The crossing check's straight-port mode (``+raw_resets``) fails 79,135 checks on release 2.4. A core
reset pulse with no ``clk`` edge in it, put straight on the crossing's port, is never taken by the core
half, so it raises no reset request and ``core_running`` stays low, and every later case finds the
crossing down. In the design an ``icm_reset_sync`` drives that port and holds the reset across two
``clk`` edges, which the core half's synchronizer always samples.

The netlist check first failed on release 2.4's partition with one path: ``rst_n`` reaches
``core_running``'s data pin through its own output. That flop ignores its data pin while the same reset
clears it, and the check now counts such a path as the reset's own.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3 (r23-1)
     - release 2.4 (r24-1)
   * - partition setup, hold, shift setup (sign-off)
     - +68.0 ps SS, +9.3 ps FF, +248.2 ps
     - +75.2 ps SS, +10.3 ps FF, +398.1 ps
   * - top setup, hold, shift setup (sign-off)
     - +43.6 ps SS, +13.3 ps FF, +403.4 ps
     - +42.3 ps SS, +13.5 ps FF, +393.0 ps
   * - sign-off verdicts
     - SIGNOFF PASS, 28 and 29 checks
     - SIGNOFF PASS, 28 and 29 checks
   * - flat setup, hold
     - +33.4 ps (func SS), +10.4 ps (FF)
     - +33.7 ps (func SS), +28.7 ps (SS), +10.3 ps (FF)
   * - clock insertion, skew (flat)
     - 423.1 ps, 50.7 ps
     - 417.3 ps, 50.6 ps
   * - power, IR drop
     - 70.3 and 288.5 mW, 0.80% and 1.23%
     - 70.3 and 288.8 mW, 0.80% and 1.24%
   * - partition cells placed, synthesized
     - 22,587, 19,521
     - 22,475, 19,466
   * - top cells placed, synthesized
     - 15,343, 9,428
     - 15,420, 9,388
   * - SLVT share
     - 4.1%, 4.2%
     - 3.9%, 6.3%
   * - partition global-route overflow after repair
     - 1 track
     - 1 track
   * - top global-route overflow after repair
     - 191 tracks on 129 edges
     - 114 tracks on 109 edges, all in the south pin strip
   * - detailed routing
     - no violation
     - no violation

Both sign-off runs were made with ``--record``, with the benches of commit e2b58d0. Every own check of
release 2.4 passed on the layouts beside its spoiled input: flat timing and clock insertion, SLVT
share, utilization (51.63%) and channels (5.39 um), scan shift through all 29 chains (longest 898),
four-state outputs after reset, the three crossing checks and the netlist check. The partition's first
sign-off run failed coverage on the ``ring_reset`` run: the bench's new check that ``ring_out`` idles
once the stations take a ring reset counted from the bench's own fall, while in the coverage build the
pin lags the bench by a ring cycle. The check now allows that cycle.

The partition's first mutation run kept one new survivor besides the five of earlier states: the core
half raising an owed reset request as soon as it leaves the reset, instead of after the echo of the
earlier request has fallen. No bench run had a second core reset landing in that window. The
``core_reset`` run now has one at every station (commit e2b58d0), which fails with that mutant, and the
interface specification states when such a handshake starts. The sign-off runs were made again with
that bench on the same layouts, with the same figures, and catch 27 of 30 mutants in the full draw and
18 of 20 in the control draw at the partition, with the five survivors of earlier states, and 29 of 30
(one more proved equivalent) and 20 of 20 at the top, where the survivor of earlier states remains.

Not done
--------

``signoff run --release`` passed on both configurations, with the benches of commit e2b58d0 (29 checks
in the partition, 30 at the top). A ``make signoff`` from a clean checkout was not run on this state.
The overflow at both levels was not worked on, and detailed routing ended clean.
