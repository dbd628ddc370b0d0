Integration notes
=================

``eurydome_icm`` is delivered as one hard block for ASAP7 that contains four placed instances of the
hardened partition ``icm_shard``. The request, response and expiry pins (414) are on its south edge,
and the ring, clocks, resets and scan ports (79) are on its north edge. What is seen at the ports and
registers is given in the interface specification (doc/interface.rst), and the sizes, budgets and
floorplan in the plan (doc/plan.rst).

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

The block's clock insertion is at most 595 ps from ``clk`` to every flop and SRAM at the slow corner,
with at most 100 ps of skew, and the chip's clock tree treats ``clk`` as one sink with the insertion given
in the Liberty view. Both clocks must run while either reset is asserted and released. The block
divides no clock, and every port is timed against ``clk`` or ``ring_clk``.

Resets
------

``rst_n`` resets the core logic and ``ring_rst_n`` the ring stations. Both are active low, may be
asserted at any time without reference to a clock, and are released through two synchronizer flops
inside. Each must be held low for at least two cycles of its own clock so that every synchronous reset
behind the synchronizers sees an active edge. The two resets are independent. Either can be pulsed
alone in the middle of traffic, and they can be released in either order. The plan lists what each
reset clears and what it leaves running.

At power-up both resets are asserted. After ``rst_n`` rises the shards clear their tables, and the
request ports show ready only when that is done. Requests must wait for ``req_*_ready``, and responses
and expiries of traffic in flight at a core reset are lost.

Port timing
-----------

The request, response and expiry ports are registered at the south end of the spine, next to their
pins. The budgets in the plan's port timing table, for both modes, are the time the chip may use
outside the block, measured from the mean clock arrival at the block's port registers. An input must be
stable no later than its input delay after the edge, and an output leaves the chip its output delay
before the next edge. The block is closed with each input driven by a BUFx2_ASAP7_75t_R and each output
loaded with 10 fF.

Ring after reset
----------------

The ring has no ready signal. A frame that arrives before its station has left reset is lost, and one
that addresses a core register while the core is in reset or clearing returns not_ready and does
nothing. The interface specification gives the frame format and the first ``ring_clk`` edge that
accepts a header. A ring controller starts as follows.

#. Drive ``ring_in`` with idle bytes (0x00) through ``ring_rst_n`` and until that first accepting edge.
#. Read the ID register of every station. Station 0 returns 0x1C00 and stations 1 to 4 return 0x1C01.
   A frame returns at ``ring_out`` five ring cycles after it entered ``ring_in``.
#. Write ``tick_divider`` at station 0 if the tick must run slower than the core clock. A status with
   error means the value was rejected and the old one kept.
#. Read the live register (address 0x10) of stations 1 to 4 until each returns ack, which shows that
   the shard has finished its clear. Frames that return not_ready are sent again.
#. Start requests once ``req_ins_ready``, ``req_cmp_ready`` and ``req_evt_ready`` are high.

A new divider applies from the next tick, and armed deadlines keep their stamps in ticks. The divider
should therefore be set before inserts with deadlines are sent. After a core reset alone,
``tick_divider`` returns to 1 and must be written again. After a ring reset alone, every core register
keeps its value and only the scratch registers return to 0.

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

Power
-----

The block has one supply and one ground rail, which enter from bump sites on a 50 um pitch for each
rail, each fed as points on the M8 and M9 mesh straps under its pad. Signals route up to M7 inside the
block. The static IR drop is at most 3% per rail from the bump sites to any cell, of which the top takes
2.0% and each partition 1.0%. The drop of the chip's package and grid up to the bumps is outside that
budget.

The IR analysis takes 5 mW for each of the 16 SRAMs (256x128) and 2 mW for each of the 16 register
files (64x64), 112 mW in the block's 32 macros, and the standard cells at the power computed with the
activity of the sustained workload. The top's analysis draws each partition's full power at that
partition's M6 supply pins. The SRAM views are typical-only, so every power and timing figure that rests
on them is an estimate.

Hand-off views
--------------

The Makefile builds every view from the routed database of each level, from a clean checkout. The views
are delivered for the signed-off design and again after the fabric port ECO, with the partition budgets
used to close the top.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - contents
   * - GDS
     - ``eurydome_icm`` (partitions merged), ``icm_shard``
     - layout for the chip's merge, DRC and LVS
   * - LEF
     - ``eurydome_icm``, ``icm_shard``
     - outline, pins by edge and layer, obstructions, supply pins
   * - Liberty
     - ``eurydome_icm``, ``icm_shard``
     - ``func`` timing at the slow corner (SS, 0.63 V, 100 C) and the fast corner, with clock insertion
   * - netlist
     - ``eurydome_icm``, ``icm_shard``
     - routed Verilog netlist with the scan chains as stitched
   * - SPEF
     - ``eurydome_icm``, ``icm_shard``
     - extracted parasitics at the slow and fast corners
   * - SDC
     - ``eurydome_icm``, ``icm_shard``
     - constraints of the ``func`` and ``shift`` modes as signed off, and the partition's pin budgets
