r24-3: release 2.4 with stations that start a core access two edges after its last byte
=========================================================================================

A station and its crossing's ring half take ``ring_rst_n`` through ``icm_reset_sync`` and an
``icm_sync2`` of ``ring_clk``, so both take it at the third ``ring_clk`` edge after the fall. Until
then the station of release 2.4 as first laid out still tracked the frame in flight. It took the
bytes at the first and second edges after the fall, which the host sends as idle bytes, as byte 3 of
a write (or byte 1 of a read) and offered the access, and the ring half launched it. A write whose
byte 3 never left the host was therefore done with 0x00 as its high byte:

.. list-table::
   :header-rows: 1

   * - input (clk 1.0 ns, ring_clk 4.0 ns, ``ring_in`` idle from the fall)
     - release 2.4 of run r24-2
     - this run
   * - ``tick_divider`` 0x0001, write of 0x0203 at station 0, fall 0.126 ns after byte 2 enters
     - reads 0x0003
     - reads 0x0001
   * - ``inject`` of shard 0 0x0000, write of 0x0125 at station 1, fall 0.6 ns after byte 2 enters
       ``ring_in``
     - reads 0x0025
     - reads 0x0000

Fix
---

``icm_ring_station`` holds byte 3 of a write beside byte 2 and raises ``cfg_valid`` from its own
registers two edges after the access's last byte: at byte 3 of a read and byte 5 of a write. An access
whose last byte entered at or after the first edge after the fall would start at or after the third
edge, where the station and the ring half are in reset, so it never starts. The crossing is unchanged.
The deadlines stay at bytes 8 and 10, frames follow each other as before, and the first frame that
the ring accepts after a ring reset (header at edge 5) is now answered as usual at every station. The
partition's synthesis keeps one of the eight new flops (``wdata_high[0]``), because its core registers
use only bits 8:0 of a write.

The release 2.4 bench places every core-register access edge at byte 3 or 5. Its ring_reset run
starts with write frames cut by a fall 0.6 ns before or 0.126, 0.6 or 2.5 ns after the edges at which
bytes 1 to 4 enter the station, at stations 0, 1 and 4, each value with two non-zero data bytes, and
with ``clk`` stopped from a fall just after byte 3 or 4. It reads each register back and checks the
value against the bytes sent and the ring model. It also writes at stations 0 and 1 with the header at
edge 5 after a ring reset. On the earlier station the run fails at its first cut, with 0x0003 for
0x0001. With ``+max_errors=1000`` it fails 20 of the 54 cuts: 8 at stations 0 and 1 take an idle
byte as data (0x0003, 0x0025), both inputs above among them, and 12 are done with the bytes sent where
the new station drops them, which the rule allows but the model of the new timing does not. The bench
was first committed with the fall placed by the bytes at ``ring_in``, where station 4's 16 cases all
lost the frame before byte 1, and its first sign-off runs below were made with that bench. A review of
the change (design review R24-3 to R24-7) found this and three statements of the documents, all mended
before the second sign-off runs.

Layout and sign-off
-------------------

Both levels were laid out again from an empty build folder with release 2.3's floorplan, spare groups,
flow and constraints, and both layouts prove equivalent to the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - r24-2
     - r24-3
   * - partition verdict
     - SIGNOFF PASS, 29 checks with the record check
     - SIGNOFF PASS, 28 checks (``--record``, bench of commit e0416e1); SIGNOFF PASS, 29 checks with
       the record check (bench of commit c4a6021)
   * - top verdict
     - SIGNOFF PASS, 30 checks with the record check
     - SIGNOFF PASS, 29 checks (``--record``, bench of commit e0416e1); SIGNOFF PASS, 30 checks with
       the record check (bench of commit c4a6021)
   * - setup, func SS (partition, top)
     - +75.2 and +42.3 ps
     - +49.9 and +86.2 ps
   * - hold, FF (partition, top)
     - +10.3 and +13.5 ps
     - +9.8 and +2.5 ps
   * - shift setup, SS (partition, top)
     - +398.1 and +393.0 ps
     - +368.6 and +446.4 ps
   * - power, IR drop (partition, top)
     - 70.3 and 288.8 mW, 0.80% and 1.24%
     - 70.2 and 288.5 mW, 0.80% and 1.23%
   * - cells synthesized, routed (partition, top)
     - 19,466 and 9,388; 22,475 and 15,420
     - 19,447 and 9,437; 22,429 and 15,756
   * - mutants (partition, top)
     - 27 of 30 and 18 of 20; 29 of 30 (one equivalent) and 20 of 20
     - the same, with the same survivors (10, 18, 20, 94, 106; 9)
   * - global-route overflow after repair (partition, top)
     - 1 track; 114 tracks on 109 edges
     - 4 tracks on 4 edges; 316 tracks on 284 edges
   * - detailed routing
     - no violation
     - no violation

Lines of the second sign-off runs::

    PASS  bench        16 of 16 items passed, 340 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS icm_shard_r24: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 685 s
    SIGNOFF PASS eurydome_icm_r24: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's worst setup path now runs from ``u_allocator.bits_word[0]`` to ``u_allocator.spent``,
away from the station. The top's overflow lies in the strip of request, response and expiry pins along
the south edge, as before, and was not worked on.

Every own check of release 2.4 passed on these layouts beside its spoiled input: flat setup +42.5 ps
(func SS) and hold +23.0 ps (SS) and +9.4 ps (FF), insertion 413.5 ps and skew 55.5 ps, SLVT 2.7% and
4.5%, utilization 51.63% with channels of 5.39 um, scan shift through all 29 chains (longest 897),
four-state outputs after reset, the three crossing checks (the crossing is unchanged) and the netlist
check of both levels. ``signoff run --release`` then passed on both configurations, with 29 and 30
checks, on the bench of commit c4a6021.

Not done
--------

A ``make signoff`` from a clean checkout was not run on this state. The bench's ring clock is 4.0 ns, not the 4.001 ns of the reported inputs, so the
phase of the two clocks differs from theirs. The bench sets ``ring_rst_n`` and the idle bytes together
at the fall, so a fall inside an edge's setup window, where the two may be taken at different edges,
is not simulated.
