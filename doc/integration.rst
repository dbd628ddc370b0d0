Integration notes
=================

``eurydome_icm`` is delivered as one hard block for ASAP7 that contains four placed instances
(``u_shard0`` to ``u_shard3``) of the hardened partition ``icm_shard`` around a spine with the crossbar
and the port registers. It has 493 signal pins, 414 on its south edge and 79 on its north edge, one
supply and one ground. Signals are routed up to M7 inside the block, and M8 and M9 carry its power
mesh. What is seen at the ports and registers is specified in the Interface specification, and the
sizes, budgets and floorplan are derived in the Eurydome-ICM plan.

Pins
----

Every pin is on M5, on the M5 track grid, and sits on the die edge. The pins of both edges are
centered on the spine, which runs north to south through the middle of the die. In the frozen top
(run closing-2) the die is 293.328 x 330.48 um and the spine's middle is at x = 146.664 um. The outline
follows the partition's, so the positions below are given from the spine's middle.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, from west to east
     - count
     - pitch
     - span from the spine's middle
   * - south
     - ``req_ins_``, ``req_cmp_``, ``req_evt_``, ``rsp_ins_``, ``rsp_cmp_``, ``rsp_evt_`` (each ``_valid``,
       ``_data[0]`` to ``_data[63]``, ``_ready``), then ``exp_valid``, ``exp_data[0]`` to
       ``exp_data[15]``, ``exp_ready``
     - 414
     - 0.144 um, with four empty positions between groups
     - -31.6 to +31.4 um
   * - north
     - ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in[0]`` to ``ring_in[7]``, ``scan_in[0]`` to
       ``scan_in[28]``, ``clk``, ``scan_en``, ``ring_out[0]`` to ``ring_out[7]``, ``scan_out[0]`` to
       ``scan_out[28]``
     - 79
     - 0.384 um
     - -15.4 to +14.6 um, ``clk`` at the middle

Inputs are closed with a BUFx2_ASAP7_75t_R as driver and outputs with a 10 fF load. The request,
response and expiry ports are registered at the south end of the spine, next to their pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - requirement
   * - ``clk``
     - 900 MHz (1.111 ns)
     - balanced with the neighbouring engines, setup uncertainty and jitter within 30 ps, hold within 10 ps
   * - ``ring_clk``
     - 250 MHz (4.0 ns)
     - no phase or frequency relation to ``clk``, setup uncertainty within 100 ps, hold within 10 ps
   * - both in the ``shift`` mode
     - 100 MHz (10 ns)
     - scan shift with ``scan_en`` at 1

The block divides no clock, and every port is timed against ``clk`` or ``ring_clk``. Both clocks must
run while either reset is asserted and released. The chip's clock tree treats ``clk`` as one sink, with
the block's insertion given by the clock tree paths of its Liberty views. The insertion from the ``clk``
pin to every flop and memory clock pin is budgeted as follows, at the slow corner.

.. list-table::
   :header-rows: 1

   * - segment
     - budget
     - as measured
   * - top, ``clk`` pin to a partition's clock pin
     - 230 ps
     - 170 ps (run top-7)
   * - partition, clock pin to every flop and memory
     - 320 ps
     - 184 to 230 ps from the partition's view, 212.6 ps at the pin's slew (run top-7)
   * - top's own registers
     - matched to the partitions' sinks
     - 362.5 ps, 42.5 ps skew (run closing-2, sign-off)
   * - flat, ``clk`` pin to every sink
     - 595 ps with 45 ps margin, skew 100 ps
     - 414.8 ps, skew 47.0 ps (run closing-2, ``make check-clock-insertion``)

Resets
------

``rst_n`` resets the core logic and ``ring_rst_n`` the ring stations. Both are active low and may be
asserted at any time without reference to a clock. Each passes through a two-flop reset synchronizer
of its own clock in the top and is synchronized again inside each partition. Each must be held low
for at least two cycles of its own clock. The two resets are independent, either can be pulsed alone in
mid-traffic, and they can be released in either order. The Interface specification, section Reset and
initialization, states the behaviour, summarized here.

.. list-table::
   :header-rows: 1

   * - reset alone
     - clears
     - keeps running
     - first access after the release
   * - ``rst_n``
     - every request, response and expiry in flight, the context states (all free, none armed), the
       tick, the core registers (``tick_divider`` to 1), both halves of every register crossing
     - the ring, which answers not_ready for the top's core registers until the top's crossing has left
       the reset, and for a shard's until that shard has cleared its table
     - request ports ready from the 264th rising ``clk`` edge after the first one that samples
       ``rst_n`` high
   * - ``ring_rst_n``
     - the ring stations and every frame in flight, the scratch registers, both halves of every
       register crossing
     - the core logic, its registers and the request, response and expiry ports
     - a header at ``ring_in`` at or after the 5th rising ``ring_clk`` edge after the first one that
       samples ``ring_rst_n`` high (the 3rd before release 2.4)

Requests must wait for ``req_*_ready``. Responses and expiries of traffic in flight at a core reset are
lost, and the ring must stay idle after a ring reset until its first accepting edge.

Ring after reset
----------------

The ring has no ready signal. A frame that arrives before its station has left reset is lost, and one
that addresses a shard's core register while the core is in reset or clearing, or a top core register
while the core is in reset, returns not_ready and does nothing. A ring controller starts as follows.

#. Drive ``ring_in`` with idle bytes (0x00) from the fall of ``ring_rst_n`` until the first accepting
   edge, keeping its usual timing at every edge. A write cut by the reset is done or dropped as the
   Interface specification gives, so it is sent again or its register read back.
#. Read the ID register of every station. Station 0 returns 0x1C00 and stations 1 to 4 return 0x1C01.
   A frame returns at ``ring_out`` five ring cycles after it entered ``ring_in``.
#. Write ``tick_divider`` at station 0 if the tick must run slower than the core clock. A status with
   error means the value was rejected and the old one kept.
#. Read the live register (address 0x10) of stations 1 to 4 until each returns ack, which shows that
   the shard has finished its clear. Frames that return not_ready are sent again.
#. Start requests once ``req_ins_ready``, ``req_cmp_ready`` and ``req_evt_ready`` are high.

A new divider applies from the next tick. A written divider is loaded when the tick next advances, so
the period in progress keeps the old one. Armed deadlines keep their stamps in ticks, so the divider
should be set before inserts with deadlines are sent. After a core reset alone, ``tick_divider``
returns to 1 and must be written again. After a ring reset alone, every core register keeps its value
and only the scratch registers return to 0.

Port timing
-----------

The budgets are the time that the chip may use outside the block, counted from the mean clock arrival
at the block's port registers. An input must be stable no later than its input delay after the edge,
and an output leaves the block its output delay before the next edge. The minimum delay of every port
is 0. The hand-off constraints carry the reference register that stands for the mean arrival
(``-reference_pin``).

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``req_ins_valid``, ``req_ins_data``
     - 400 ps
     -
   * - ``req_cmp_``, ``req_evt_`` valid and data
     - 555 ps
     -
   * - ``rsp_*_ready``, ``exp_ready``
     - 555 ps
     -
   * - ``rsp_`` valid and data, ``req_*_ready``
     -
     - 500 ps
   * - ``exp_valid``, ``exp_data``
     -
     - 450 ps
   * - ``scan_en``, ``scan_in`` and ``scan_out`` on ``clk``
     - 555 ps
     - 500 ps
   * - ``ring_in``, ``ring_out``, ``scan_in`` and ``scan_out`` bits 5, 11, 17, 23, 28
     - 1.6 ns (``ring_clk``)
     - 1.6 ns (``ring_clk``)
   * - every port in the ``shift`` mode
     - 4.0 ns
     - 4.0 ns

Inside the hierarchy each partition pin keeps 35% of its clock's period between the pin and its
register (389 ps for ``clk``, 1,400 ps for ``ring_clk``), and the top gets the other 65% (722 ps and
2,600 ps) for the spine. The partition's pin budgets in the hand-off list, for each pin, these external
delays and the worst setup slack behind the pin.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``), which enter from bump sites. Each rail has
a bump every 50 um in both directions, with VSS half a pitch off VDD in both directions and a VSS bump at
the die's center. A bump pad is 16 um wide and feeds the rail as three points 6 um apart along every M9
strap of its net under the pad. Each rail has 252 feed points (signoff/eurydome_icm.feeds.toml), which
are the power sources of every sign-off configuration of the top.

Straps of both rails run on M7, M8 and M9 across the whole die at a 6.4 um pitch. The M7 straps join
the spine's M6 rails and each partition's M6 supply straps, which run east to west every 5.4 um,
symmetric about the partition's horizontal center line so that mirrored copies meet the same M7 straps.
In the block's abstract every routing layer is blocked over the whole die, and the supply pins are the
M9 straps' ends at the die edge. The chip connects its bumps to the M9 straps at the feed points.

The static IR drop is at most 3% per rail from the bump sites to any cell. The top takes 2.0% and each
partition 1.0%, because the drops of the two levels add. The chip's package and grid up to the bumps
are outside that budget. The analysis takes 5 mW for each of the 16 SRAMs (256x128) and 2 mW for each
of the 16 register files (64x64), and the standard cells at the power computed with the activity of the
sustained workload. The top's analysis draws each partition's full power (63.1 mW, run
closing-1) at that partition's M6 supply pins.

.. list-table::
   :header-rows: 1

   * - level
     - budget per rail
     - as measured
   * - ``icm_shard``
     - 1.0%
     - 0.72% (worst rail), run closing-1
   * - ``eurydome_icm``
     - 2.0%
     - 1.11% (worst rail), run closing-2
   * - block power
     -
     - 259.3 mW, run closing-2

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_en``
     - 1 in the ``shift`` mode, held at 0 in functional use
   * - ``scan_in[28:0]``, ``scan_out[28:0]``
     - 29 chains, each below 1,200 flops
   * - bit 6 s + c (s = 0 to 3, c = 0 to 4)
     - chain c of ``u_shard`` s, clocked by ``clk``
   * - bit 6 s + 5 (bits 5, 11, 17, 23)
     - ring chain of ``u_shard`` s, clocked by ``ring_clk``
   * - bits 27:24
     - the top's ``clk`` chains
   * - bit 28
     - the top's ``ring_clk`` chain

Chains never mix clocks, so the ``clk`` chains shift with ``clk`` and the ring chains with ``ring_clk``,
both at 10 ns. A full load takes at most 1,200 shift cycles (12 us). The first flop of every synchronizer
and the reset synchronizers are not scanned. Clock gates take ``scan_en`` as their test enable, so every
gated register shifts while ``scan_en`` is 1.

Hand-off views
--------------

``make handoff`` writes the views of both levels in each of the four states (release 1.0 as signed
off, after the late change, release 1.1 and the 1 GHz grade), each into a folder of its own under
``build/handoff``. ``make handoff-frozen``, ``make handoff-eco``, ``make handoff-ring`` and
``make handoff-1ghz`` write one state, and
``make handoff-shard-STATE`` and ``make handoff-top-STATE`` one folder. The top's timing models of a
state are written with the partition's views of the same state.

.. list-table::
   :header-rows: 1

   * - folder
     - taken from
   * - ``icm_shard/frozen``
     - the signed-off partition, ``build/pnr/icm_shard``
   * - ``icm_shard/eco``
     - the partition after the late change, ``build/eco/pnr/icm_shard``
   * - ``eurydome_icm/frozen``
     - the top, ``build/pnr/eurydome_icm``
   * - ``eurydome_icm/eco``
     - the top on the changed partition, ``build/eco/pnr/eurydome_icm``
   * - ``icm_shard/ring``
     - the partition of release 1.1, ``build/ring/pnr/icm_shard``
   * - ``eurydome_icm/ring``
     - the top of release 1.1, ``build/ring/pnr/eurydome_icm``
   * - ``icm_shard/1ghz``
     - the partition of the 1 GHz grade, ``build/1ghz/pnr/icm_shard``
   * - ``eurydome_icm/1ghz``
     - the top of the 1 GHz grade, ``build/1ghz/pnr/eurydome_icm``

Every folder holds the files below, named after its level (``NAME``), and ``MANIFEST.txt``, which names
the make target and the script that wrote each file.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.odb``, ``NAME.def``
     - routed database with fill, in the router's format and as DEF
   * - ``NAME.gds``
     - layout, the top with the partitions merged in. The memories have no layout in the kit and are
       empty cells
   * - ``NAME.lef``
     - abstract: outline, signal pins, supply pins, and every layer that the level uses blocked over its
       whole area
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in a
       session with that corner alone, with the functional clocks, ``scan_en`` unconstrained, no driving
       cell on the inputs, and the clock tree paths that give the insertion
   * - ``NAME.v``
     - netlist with the scan chains as stitched, without tap, fill and decap cells
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - extracted parasitics. The kit has one set of extraction rules, so the three files hold the same
       extraction
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of each mode as signed off, with propagated clocks and the derates
   * - ``icm_shard_pin_budgets.csv``
     - one row per partition pin: direction, clock, the external delay that the top may use (maximum
       and minimum, from the ``func`` constraints), and the worst setup slack at SS behind the pin. A
       clock pin has no budget, and a reset pin is bounded by one period of its clock. A pin without a
       timed path has no slack (``scan_en``, held at 0 in ``func``, the ignored request bits and the
       response bits tied to 0)

Late change at the ports
------------------------

The late change adds a 2-bit fabric port to the key. The pins, the outline and the timing budgets stay
as they are, and only the meaning of two request bits changes.

.. list-table::
   :header-rows: 1

   * - field
     - frozen design
     - after the late change
   * - request bits 25:24 (key_ext)
     - reserved, must be zero
     - fabric port, part of the key
   * - request with key_ext not zero
     - answered BAD_REQUEST, nothing changed
     - executed like any other request
   * - response bits 25:24
     - echo the request's key_ext
     - echo the request's key_ext
   * - keys that differ only in key_ext
     - only key_ext 0 is accepted
     - different contexts

Both hashes still take only the 24-bit key, so keys that differ only in the fabric port share a shard
and both buckets. With many such keys an insert can be answered TABLE_FULL at a lower occupancy, which
the fill run repeated after the change measures.

Release 1.1 at the ports
------------------------

Release 1.1 changes what the configuration ring reports for a core-register access whose answer has
not returned by its deadline, which happens when ``clk`` is stopped or very slow. Pins, outline, timing
budgets, clocks, resets and scan ports are the same as after the late change, and the request,
response and expiry ports behave as they did.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 and the late change
     - release 1.1
   * - status byte of a frame (byte 10)
     - {00000, error, not_ready, ack}
     - {0000, outstanding, error, not_ready, ack}
   * - core-register access not answered by its deadline
     - not_ready, although the access was still done later
     - outstanding (0x08), and the access is done exactly once when ``clk`` runs
   * - station address 0x02
     - unknown, answered error
     - ``late``, read-only: the progress and result of the last access answered outstanding
   * - first core-register frame after a ring reset
     - header at the 3rd rising edge of ``ring_clk`` after ``ring_rst_n`` is sampled high
     - header at the 4th, and not_ready until ``clk`` has run two edges

Ring software written for release 1.0 sees 0x08 only where it used to see a not_ready that was not
true. It should then poll ``late`` at the same station until bit 3 clears, and read bits 2:0 as it would
the status byte, before it sends the next core-register frame to that station. The interface
specification gives the rules under Outstanding ring accesses.

1 GHz grade at the ports
------------------------

The 1 GHz grade (release 2.0) is release 1.1 laid out again for a 1.0 ns core clock. Its pins, pin
order, outline, memories, supply pins, bump sites, scan chains, ring and every behaviour at the ports
are those of release 1.1, so a chip floorplan made for release 1.1 takes it unchanged. Every cycle
count of the interface specification holds, so latencies in nanoseconds shrink by a tenth. What
differs is the timing, the budgets and the power.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - 1 GHz grade
   * - ``clk`` period
     - 1.111 ns
     - 1.000 ns
   * - input delay of ``req_ins_valid``, ``req_ins_data``
     - 400 ps
     - 360 ps
   * - input delay of ``req_cmp_``, ``req_evt_``, ready inputs
     - 555 ps
     - 500 ps
   * - output delay of ``rsp_`` valid and data, ready outputs
     - 500 ps
     - 450 ps
   * - output delay of ``exp_valid``, ``exp_data``
     - 450 ps
     - 405 ps
   * - ``ring_`` ports, shift mode
     - 1.6 ns, 4.0 ns
     - the same
   * - partition pin budgets
     - 722 ps outside every ``clk`` pin
     - by pin group, from 300 ps (ready inputs) to 800 ps (``req_ready``), as the plan derives them
   * - timing views and constraints
     - ``build/handoff/*/ring``
     - ``build/handoff/*/1ghz``, constraints/icm_shard_1ghz.sdc and constraints/eurydome_icm_1ghz.sdc
   * - macro power in the IR analysis
     - 5 mW per 256x128, 2 mW per 64x64
     - 5.56 mW and 2.23 mW
   * - power, sustained workload
     - partition 63.2 mW, block 259.6 mW, run closing-4
     - partition 70.1 mW, block 287.6 mW, run closing-5
   * - IR drop, worst rail
     - partition 0.72%, top 1.11%, run closing-4
     - partition 0.80%, top 1.23%, run closing-5

The grade's timing views must be used with its own constraints. Its partition views carry a clock
insertion and pin arcs of a different layout, so they do not stand in for release 1.1's, and the
reverse.

Release 2.1 at the ports
------------------------

Release 2.1 is the 1 GHz grade with spare cells at both levels (the base) and, on it, the first change
made in metal alone (the metal revision). Pins, pin order, outlines, memories, supply pins, bump sites,
clocks, port budgets and scan ports are the 1 GHz grade's, so a chip floorplan made for release 2.0
takes either state unchanged. The base behaves at the ports exactly as release 2.0. The metal revision
changes only the shard registers stash, table_full and check_error, which a ring write now clears (the
interface specification, Clearing the monitoring registers).

.. list-table::
   :header-rows: 1

   * - spare cell
     - each partition
     - top
   * - INVx1
     - 70
     - 60
   * - BUFx2
     - 35
     - 30
   * - NAND2x1, NOR2x1, OR2x2
     - 35 each
     - 30 each
   * - AND2x2
     - 70
     - 60
   * - AO22x1, AOI22x1, OAI22x1
     - 35 each
     - 30 each
   * - SDFHx1 (a sink of the clock tree, on a ``clk`` scan chain)
     - 35
     - 30
   * - all spares, and their share of the level's cells
     - 420 in 35 groups, 1.9% of 22,580
     - 360 in 30 groups, 2.4% of 15,232
   * - tie cells (TIELOx1, one a group)
     - 35
     - 30

Spares are named ``spare_gNN_KIND``, so a query finds them, and every register lies within 16 um of a
group. The spare flops lengthen the ``clk`` chains that pass them, so the scan patterns of release 2.0
do not apply to release 2.1: they must be generated again from the chain lists of the hand-off.

Both states use their own constraints, constraints/icm_shard_spare.sdc and
constraints/eurydome_icm_spare.sdc. They differ from the grade's in ``shift`` only, where ``scan_en`` is
no longer held at 1 by case analysis: it is an input of ``clk`` and ``ring_clk`` at the 10 ns shift
period, 6.5 ns (partition) or 4.0 ns (top) of which lie outside. A tester must keep that budget when it
changes ``scan_en`` between the last shift and the capture edge.

The metal revision differs from the base only in the partition's M1 to M3 wiring and their vias, and
in which spares are wired. Its masks above M3 and the top's masks are those of the base, and its cells
lie where they did. Its timing views are written again from its own layout. Hand-off views of the
base are in ``build/handoff/*/spare``, and those of the metal revision are built at commit de90b3b
(``build/handoff/*/metal``). The metal revision is not signed off: its partition meets setup and hold
and is free of DRC markers, but nine pins of one net exceed the slew limit of 0.32 ns at the slow corner
(up to 0.369 ns), so its views must not be used for timing closure or mask making of a chip.

Release 2.2 at the ports
------------------------

Release 2.2 has the function of the metal revision with two faults mended, and replaces it. Pins, pin
order, outlines, memories, supply pins, bump sites, clocks, port budgets, scan ports and the spare cells
are those of release 2.1, so a chip floorplan made for release 2.0 or 2.1 takes it unchanged. Both
levels are laid out again, so its views, chain lists and scan patterns are its own, in
``build/handoff/*/r22``, with constraints/icm_shard_r22.sdc and constraints/eurydome_icm_r22.sdc.

At the ports three things differ from release 2.1. An insert is answered TABLE_FULL only in the two
cases that the interface specification gives, and an insert right behind a completion in a full shard
can wait in the shard for the freed context. An access cut by a ring reset is done only if three
rising edges of ``clk`` had followed its access edge. An answer that returns at the ``ring_clk`` edge
before the deadline is held back by a core reset in that last cycle, and the frame is answered
outstanding.

Release 2.3 at the ports
------------------------

Release 2.3 is release 2.2 with register crossings that take the other clock domain's reset only
through synchronizers, and replaces it. Pins, pin order, outlines, memories, supply pins, bump sites,
clocks, port budgets, scan ports and spare cells are those of release 2.2. Both levels are laid out
again, so its views, chain lists and scan patterns are its own, in ``build/handoff/*/r23``, with
constraints/icm_shard_r23.sdc and constraints/eurydome_icm_r23.sdc. The crossings' flops now reset
synchronously and are on the scan chains.

Only the configuration ring's timing differs, as the interface specification gives it. After an
answer a station's crossing is free again only once ``clk`` has run three edges, which back-to-back
frames at the rated clocks never notice. A host that restarts a stopped ``clk`` lets it run before the
next core-register frame. After a core reset the top's core registers answer from the 4th ``ring_clk``
edge after ``clk`` edge 2, and after a ring reset a core-register frame is answered as usual from a
header at the 5th ``ring_clk`` edge. A core reset reaches the ring two ``ring_clk`` edges after
``rst_n`` falls, so a frame is answered not_ready only when the reset falls before its last two
``ring_clk`` cycles, and an access cut by a ring reset is done if one ``clk`` edge came before the
reset's first ``ring_clk`` edge.

Release 2.4 at the ports
------------------------

Release 2.4 is release 2.3 with register crossings whose halves take their own clock domain's reset
through a synchronizer of their own clock, and replaces it. Pins, pin order, outlines, memories, supply
pins, bump sites, clocks, port budgets, scan ports and spare cells are those of release 2.3. Both levels
are laid out again, so its views, chain lists and scan patterns are its own, in
``build/handoff/*/r24``, with constraints/icm_shard_r24.sdc and constraints/eurydome_icm_r24.sdc.

Only the configuration ring's timing differs, as the interface specification gives it. A station
starts a core-register access at byte 3 of a read and byte 5 of a write, two ``ring_clk`` edges after
the access's last byte, and takes ``ring_rst_n`` at the 3rd edge after it falls. No byte that enters a
station at or after the first edge after the fall becomes part of an access. A write whose byte 3
entered the station before ``ring_rst_n`` fell is done with the bytes that the host sent if a rising
edge of ``clk`` comes between its access edge and the 3rd ``ring_clk`` edge after the fall, and any
other write cut by the reset is dropped. ``ring_in`` must carry idle bytes
from the fall with its usual timing at every edge, and the register is read back after the reset to
learn which. The first header after a ring reset is accepted from the 5th edge, and with ``clk``
running every frame accepted from then on is answered as usual. The core registers and the tick take
``rst_n`` at the 3rd ``clk`` edge after it falls, the top's core registers answer from the 4th
``ring_clk`` edge after ``clk`` edge 4, and the tick first advances at ``clk`` edge 4. The request ports
and their ready timing are unchanged.

Estimates
---------

The memories have typical-only timing views, used at every corner with a 10% derate. Every figure that
rests on them is an estimate: the timing of paths that start or end at a memory, the insertion to the
memories' clock pins, every power figure and the static IR drop.
