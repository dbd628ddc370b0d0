top-5: the top on the partition's rebuilt views
===============================================

The partition's views were written again after its power grid changed (M5 straps at 2.7 um), so the
top was rebuilt on them with no change of its own. This is the layout of
doc/figures/eurydome_icm_layout.png. The partition's insertion reads 142.7 ps at the pin's
slew, against 138.6 ps before.

``signoff run --only slack,electrical,macros,crossings,clocks,placement,routing`` passed every item
but the pending rows that it cleared (hold by 3.3 ps, at the fast corner): the static entry for the seven tied response bits closes
``crossings``, and the new layout matches the partition's LEF, which closes ``macros``. The DRC deck,
LVS, power and IR were not run again on this layout; top-4 passed them with the same floorplan and
grid.

.. list-table::
   :header-rows: 1

   * - figure
     - top-4
     - top-5
   * - standard cells as placed, after routing
     - 15,228 (2,253 um2), SLVT 8.2%
     - 14,883 (2,196 um2), SLVT 7.9%
   * - clk to the partition pins
     - 211.2 ps
     - 211.7 ps
   * - clk to the top's registers (flow estimate)
     - 357 to 388 ps
     - 347 to 412 ps
   * - flow setup WNS, hold WNS
     - -132 ps, +15 ps
     - -95 ps, +14 ps
   * - sign-off setup, hold slack
     - +54 ps, +13 ps
     - +47 ps, +3.3 ps
   * - sign-off clk latency, skew (top's registers, SS)
     - 348 ps, 24 ps
     - 339 ps, 54 ps
   * - router violations
     - 0
     - 0

The gated registers now come about 33 ps after the plain ones. Both taps are delayed to the later of
the two groups and the partitions' flops, but between that step and the last measurement of the stage
the gated group's mean rises by a further 47 ps (340.9 to 387.9 ps) with no buffer of its own, and
the script does not measure again after it. The cause was not found. With the partition's flops 113 to
170 ps behind pins at 212 ps, the flat skew comes to about 87 ps against 100 ps, an estimate from the
views that no flat analysis has checked.
