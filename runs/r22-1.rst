r22-1: release 2.2, both levels laid out again with the allocator and crossings mended
======================================================================================

Two faults were found in the RTL of release 2.1 and of every release before it.

An insert was answered TABLE_FULL with 1 to 16 contexts of its shard free, when a shard was filled in
batches of 64 with keys spread by the hashes and no deadlines. The decide step took an empty offer
register for a full table, and near full the allocator could not keep its offer filled at one insert
every two cycles. It chose its word from a summary and a mask of reserved words that were a cycle old,
so it kept visiting words whose only allocatable indices were its own candidate, offer or recent takes,
and such visits found nothing. The release 2.1 bench never filled a shard in that pattern.

A reset of one clock domain reached the synchronous resets of a crossing half's request synchronizer
and acknowledge flop through separate gates, at a time unrelated to that half's clock. After an odd
number of accesses both toggles stand at 1, so an edge that saw one of them cleared and the other not
raised ``reg_valid`` for a cycle with the held address and data of the last access, which the core
registers then did again. The ring half had the same structure for a core reset, where ``cfg_done``
could end a frame with ack and the data of the previous access.

Fix
---

The allocator marks a word spent when a visit finds nothing in it or takes its last index, skips spent
words, and clears the mark when a completion or release frees an index in the word. The shard issues
an insert only when an index will stand at its decide step, or when the allocator has nothing left to
find, so an empty offer no longer reads as a full table. Each crossing half clears its toggles
asynchronously from its one reset net, which also holds its strobe low. The frame's waiting and ready
flops keep their synchronous reset, so an access still waits at its deadline edge when a core reset
falls in the cycle before it (the plan, Release 2.2).

Both levels were synthesized from the patched RTL with the 1 GHz grade's words and laid out again with
the spare-cell base's groups, floorplan and flow (r22/r22.mk), and both layouts were proved equal to
the RTL.

Bench
-----

The new cases were written against the interface specification and run on release 2.1's RTL first.

.. list-table::
   :header-rows: 1

   * - case
     - release 2.1
     - release 2.2
   * - ``+test=fill``: each shard filled in batches of 64 after power-up and after three core resets
     - fails: "insert of key 743693 in shard 0 answered TABLE_FULL with 1023 of 1024 contexts in use
       and the stash never full"; the four fills stop at 1,023, 1,007, 1,023 and 1,023
     - passes, each shard full at 1,024 and the 1,025th insert refused
   * - ``tb/icm_crossing_tb.sv`` (``make check-crossing-reset``): one toggle of a half held an extra
       edge after the other domain's reset falls
     - fails: "reg_valid strobe with no access waiting: write 0114 at address 15, done twice", and
       "cfg_done for the read of address 15, which the core side never answered"
     - passes, 21 accesses, 19 strobes, 2 dropped by core resets
   * - ``+test=ring_reset``: an access cut by a ring reset after exactly two clk edges
     - done at the next clk edge, as the release 2.1 bench expects
     - dropped, as the release 2.2 bench expects

Whether the fill pattern refuses early on release 2.1 depends on the cycle at which the batches start,
not on the keys: in a sweep of start offsets only about 15 to 20% failed. The case starts the four
fills 0, 1, 2 and 3 cycles apart at offsets taken from that sweep, which is repeatable over seeds 1 to
8 and at 1.0 and 1.111 ns, but a change of the bench's reset or start-up timing could move it off
them. The fill run grew from 87,125 to 99,213 cycles, and all twelve runs together from 17.7 s to
19.6 s.

With the new draw of random keys, the fill run's first TABLE_FULL at full rate came at 1,005 live
contexts in shard 0, with the stash full, where the release 2.1 bench's draw reached 1,024 in every
shard.

The top's mutation run left the first stage of a shard crossing's request synchronizer without its
reset as a control survivor, since icm_sync2 changed. It shows only when a station takes an access
while its core half is still in the core reset (clk stopped or slower than ring_clk after the
release). The core_reset run now sends such a read to every station, and the interface specification
states when such an access is done. The mutant answers that read not_ready in time where the design
answers outstanding.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - icm_shard_r22
     - eurydome_icm_r22
     - release 2.1 base (closing-6)
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - both SIGNOFF PASS
   * - setup (func SS), hold (FF)
     - +74.2 ps, +10.1 ps
     - +81.8 ps, +10.2 ps
     - +96.7 ps, +10.2 ps partition; +89.0 ps, +4.1 ps top
   * - shift setup (SS)
     - +333.7 ps
     - +372.2 ps
     - +381.6 ps, +405.2 ps
   * - cells placed, synthesized
     - 23,560, 20,438
     - 15,510, 9,402
     - 22,580, 19,569; 15,232, 9,307
   * - utilization (own check)
     - 52.06%
     - the same outline
     - 51.76%
   * - power, IR drop
     - 70.3 mW, 0.80%
     - block 288.6 mW, 1.23%
     - 70.3 mW, 0.80%; 288.5 mW, 1.23%
   * - global-route overflow
     - 3 tracks on 3 edges of the table channel after repair
     - 107 tracks on 100 edges after repair, most at the south pin strip
     - 1 track (partition), 65 tracks on 46 edges (top)
   * - mutants caught
     - 27 of 30, 18 of 20 (control)
     - 29 of 30, 20 of 20 (control)
     - the same at the partition

The partition grew by 980 placed cells. Synthesis gave 869 more cells than the 1 GHz grade's netlist
(the clearing writes, the spent flags and the issue rule), and repair added the rest.

The project's own checks on the same layouts all passed, each beside its spoiled input: flat timing
setup +68.6 ps (func SS), hold +28.5 ps (SS) and +10.1 ps (FF); clock insertion 423.3 ps with 54.1 ps
of skew; SLVT 1.8% in the partition and 7.0% at the top; channels 5.39 um; 6 chains shifting in the
partition and all 29 of the block, the longest of 896 flops; no unknown control output after reset; the crossing
bench passing and rejecting release 2.1's crossing.

::

  SIGNOFF PASS icm_shard_r22: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS eurydome_icm_r22: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Not checked
-----------

The overflow was not worked on: the base's four attempts on the same channel (spare-route.rst) were not
repeated, and detailed routing ended with no violation. The strobes that the crossings hold low fall
asynchronously, so a reset just before an edge at which one is read can reach its readers at different
times (design review R22-4); no simulation here has delays to show it.

After these runs the review's R22-3 case (an answer at the last edge before the deadline with a core
reset in that cycle) was added to the core_reset run. The sign-off runs that include it are those of
closing-7.
