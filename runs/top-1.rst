top-1: eurydome_icm to GDS on a provisional partition abstract
==============================================================

The first run of the top level took the synthesized netlist, with the four partitions as blocks,
through every layout stage to a merged GDS before the partition was routed. It stood on an abstract
and Liberty views written from the placed partition (its 6_place database), not on the partition's
own hand-off views, and it had no scan stitching yet. It decided that the floorplan, the power grid
and the clock structure hold, and that the spine routes.

The views of a placed partition have an ideal clock, so two things were changed by hand in the copies
that this run used, and every timing figure below is an estimate. The clk and ring_clk pins carry the
whole unbuffered clock net (830 fF), which made the trunk 1.29 ns to the partition pins in a first
attempt; they were set to 5 fF. The arcs were shifted by the plan's 320 ps of insertion for clk and an
assumed 150 ps for ring_clk (175 ps and 80 ps at the fast corner), so that the top's registers could be
balanced against the partition's flops.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 297.756 x 333.180 um, spine 32.40 um, channel in a pair 5.41 um, south strip 10.80 um
   * - standard cells as placed, after routing
     - 14,023 (1,923 um2), SLVT 8.6%
   * - clk to the partition pins
     - 174.6 ps (budget 230 ps)
   * - clk to the top's registers
     - 476 to 503 ps, against a target of 495 ps
   * - setup WNS, TNS at the slow corner
     - -140 ps, -444 ps
   * - hold WNS
     - +10 ps
   * - global route overflow
     - 0
   * - router violations
     - 0

The only setup failures are the four partition ``scan_en`` pins, which the flow's constraints time at
900 MHz with the 555 ps input budget because they leave ``scan_en`` free. The sign-off modes hold it
at a constant (``func``) or shift at 100 MHz (``shift``), where these paths have nanoseconds of slack.

In the first tree the gated registers (16 clock gates, 1,056 registers) came 160 ps after the plain
ones, because the tree builder does not balance gated nets given by name against the rest. The clock
gates now hang on a tap of their own, and each tap is delayed separately to the target. Sign-off was
not run on this layout.
