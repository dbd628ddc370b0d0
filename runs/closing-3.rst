closing-3: make signoff from a clean checkout of the closing commit
==================================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit 610922b with an empty build
folder. It synthesized and laid out both levels, took the late change through its ECO stages, ran the
sign-off command on the four configurations and then the project's own checks on both states. It took
1 hour 55 minutes and ended with every result passing in the one run:

::

  icm_shard: 0
  eurydome_icm: 0
  icm_shard_eco: 0
  eurydome_icm_eco: 0
  own-checks-frozen: 0
  own-checks-eco: 0
  every level signed off before and after the late change, and every own check passed

  SIGNOFF PASS icm_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS icm_shard_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS eurydome_icm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS eurydome_icm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

This is the run that closing-1 could not give, because the top's fix of closing-2 came after it. The
partition's final DEF is byte-identical to that of closing-1, and runs/signoff.csv came out unchanged,
so every recorded figure of both levels and both states equals closing-1 (partition) and closing-2
(top). ``record`` reads not applicable because the run wrote its figures to that file.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - frozen
     - after the late change
   * - flat timing, func SS setup
     - +26.6 ps
     - +26.6 ps
   * - flat timing, hold (func FF); shift mode
     - +10.3 ps; shift +482.1 ps setup, +10.3 ps hold
     - the same
   * - flat insertion, skew
     - 414.8 ps, 47.0 ps
     - 415.8 ps, 48.0 ps
   * - SLVT share
     - partition 10.7%, top 10.6%
     - the same
   * - partition utilization, pair channels
     - 51.88%, 5.39 um
     - 51.88%, 5.39 um
   * - scan shift
     - 6 chains in the partition, 29 flat, 0 wrong bits
     - the same
   * - four-state outputs after reset
     - pass
     - pass
   * - ECO layout compare
     - not applicable
     - partition 12 cells (0.050%), top 0

Each check also rejected its spoiled input in the same run (a partition half in SLVT, half its cells
removed, u_shard1 20 um further north, a bypassed chain register, an output valid without reset, a
partition with twenty times its capacitance, an ECO with every twentieth cell moved).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - icm_shard
     - icm_shard_eco
     - eurydome_icm
     - eurydome_icm_eco
   * - setup (func SS), hold (FF)
     - +21.0, +10.2 ps
     - +21.2, +9.8 ps
     - +38.2, +12.2 ps
     - +38.2, +12.2 ps
   * - IR drop VDD, VSS
     - 0.72%, 0.64%
     - 0.72%, 0.64%
     - 0.97%, 1.11%
     - 0.97%, 1.11%
   * - power
     - 63.1 mW
     - 63.2 mW
     - 259.3 mW
     - 259.6 mW
   * - routed cell area
     - 3,515.41 um2
     - 3,515.37 um2
     - 2,252.93 um2
     - 2,252.93 um2

Release runs
------------

``signoff run --release`` ran on both ECO configurations of this run's databases after the run above,
each with its own output folder, and compared their figures with runs/signoff.csv:

::

  SIGNOFF PASS icm_shard_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS eurydome_icm_eco: 31 passed; not applicable: antenna, rebuilt, faults

Hand-off
--------

``make handoff`` then ran in the same clone and wrote build/handoff/{icm_shard,eurydome_icm}/{frozen,eco}
from this run's databases without laying anything out again. Each folder holds the database, DEF, GDS,
LEF, Liberty and SPEF for SS, TT and FF, the netlist, the SDC of both modes, a MANIFEST.txt, and for
the partition its pin budgets (202 pins). The partition's folders take about 300 MB each and the top's
about 220 MB.
