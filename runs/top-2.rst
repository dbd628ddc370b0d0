top-2: eurydome_icm on the partition's hand-off views
=====================================================

The second run used the partition's own abstract and Liberty views and its GDS, and added the top's
scan chains (3,054 flops swapped, chains 24 to 27 on clk with 738 to 740 registers each, chain 28 on
ring_clk with 96). The partition's view gives 105 to 192 ps of insertion behind its clk pin, far below
the plan's 320 ps, so the tree now reads the middle of that range from the view (138.6 ps at the pin's
slew) and delays the partition branches before the top's registers.

``signoff run --only slack,electrical`` passed both checks on this layout:

::

  figures: period_ns=1.111 setup_slack_ns=0.083071 hold_slack_ns=0.001127

The layout was rebuilt from the same views while that run was in progress, so these figures are those
of the database that the run read at its start. Hold passed by 1.1 ps only. The flow had been given a hold margin of 0.015, meant as nanoseconds,
while repair reads its margin in the SDC's unit (ps), so it kept no margin at all. The margin is now
15 ps (run top-3).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells as placed, after routing
     - 14,228 (2,179 um2), SLVT 8.8%
   * - clk to the partition pins
     - 211 ps, registers 341 to 388 ps
   * - flow setup WNS, TNS (slow corner)
     - -91 ps, -205 ps, all on the partitions' ``scan_en`` pins
   * - flow hold WNS (both corners)
     - +8 ps
   * - sign-off setup, hold slack
     - +83 ps, +1.1 ps
   * - global route overflow, router violations
     - 0, 0
