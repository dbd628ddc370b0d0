Design review
=============

The plan was reviewed against the requirements before design work. Each row is a fault shown by a
concrete failing case, with the change made to the plan, or the reason for none, and the testbench run
or flow run that covers it. Testbench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The lookup took 3 + 6 + 3 = 12 cycles with no spare, so a request that reached its shard in a write
       phase waited a cycle and was answered in cycle 13.
     - high
     - The top's ingress takes two cycles, with the shard hash and arbiter at the spine middle and an
       empty queue bypassed. The worst phase gives 11 cycles.
     - ``+test=directed``, with requests in both phases
   * - DR-2
     - At 2,000 operations per 1,000 cycles no pipeline slot is idle, so relocation never ran. At 900 live
       contexts per shard about 3.6% of inserts found both buckets full and the stash settled at 20 to 30
       entries against 16.
     - high
     - Stash entries keep their bucket numbers and merge into any operation's bucket write that has
       room. Displacement runs only in read phases that no request wants. TABLE_FULL needs a full stash.
     - ``+test=fill``, ``+test=workload``, the pipeline model in model/
   * - DR-3
     - A sweep read flagged an index, a frame event rearmed it in the next cycle, and the stale flag then
       cleared the new armed bit and reported a live command. A completion left its index armed, and a
       queued expiry outlived a completion and the index's reuse by another key.
     - high
     - A completion disarms, a flag is requalified when it is queued, a rearm wins, no index is
       reallocated while its expiry is queued (extended by DR-14), and ``exp_data`` carries stamp bits.
     - ``+test=expiry``, ``+test=directed``, the message model in model/
   * - DR-4
     - A ring reset after the core's first synchronizer flop saw a request wrote 0 to address 0. A core
       reset after the acknowledge replayed the write after the reset.
     - high
     - Each crossing is reset as a unit, its held data is never reset, a register is written only on a
       new request edge, and core registers answer not_ready until both halves are idle.
     - ``+test=core_reset``, ``+test=ring_reset``
   * - DR-5
     - Four 28 um register files in one column need 112 um, and 71 um are left below the 84 um SRAM row.
     - medium
     - A 2 x 2 block with its pin columns facing a sweeper channel.
     - floorplan script, CI floorplan check (``make check-floorplan`` and its spoiled input)
   * - DR-6
     - Cells were counted at synthesis. Scan, SRAM-input hold buffers and scan hold buffers raise
       22,000 cells to 24,500 or more as placed, and 52% utilization becomes 54%.
     - medium
     - Estimates and ``STASH_DEPTH`` are set on the placed count, and the outline derives from about
       3,900 um2 of cells.
     - runs shard-place-1 (24,700 cells at ``STASH_DEPTH`` 16) and shard-place-2 (21,438 at 8), 23,968
       routed in shard-signoff-2, utilization in the CI floorplan check
   * - DR-7
     - Parity over key and index passed an empty slot whose valid bit flipped, so a completion of key 0
       hit a phantom entry and freed context 0.
     - medium
     - Three parities over all 37 other bits. The all-zero word of the clear passes.
     - ``+test=inject``, with a flipped valid, key and reserved bit
   * - DR-8
     - With ``scan_en`` at 1 the clock gates pass no edge in the flow's timer, so shift paths through
       them got no hold repair while sign-off times them.
     - medium
     - The flow's constraints leave ``scan_en`` free, and only the sign-off modes hold it.
     - ``signoff run`` hold in the ``shift`` mode at the fast corner, +10.5 ps in run shard-signoff-2
   * - DR-9
     - With random keys a port whose head request waits for a busy shard stalls its other shards. A queue
       model gave 1,690 to 1,895 operations per 1,000 cycles for 4 to 16 queue entries.
     - medium
     - The sustained workload rotates each port's keys through the shards. Random-key throughput is
       printed as its own figure without a target.
     - ``+test=workload`` (``FIGURE ops_per_kcycle`` at least 1,990), ``+test=random``
   * - DR-10
     - After the late change four keys that differ only in the fabric port share both buckets, and table
       full can come at about half occupancy when every queue and command pair is used on all four ports.
     - medium
     - None in the ECO, because the 3% cell limit leaves no room to enlarge the stash. ``STASH_DEPTH`` is
       set at freeze within 8 to 32, and the plan states the measured capacity.
     - ``+test=fill`` after the ECO, with four keys per queue and command pair
   * - DR-11
     - A timeout of 2^15 ticks or more expired at the first sweep under the half-range compare, and a
       tick divider of 0 had no meaning.
     - low
     - Timeout 1 to 32,767 with 0 for no deadline, divider 1 to 65,535 with a write of 0 rejected.
     - ``+test=timeout``
   * - DR-12
     - The ring has no ready, so a frame sent in the first ring cycles after ``ring_rst_n`` rises lost
       bytes, and a core read needs several ring cycles of handshake.
     - low
     - The specification states the first ring cycle that accepts a frame, and bytes 4 to 7 of a frame
       leave time for a core read.
     - ``+test=ring_reset``, ``+test=directed``
   * - DR-13
     - The MX and R180 copies put the partition's M6 straps at mirrored heights, and a clock pin at a
       partition corner made the internal tree about 320 ps long to its far corner.
     - low
     - M6 straps symmetric about the partition's horizontal center line, clock pin at the middle of the
       spine edge.
     - the top's grid check and IR run (1.55% of 2.0% in run top-4), ``make check-clock-insertion``

DR-14 to DR-19 were found when the plan was worked through a second time. Changes to the architecture
get the same review as the plan, and the ``exp_ack`` partition input added for DR-14 was reviewed in
this way before it entered the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 31 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - done
   * - DR-14
     - With ``exp_ready`` low the top holds an expiry that the shard has already handed over. The key
       completes and its index goes to a new key, and the held expiry then names the new key's context,
       because the shard cannot see when the top delivers.
     - high
     - New partition input ``exp_ack``, pulsed once per expiry transferred at the top's port, in order per
       shard. The shard keeps an in-flight list of at most four unacknowledged indices, and a completed
       index whose expiry is queued or in flight is freed only by its ``exp_ack``.
     - ``+test=expiry``, ``+test=stall``, the message model in model/
     - fixed
   * - DR-15
     - An insert that finds no allocatable index, with every index live or held for an expiry, has no
       legal answer and hangs the shard's pipeline.
     - high
     - TABLE_FULL at once, with nothing changed, whenever no index can be allocated, including when the
       free indices are all held for expiries.
     - ``+test=fill``, ``+test=stall``
     - fixed
   * - DR-16
     - ``exp_ready`` is held low for 40,000 cycles at a tick divider of 1. The queue fills, the sweep
       waits on a word, and stamps elsewhere age past 2^15 ticks, so the half-range compare takes them
       for unexpired and their expiries are lost.
     - high
     - A detected expiry that finds the queue full is marked in the free and armed combination that is
       otherwise unused and is queued on a later visit. The sweep moves on with the queue full and never
       stops.
     - ``+test=stall``
     - fixed
   * - DR-17
     - Writing a stamp with a read-modify-write takes the register-file read port that the sweep uses in
       every cycle, so inserts and rearms would slow the sweep.
     - medium
     - None needed. fakeregfile_64x64 has a bit write mask, so a stamp is written into its lane without a
       read and the sweep keeps every read.
     - ``+test=workload`` (expiry bound at full insert rate), ``+test=expiry``
     - already handled
   * - DR-18
     - The top's IR check has no power figure for the four partitions, which draw 28 mW each in their
       macros alone, so it would pass with most of the current missing.
     - medium
     - The top's IR run draws each partition's full power, macros and cells from the partition's own
       analysis with the workload's activity, at that partition's M6 supply pins.
     - the top's IR run, with 45 mW per partition (run top-4)
     - fixed
   * - DR-19
     - After a rearm the user cannot tell whether an expiry belongs to the old deadline or the new one.
     - medium
     - A rearm while the index's expiry is queued or unacknowledged is answered EXPIRED, with state and
       events updated and the deadline left disarmed. A rearm answered OK has removed the old expiry, so
       every later expiry belongs to the new deadline.
     - ``+test=expiry``
     - fixed

The late change was reviewed in the same way before any ECO work, against the requirements and the
plan's Late change section. The reviewer worked keys that differ only in the fabric port, a nonzero
key_ext on every request port, slots and stash entries written before the ECO and read after it,
relocation and the stash merge, the check bits and the cell budget through the RTL and the synthesized
netlist. Those cases passed on the patched RTL, apart from the three faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - done
   * - DR-20
     - The plan changed only the gate that drives head_bad. Synthesis also folded "key_ext is zero" into
       the AO32 that enables both table SRAMs and ``compare_read``. After the planned edit, insert
       (0x001235, port 0) and then insert (0x001234, port 2) answer OK, but the second reads no bucket
       and overwrites the first in bucket 0x5e. Both completions then answer NOT_FOUND, and two contexts
       leak.
     - high
     - The netlist edit is derived by comparing the signed-off netlist with the patched RTL's netlist
       endpoint by endpoint, not from a signal name, and an equivalence proof of the ECO'd netlist
       against the patched RTL follows it.
     - the equivalence proof of the ECO'd netlist (run eco-1), and the DR-20 sequence inside
       ``+test=directed`` after the ECO, at RTL and gate level
     - fixed
   * - DR-21
     - With four keys per queue and command pair, the first TABLE_FULL comes well below half occupancy.
       A placement model with the real hashes gave a median of 431 live keys per shard with ideal
       relocation and 329 without, and the four pairs 0x001234, 0x011aa8, 0x0c5ec8 and 0x107594 with
       ports 0 to 3 give TABLE_FULL at the 15th insert. Even a stash of 32 would give a median of 651.
     - medium
     - None within the ECO's limits, since the hashes are fixed. The interface specification states
       the occupancy measured by the fill run, and the sustained workload keeps one port value for each
       pair. DR-10 stands with this figure.
     - ``+test=fill`` after the ECO, with four keys per pair (315 live contexts at the first TABLE_FULL,
       seed 1), and the 16 keys above in the same run
     - stated
   * - DR-22
     - The plan named only the reference model among the testbench changes. The traffic generator
       still sends key_ext 1 to 3 as malformed requests that it never completes, and its bookkeeping of
       live keys uses 24 bits, so after the ECO the random run would leave live contexts and miscount
       occupancy.
     - low
     - The ECO's testbench patch changes the traffic generator together with the reference model.
     - ``+test=random`` after the ECO, ending with no live context
     - fixed

Release 1.1 was reviewed in the same way before its ECO, by a reviewer who was given the interface
specification, the plan and the proposed change (the specification's section on outstanding ring
accesses and the RTL patch). The reviewer worked ``clk`` stopping in every cycle of the crossing's round
trip, answers one cycle either side of each deadline, a second frame while one is outstanding, each
reset alone with ``clk`` stopped and running, a core reset pulse that begins and ends while ``clk`` is
stopped, and the first access after each of them. Those cases passed, apart from the faults below. The
first two were already present in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - done
   * - DR-23
     - With ``clk`` stopped, a ring reset clears the ring half of a crossing but not its core half, whose
       reset needs ``clk`` edges. After one earlier access the ring half's cleared request equals the
       core half's old acknowledge, so the first core-register write after the reset is answered ack
       while nothing was done, and a later write is reported done by ``late`` and never done either.
     - high
     - After a ring reset the crossing takes no access until a ``ring_clk`` copy of the core half's
       reset shows that ``clk`` has taken the core half through it. Core-register frames are answered
       not_ready until then, and with ``clk`` running the first such frame moves from the 3rd to the
       4th ``ring_clk`` edge after the reset.
     - ``+test=ring_reset``
     - fixed
   * - DR-24
     - ``clk`` stops with ``reg_valid`` high for an outstanding write, and the ring is reset. The next
       frame launches and overwrites the held address and data. When ``clk`` restarts the old request
       is done with the new frame's data, the outstanding write is lost, and the new frame is done a
       second time. A shard's inject write then corrupts two bucket words.
     - high
     - The fix of DR-23: no frame launches before the core half has been reset, so the outstanding
       access is done with its own data at the first ``clk`` edge.
     - ``+test=ring_reset``
     - fixed
   * - DR-25
     - A read is answered with data, and a core reset reaches the crossing after byte 8 has left the
       station. The status byte says not_ready, with the data already sent, or while ``late`` says the
       access was done.
     - low
     - A read's status is fixed when byte 8 leaves the station, since a read changes nothing.
     - ``+test=core_reset``
     - fixed
   * - DR-26
     - The specification gave edge counts that a testbench could not check: which ``clk`` edge does the
       access, at which byte a read of ``late`` takes its value, what "passed both synchronizer flops"
       means at the ports, and that every count can be one cycle longer in hardware.
     - medium
     - The specification defines the access edge, the ``clk`` edge of the access, when ``late`` changes
       and is read, and states the counts for simulation without delays.
     - ``+test=ring_reset``, ``+test=core_reset``
     - fixed
   * - DR-27
     - ``late`` = 0x0002 was described as "not done", but a write done just before a core reset and then
       returned to its default by it also ends there.
     - low
     - The field's meaning says so.
     - ``+test=core_reset``
     - fixed
   * - DR-28
     - A core reset in the ``ring_clk`` cycle before a write's deadline gives outstanding, and ``late``
       0x0002 one edge later, where the unchanged earlier rule says not_ready.
     - low
     - The specification lists the case as a meeting of release 1.1.
     - ``+test=core_reset``
     - stated
   * - DR-29
     - "A frame after a read of ``late`` other than 0x0008 finds the crossing free" was false after a
       ``rst_n`` pulse with ``clk`` stopped, whose reset lasts until ``clk`` runs, and when another
       frame of the station came in between.
     - low
     - The specification states both exceptions.
     - ``+test=core_reset``
     - stated

Release 2.1 was reviewed in two parts. The job plan (spare cells, ``scan_en`` at the shift rate, the
metal-only change and its sign-off) was worked through against the requirements, the project at release
2.0 and the sign-off command's notes on ECOs. The register change was reviewed before its RTL was
written, by a reviewer given only the plan, the interface specification and the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - done
   * - R21-1
     - Freeing ``scan_en`` in ``shift`` puts its paths to the ``ring_clk`` chains under the 1,000 ps
       bound between ``clk`` and ``ring_clk``, with 6,500 ps (partition) or 4,000 ps (top) of input
       delay: about -5.6 ns and -3.1 ns at SS.
     - high
     - ``scan_en`` is an input of every clock that it reaches at the shift period, with a bound of one
       shift period of its own and its own reason, outside the functional crossing bound.
     - the ``shift`` slack of icm_shard_spare and eurydome_icm_spare, and the flat ``shift`` check
     - fixed
   * - R21-2
     - The ECO stage of the late change destroys and reroutes every net that gains or loses a pin. In
       release 1.1 that rewired 252, 96 and 38 nets on M4, M5 and M6, so a change held to M1 to M3
       fails its frozen layers.
     - high
     - Changed nets keep their wiring and get branches, a net that loses a pin loses only the wire on
       that pin, and every other net is held while the changes route.
     - the frozen check of icm_shard_metal with every layer above M3 held (passed, run metal-2)
     - fixed
   * - R21-3
     - Eight configurations took 3 h 14 min. A second full layout state and a metal state that waits
       for whole sign-off runs add about three hours, and the release runs one more, near a session's
       eight hours.
     - medium
     - Each level's next step starts when its inputs exist (the top's layout from the partition's
       views, the metal change from the routed base), independent steps run side by side, and the
       clean run is timed once before the closing run.
     - the closing run's record and its duration
     - closed: the clean run of the twelve configurations took 2 h 4 min (runs/closing-6.rst)
   * - R21-4
     - CI ran lock, design and bench on the changed RTL, so a mutant of the clear logic that the bench
       misses would first fail hours into the closing run, while the base's bench repeats the 1 GHz
       grade's.
     - medium
     - CI runs coverage and mutants on the metal configurations, and lock and design only on the base's.
     - CI
     - fixed
   * - R21-5
     - A spare flop with a tied clock can't be used once the tree is frozen and clock wires run on M4
       and above. The kit has no usable 2:1 multiplexer. Spare flops on no chain break the plan's scan
       rule and the floorplan check's rule that every scan register is on a chain.
     - medium
     - Spare flops are balanced sinks of the tree in the base, with their data inputs tied. AO22,
       AOI22 and OAI22 make the select. The spare flops are stitched into the ``clk`` chains like every
       register.
     - the base's clock tree and scan checks, and the spares table in the integration notes
     - fixed

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - done
   * - R21C-1
     - Inserts answered TABLE_FULL are in flight while table_full is cleared. The count read afterwards
       can't be predicted, because no edge was given at which an insert is counted.
     - medium
     - The specification gives the counting edge of table_full and check_error, measured back from the
       response, and a window where the response waits. An event whose window holds the clearing edge
       may fall on either side.
     - ``+test=fill`` (a refused insert at each offset from -12 to 0 cycles around the clearing edge,
       in both phases), ``+test=inject`` (the same for check_error)
     - stated
   * - R21C-2
     - A clearing write with ``clk`` stopped before its access is done, and ``rst_n`` falling in the
       ``ring_clk`` cycle before the deadline. The release 1.1 rules give outstanding, while the first
       release 2.1 text gave not_ready.
     - low
     - The meeting with a core reset lists every status that the frame can get, and says that the
       register reads 0 in each case.
     - ``+test=core_reset`` (a clearing write cut by a core reset after byte 3, at byte 8 and at byte
       9), ``+test=ring_reset``
     - stated
   * - R21C-3
     - check_error after a clearing write, when a failing slot is read again or both ways fail in one
       read, was 0, 1 or 2 by rules that were not given.
     - medium
     - The specification gives one count for each bucket with a failing slot in a read, counts again at
       every later read until the slot is taken, and counts the shard's own reads for the stash.
     - ``+test=inject`` (one error for each lookup of a flipped slot, a clearing write in traffic, and
       saturation at 0xFFFF)
     - stated
   * - R21C-4
     - "Clear" already named the table clear after a core reset, which the not_ready and ``late``
       definitions use. A frame near a clearing write could be expected to get not_ready.
     - low
     - The post-reset operation is called the table clear throughout, and the new write a clearing
       write.
     - ``+test=directed`` (every shard's three registers cleared and read back, answered ack)
     - fixed
   * - R21C-5
     - The plan had no release 2.1 section and named no layout with spare cells, nor whether the change
       is built on the 900 MHz or the 1 GHz layout.
     - low
     - The plan's Release 2.1 section names the base (the 1 GHz grade with spare cells), the spares and
       the metal-only change.
     - the equivalence of icm_shard_metal's layout with the patched RTL
     - fixed

Release 2.2 was reviewed after its RTL and layout, by a reviewer given the requirements, the plan and
the interface specification, on the plan's Release 2.2 section. No case was simulated in the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - done
   * - R22-1
     - Free indices 0, 32 and 64 in words 0 to 2, 0 offered and 32 the candidate. The visit to word 2
       finds 64, which the full candidate can't take. The plan's text marked the word spent, which would
       lose 64 until a release in that word.
     - high
     - The RTL marks a word spent only when its find is taken as the candidate, and the plan now says
       so. No RTL change.
     - ``+test=fill`` (four fills to 1,024 after power-up and core resets)
     - stated
   * - R22-2
     - An insert that takes the last index decides at d. The next insert sees that offer at d, waits, and
       is answered TABLE_FULL from d+2, although the plan said that an insert waits only after a
       completion or release.
     - low
     - The plan names that wait too. It costs one read phase of a request behind another in its shard,
       so no uncontended latency changes.
     - ``+test=fill`` (the 1,025th insert), ``+test=directed`` (worst uncontended latency 10)
     - stated
   * - R22-3
     - A write's answer reaches the ring half at the ring_clk edge before byte 10 enters, and rst_n falls
       in that last cycle. ``cfg_done`` is held low at once, so the frame is answered as one without an
       answer, where the specification said ack.
     - medium
     - The specification states release 2.2's outcome for that cycle: outstanding, and ``late`` 0x0002.
       An answer at an earlier edge still gives ack.
     - ``+test=core_reset`` (a write and a read at every station, answered at the second and at the last
       edge before the deadline, each with the reset in the last cycle)
     - stated
   * - R22-4
     - The held-low strobes fall asynchronously and reach their readers at different times: a write to
       tick_divider can be left partly done, the station's status flops can take different values of
       ``cfg_done``, and an idle half whose acknowledge clears before the hold reaches the gate can show
       a strobe for that spread.
     - medium
     - Release 2.3: each half takes only its own reset, and the other domain's reaches it as a reset
       request through a synchronizer, held until echoed. Request and acknowledge return to zero, so a
       reset only lowers them (the plan's Release 2.3). Release 2.4: each half takes its own reset
       through a synchronizer of its own clock too, so no reset reaches its loads an edge apart (R23-5).
     - ``make check-crossing-reset-r24`` (each load of a half given either domain's reset an edge
       late, each synchronizer an edge early or late), ``make check-reset-crossing-r24`` (netlists)
     - fixed in 2.4

Release 2.3 was reviewed after its RTL and first layout, by a reviewer given the requirements, the plan
and the interface specification, on the plan's Release 2.3 section. No case was simulated in the
review. R23-5 was found after release 2.3's sign-off, in simulation of its crossing with the core
reset reaching the core half's loads an edge apart.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - done
   * - R23-1
     - Two core resets close together with ``clk`` slow. The second finds the echo of the first still
       high, so its reset request is owed. The plan did not say that an owed request keeps the core half
       down, and the top's core half would then strobe a write that the ring half dropped and answered
       not_ready.
     - high
     - The RTL keeps the half down while a request is owed, as while it stands, and the plan now says
       so. No RTL change.
     - ``make check-crossing-reset-r23`` (a second core reset at each step of the first's handshake)
     - stated
   * - R23-2
     - A core reset shorter than the handshake's round trip, or given while ``clk`` is stopped, ends when
       the echo has come back, up to three ``ring_clk`` cycles after the first access that the
       specification promised.
     - medium
     - The interface specification gives the later of the two ends, and the 16-cycle width from which
       the short form holds.
     - ``+test=core_reset`` (reads at the end edge after 8-cycle and 24-cycle resets at the top),
       ``make check-crossing-reset-r23`` (0.5 ns pulses)
     - stated
   * - R23-3
     - A ring reset shorter than one ``ring_clk`` cycle, or with ``clk`` slow, ends when the echo of its
       start has come back, after the edge that the specification gave.
     - medium
     - The interface specification gives the later of the two ends. The rule for the first frame's
       header (the 5th edge) holds.
     - ``+test=ring_reset`` (the first header after a ring reset, at the top and shard 0),
       ``make check-crossing-reset-r23`` (0.5 ns and 2 ns pulses)
     - stated
   * - R23-4
     - The plan said that no decision of a half rests on the order of two synchronized signals. Two do:
       an access at the first edges of a ring reset is done or dropped, and an answer meeting a core
       reset is taken or held back.
     - low
     - The plan lists both races and why each outcome is one that the specification allows.
     - ``+test=ring_reset``, ``+test=core_reset``
     - stated
   * - R23-5
     - A core reset reaches ``acknowledge`` before a ``clk`` edge and ``core_reset_request`` after it.
       The acknowledge of a finished read of ``tick_divider`` falls while the half is still up, so the
       half strobes the read again in the reset's first cycle, and the answer register takes the reset
       value (0x0001) over the value read (0x0006), which the ring half answers with ack. The ring half
       has the same structure for a ring reset.
     - high
     - Release 2.4: each half takes its own reset through a synchronizer of its own clock, and so do its
       station and the registers behind it, so their loads take it at one timed edge (the plan's Release
       2.4).
     - ``make check-crossing-reset-r24`` (each load of a half given its own reset an edge late, after
       each reset alone, idle, in flight and with the acknowledge high), ``make
       check-reset-crossing-r24`` (netlists)
     - fixed in 2.4

Release 2.4 was reviewed after its first RTL and layout, by a reviewer given the requirements, the plan
and the interface specification, on the plan's Release 2.4 section. No case was simulated in the
review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - done
   * - R24-1
     - A ``rst_n`` pulse with no ``clk`` edge in it, while a write of ``tick_divider`` is outstanding.
       The top's ``icm_reset_sync`` is sampled low only at ``clk`` edges 0 and 1, and the core half,
       behind its own synchronizer, takes the reset only at edges 2 and 3, so it does the write at edge
       0. No ``ring_clk`` edge samples the reset's level, and the ring half takes the answer before the
       reset request reaches it: ``late`` reads 0x0001 with ``tick_divider`` at 1, where the
       specification gives 0x0002.
     - medium
     - The level that the ring half samples (``core_running``) falls with ``rst_n`` and rises only once
       the ring half has echoed the reset's request, so the ring half is held down from the fall until
       the handshake holds it (the plan's Release 2.4).
     - ``make check-crossing-reset-r24`` (short core reset pulses between ``clk`` edges around an access,
       with ``clk`` running and stopped, and no answer taken from the second ``ring_clk`` edge after the
       fall), ``make check-crossing-reset-r24-early`` (rejects the crossing as first written)
     - fixed in 2.4
   * - R24-2
     - After a core reset shorter than the handshake's round trip the top's core registers answer later
       than the 4th ``ring_clk`` edge after ``clk`` edge 4, which Reset and initialization stated without
       that condition.
     - low
     - The specification and the plan's reset table give the condition (at least four ``ring_clk`` and
       16 ``clk`` cycles) and refer a shorter reset to the later end.
     - ``+test=core_reset`` (reads at the end edge after 8-cycle and 24-cycle resets at the top)
     - stated

The ring stations' start of a core-register access (the plan's Release 2.4, Ring stations) was
reviewed after its RTL, bench and documents, by a reviewer given the requirements, the plan, the
interface specification, the integration notes, the RTL and the bench, with its own simulations of the
top-level RTL. The fault that led to the change is R24-3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - done
   * - R24-3
     - ``tick_divider`` holds 0x0001. A write of 0x0203 enters ``ring_in`` with its byte 2 at edge E2,
       and ``ring_rst_n`` falls 0.126 ns later, with idle bytes from the fall. The station takes the
       reset at the third edge after the fall, takes the idle byte at E3 as byte 3, and its crossing
       launches the write: ``tick_divider`` reads 0x0003. A shard's ``inject`` takes 0x0025 for 0x0125
       in the same way.
     - high
     - The station starts a core-register access two edges after its last byte (byte 3 of a read, byte
       5 of a write), from its own registers, so an access whose last byte entered after the fall is
       never started.
     - ``+test=ring_reset`` (writes cut by a fall swept across the edges of bytes 1 to 4 at stations 0,
       1 and 4, with ``clk`` running and stopped)
     - fixed in 2.4
   * - R24-4
     - The integration notes' reset table still gave the 3rd ``ring_clk`` edge for the first header
       after a ring reset. A frame sent then is dropped by the top, which is still in reset, and a data
       byte of it (0xC8) is taken as a header at edge 5 and writes 0x0000 to shard 0's ``inject``.
     - medium
     - The table gives the 5th edge, as the specification does.
     - ``+test=ring_reset`` (reads and writes with their header at edge 5)
     - stated
   * - R24-5
     - The plan and the integration notes said that a cut write is done if a ``clk`` edge came before
       the third ``ring_clk`` edge after the fall. With ``clk`` stopped from just after the fall, before
       the access edge, the write is dropped.
     - low
     - Both give the specification's rule: a ``clk`` edge between the access edge and the third edge.
     - ``+test=ring_reset`` (cuts just after bytes 3 and 4 with ``clk`` stopped)
     - stated
   * - R24-6
     - A ``ring_rst_n`` pulse of 0.5 ns that no edge samples low leaves the top's crossing taking
       accesses from edge 8, not 7, so a read with its header at edge 4 is answered not_ready.
     - low
     - The specification requires ``ring_rst_n`` to stay low for two ``ring_clk`` cycles, as the
       integration notes already did.
     - not simulated in the bench
     - stated
   * - R24-7
     - The first sweep placed the fall by the bytes at ``ring_in``, so the header reached station 4 only
       after the fall and all 16 of its cases were lost before byte 1.
     - medium
     - The fall is placed by the edges at which the bytes enter the station, so every station has
       dropped and done cases.
     - ``+test=ring_reset``
     - fixed in 2.4
