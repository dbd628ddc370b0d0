grade-gap: release 1.1 timed at 1.0 ns
======================================

Before any new layout, the routed databases of release 1.1 (``make ring-route ring-top``) were timed
against the 1 GHz constraints (constraints/icm_shard_1ghz.sdc and constraints/eurydome_icm_1ghz.sdc) by
``make grade-gap``: each level alone at the slow corner with the flow's extraction, and both levels
flat, all in the ``func`` mode with ``scan_en`` held at 0. scripts/timing_gap.tcl lists every endpoint
below +50 ps with its start point and logic depth, and the worst slack of each path class named in
grade/gap_classes.tcl. The first run kept the 900 MHz rule of 65% of the period outside every
partition pin, which is 650 ps at 1.0 ns. It was made before commit b0a35f6, whose partition
constraints differ from that run's only in the budgets that it derived (below). Hold was not timed, because a shorter period
does not change it.

Failing endpoints
-----------------

.. list-table::
   :header-rows: 1

   * - class
     - worst slack
     - failing endpoints
     - logic depth
     - cause
   * - allocator free search (``offer_index`` to ``candidate_index``)
     - -51.3 ps
     - 1
     - 17 cells
     - the reserved-index mask over the chosen word, then a 32-bit priority encoder, built for 1.111 ns
       with 1 ps of estimated margin at medium effort
   * - pending-write forward into hit resolve (``pending_valid`` to ``hit_index``, ``prefer_way0``,
       ``second_free``, ``merge_free``)
     - -43.0 ps
     - 12
     - 13 to 16 cells
     - the way's pending-write select feeds all six slot compares and the free-slot choice, built for
       1.111 ns
   * - ``rsp_ready`` into the egress clock-gate enables
     - -19.6 ps
     - 3
     - 3 cells
     - the budget: 650 ps outside leaves 320 ps after uncertainty, and the clock gate's setup is 78 ps
   * - sweeper read into the state sample (``read_word`` to ``sample_armed``)
     - -5.3 ps
     - 1
     - 13 cells
     - built for 1.111 ns
   * - top: request inputs into the port registers (``req_cmp_valid`` to ``spare_data``)
     - -24.7 ps alone, -37.9 ps flat
     - 9 alone
     - 9 to 13 cells
     - the 500 ps input budget leaves 470 ps for the skid buffer's load enable and the H0[9:8] shard
       field into the port register; flat, the mean clock arrival includes the partitions' flops and
       falls about 13 ps later

The partition alone had 17 failing endpoints (WNS -51.3 ps), the top alone 9 (WNS -24.7 ps), and the
flat design 82 (WNS -51.3 ps, TNS -1,702.6 ps): the allocator and the hit resolve in all four
instances, the top's request inputs and the sweeper. Flat insertion was 413.3 ps at most and 364.9 ps
at least, a skew of 48.4 ps.

Classes that pass
-----------------

.. list-table::
   :header-rows: 1

   * - class
     - worst slack
   * - table SRAM read into the compares and hit resolve
     - +60.5 ps
   * - table SRAM address
     - +218.5 ps
   * - stash match into hit resolve
     - +48.2 ps
   * - relocation (``victim_slot`` into the stash's bucket numbers)
     - +20.9 ps
   * - context SRAM read, address
     - +184.6 ps, +312.0 ps
   * - stamp read into the sweeper, stamp write
     - +65.9 ps, +251.9 ps
   * - allocator into the timer
     - +11.5 ps
   * - top: hash and queue at the spine middle
     - +23.3 ps
   * - top: crossbar to the partitions
     - +489.1 ps

Near the limit, 62 relocation endpoints and 11 sweeper endpoints lay between 0 and +50 ps.

Budgets
-------

The same flat session measured the delay outside each pin of ``u_shard0`` (``GAP_PINS``). The plan
(Speed grade 1 GHz) turns them into the partition's budgets. A second run with those budgets (350 ps
on the request inputs, 300 ps on the ready inputs, 800 ps on ``req_ready`` and the rest as listed
there) moved ``rsp_ready`` into the clock gates to +330.4 ps. It showed ``req_ready`` at -62.2 ps
against its 800 ps, because the release 1.1 layout drives that pin through an INVx1 with 160 ps of
slew, which the 722 ps budget of release 1.1 never asked repair to mend. A new layout repairs it.

Fixes
-----

No class was so deep that the RTL had to change: the largest miss was 5% of the period on paths that
synthesis had built for 1.111 ns with no margin. Both levels are synthesized again at 1.0 ns at the
higher effort, and the partition's pins take the derived budgets. Run grade-1 shows the result.
