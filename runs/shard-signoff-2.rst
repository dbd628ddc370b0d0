shard-signoff-2: partition signed off but for its unused pins
=============================================================

This run is the layout that ``make pnr-final`` builds from a clean synthesis: M5 straps at 2.7 um and
buffers on every input, kept through repair. The whole sign-off, run with ``--record``, passed 26
checks. It left open only the structure items on the unused request and response bits, and failed the
record check only because signoff/pending still held a record row while the run wrote
runs/signoff.csv. That row is gone, and runs/signoff.csv must be committed with the run's figures.

::

  PASS  slack        42 of 42 items passed, 255 s
  PASS  clocks       16 of 16 items passed, 643 s
  PASS  routing      5 of 5 items passed, 701 s
  PASS  drc          3 of 3 items passed, 1243 s
  PASS  ir           2 of 2 items passed, 1296 s
  SIGNOFF FAIL icm_shard (not signed off): 26 passed; failed: record; open: structure

.. list-table::
   :header-rows: 1

   * - figure
     - slow (SS)
     - typical (TT)
     - fast (FF)
   * - setup slack, func mode (ps)
     - +22.0
     - +122.5
     - +180.0
   * - hold slack, func and shift modes (ps)
     - +29.2
     - +17.3
     - +10.5
   * - mean clock arrival of ``clk`` (ps)
     - 209
     - 153
     - 121
   * - mean clock arrival of ``ring_clk`` (ps)
     - 67
     - 48
     - 37

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock skew, port register skew
     - 32 ps, 11 ps
   * - clock pin slew at the typical corner
     - 25 ps
   * - standard cells as placed (of them hold buffers, clock buffers)
     - 23,968 (2,062, 385)
   * - cell area, utilization, SLVT share
     - 3,544 um2, 50.7%, 4.9%
   * - router violations, DRC markers judged
     - 0, 0 (24,700 in rules that stock blocks break)
   * - IR drop VDD, VSS
     - 0.74%, 0.67%
   * - power
     - 63.1 mW, 58.2 mW of it in the memories

With the tree built, the flow's own slack at the slow corner reads -26 ps, on paths from ``scan_en`` into
the ``ring_clk`` registers and the clock gates that exist only while the flow leaves ``scan_en`` free
(shard-route-2). Sign-off holds ``scan_en`` constant in both modes and does not time them. No ECO
was needed, and the routed database is filled as it stands. The ECO stage (``make pnr-eco``, then
``FINAL_SOURCE=11_eco``) was tried on this database: it repairs only where an end fails, because
unguarded, its hold repair added 797 buffers here although no end failed (fast hold from +10.7 to
+13.1 ps). Guarded, it changed nothing and routed clean.

Timing and power of paths through the memories rest on their typical-only views under a 10% derate,
and are estimates. Flat timing across both levels and the insertion from the top's ``clk`` pin were not
run here.
