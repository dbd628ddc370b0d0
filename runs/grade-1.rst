grade-1: both levels laid out at 1.0 ns
=======================================

The first layout of the 1 GHz grade took the fixes that run grade-gap justified and nothing else:
both levels synthesized again against the 1 GHz constraints at the higher synthesis effort, the
partition's pin budgets derived from the spine's delays (plan, Speed grade 1 GHz), and the routed
partition handed off from the flow's repair stage on the routed database (``FINAL_SOURCE=11_eco``).
The RTL is that of release 1.1, grade/ holds no patch, and every flow setting, floorplan, grid and
clock tree script is release 1.0's. ``make grade-shard grade-top`` ran both flows in their own
folders under build/1ghz.

Synthesis
---------

::

  icm_shard     19577 cells, 4542 registers, area 9259.3; 1000 ps missed by 4 ps by the estimate
                (release 1.1: 20190 cells, 1111 ps met with 1 ps)
  eurydome_icm   9311 cells, 3073 registers, area 1522.8; 1000 ps met with 2 ps by the estimate

The estimate carries a late derate of 1.10, five points above sign-off's. Its latest path in the
partition moved from the allocator's free search to the allocator's word choice (``summary`` to
``above``).

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS (FF)
     - cells
     - utilization
   * - placement with repair (ideal clocks)
     - +44 ps
     - not run
     - 20,686
     - 51.1%
   * - clock tree and repair
     - +14.7 ps
     - +10.0 ps
     - 21,964
     - 51.8%
   * - global route with repair
     - +19.0 ps
     - +11.5 ps
     - 22,227
     - 52.0%
   * - detailed route, repair stage on the routed database
     - +31.4 ps
     - +11.6 ps
     - 22,227
     - 52.0%
   * - sign-off, extracted
     - +52.4 ps
     - +11.5 ps
     -
     -

Global routing ended with 13 tracks of overflow on 13 gcell edges in the table pair's channel, as
release 1.0 ended with 1. The run went on to detailed routing, which ended with no violation, and the
repair stage on the routed database found nothing to repair. The SLVT share is 1.1% (246 cells),
against 10.6% in release 1.1: repair met 1.0 ns with LVT alone in nearly every case.

Top
---

The top's flow times its own scan-enable paths with ``scan_en`` free and reports them as its worst
(-227 ps after routing), as release 1.0's did (-214 ps). Sign-off holds ``scan_en`` by case analysis
in each mode, and the top's sign-off slack at 1.0 ns was +58.6 ps setup and +13.3 ps hold
(``signoff run --only slack,electrical``). The top's clock tree put the partitions' clock pins at
170.2 ps and the top's registers at a mean of 389.6 ps. Global routing ended with no overflow and the
router with no violation. The top has 14,598 cells, 11.2% of them SLVT.

Flat
----

scripts/flat_timing.tcl on both levels' extracted netlists from those sign-off runs:

::

  mode   corner  setup WNS   setup TNS  hold WNS   hold TNS  no RC  (ps)
  func   SS           45.1         0.0      34.5        0.0      0
  func   FF          228.5         0.0      11.5        0.0      0
  shift  SS          347.2         0.0      34.5        0.0      0
  shift  FF          688.0         0.0      11.5        0.0      0
  insertion 437.0 ps, earliest 371.6 ps, skew 65.4 ps (limits 595 ps, 100 ps)

Cells by origin
---------------

scripts/cell_counts.py on the routed DEFs:

.. list-table::
   :header-rows: 1

   * - cells
     - icm_shard
     - eurydome_icm
   * - synthesized logic and registers
     - 19,552
     - 9,302
   * - hold buffers
     - 1,002
     - 1,519
   * - setup and design repair
     - 1,218
     - 3,133
   * - port buffers
     - 87
     - 469
   * - clock tree
     - 368
     - 175
   * - total as routed
     - 22,227
     - 14,598

Every class of the gap closed at its cause without an RTL change: synthesis rebuilt the allocator's
search, the pending-write forward, the sweeper's sample and the top's request inputs for the shorter
clock, and the derived budgets gave ``rsp_ready`` 700 ps inside the partition. The full sign-off of
both configurations followed (runs/index.rst).
