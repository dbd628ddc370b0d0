top-4: south pins within 14 um of the spine
===========================================

This run moved the 414 south pins to 0.144 um apart (three M5 tracks) and raised the pin strip from
10.80 to 13.50 um, which makes the die 297.756 x 335.880 um. Everything else is as in top-3, on the
partition's hand-off views of its first routed layout.

``signoff run --only slack,electrical`` passed both checks:

::

  figures: period_ns=1.111 setup_slack_ns=0.054059 hold_slack_ns=0.013035

.. list-table::
   :header-rows: 1

   * - figure
     - top-3
     - top-4
   * - die (um)
     - 297.756 x 333.180
     - 297.756 x 335.880
   * - south pins, spread
     - 0.240 um apart, 105 um
     - 0.144 um apart, 63 um
   * - horizontal gcell edges over the adjusted capacity after repair
     - 544 (772 tracks)
     - 219 (238 tracks)
   * - detailed route
     - 200 s
     - 26 s
   * - standard cells as placed, after routing
     - 14,910 (2,207 um2)
     - 15,228 (2,253 um2), SLVT 8.2%
   * - clk to the partition pins
     - 211.5 ps
     - 211.2 ps
   * - clk to the top's registers
     - 343 to 379 ps
     - 357 to 388 ps
   * - flow setup WNS, TNS (slow corner)
     - -116 ps, -423 ps
     - -132 ps, -1,433 ps, all on the partitions' ``scan_en`` pins
   * - flow hold WNS (both corners)
     - +15 ps
     - +15 ps
   * - sign-off setup, hold slack
     - +21 ps, +6.7 ps
     - +54 ps, +13 ps
   * - sign-off slew failures
     - 2 pins
     - 0
   * - global route overflow, router violations
     - 0, 0
     - 0, 0

Every gcell edge over the adjusted capacity still has free tracks, so the overflow against the full
capacity is 0. The partition's view puts its flops 113 to 168 ps behind its clk pin at the pin's slew,
so with 211 ps to the pins the flat insertion comes to about 388 ps and the flat skew to about 64 ps,
against 595 ps and 100 ps. These two figures rest on the views, not on a flat analysis with both
levels' parasitics, which this run did not make.

Whole sign-off
--------------

``make signoff-top`` (``signoff run signoff/eurydome_icm.toml -j 8``) ran on this layout in 52 minutes,
most of it the DRC deck on 204 of the die's 1,020 windows. Every check that the layout decides
passed, and only rows of signoff/pending that had nothing under them failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +54 ps (func, SS), hold +13 ps (func, FF)
   * - clocks
     - clk latency 348 ps at SS (mean of the top's registers), skew 24 ps, clock slew 39 ps, port skew 14 ps
   * - power, ir
     - 186.9 mW (180 mW of it the four partitions' estimate), static drop 10.8 mV, 1.55% against 2.0%
   * - drc
     - 0 markers in the judged rules, 226,645 in the 17 rules that stock blocks break too
   * - lvs, routing, grid, placement, antenna
     - passed, 0 router violations, utilization 86.4% of the core with the partitions
   * - electrical, sdc, constrained, exceptions, corners, parasitics
     - passed
   * - equiv, rtl, structure, gatesim, bench, coverage, mutants
     - passed, 2,000 operations per 1,000 cycles in the workload

Four checks stayed open. ``crossings`` found 56 paths from seven response bits that icm_shard ties
low (31:29 and 47:44), which its views give no arc, so they looked asynchronous: they are now listed
as static. ``macros`` found the partition's VDD pin changed since the layout was made, because the
partition's grid was rebuilt in the meantime (its M6 straps now end at 130.554 um): run top-5 rebuilds
the top on the new views. ``levels`` waits for the partition's own run to pass, and ``record`` for a
run with ``--record``.
