closing-5: make signoff from a clean checkout of release 2.0
============================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit 5592180 with an empty build
folder. It synthesized and laid out both levels in all four states (release 1.0, after the late
change, release 1.1 and the 1 GHz grade), ran the sign-off command on the eight configurations and
then the project's own checks on each state. It took 3 hours 14 minutes on a loaded machine and ended with every result passing in
the one run:

::

  icm_shard: 0
  eurydome_icm: 0
  icm_shard_eco: 0
  eurydome_icm_eco: 0
  icm_shard_ring: 0
  eurydome_icm_ring: 0
  icm_shard_1ghz: 0
  eurydome_icm_1ghz: 0
  own-checks-frozen: 0
  own-checks-eco: 0
  own-checks-ring: 0
  own-checks-1ghz: 0
  every level signed off in every state, and every own check passed

  SIGNOFF PASS icm_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS icm_shard_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS icm_shard_ring: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS icm_shard_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS eurydome_icm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS eurydome_icm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS eurydome_icm_ring: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS eurydome_icm_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first run from commit 1420e84 was stopped after 84 minutes: its 1 GHz partition step ran the
grade's layout and that layout's equivalence in one parallel make, which found no rule for the layout
files (``No rule to make target 'build/1ghz/pnr/icm_shard/final.odb'``), so neither 1 GHz
configuration would have been judged. Commit 5592180 runs the two one after the other, and this run
started again from a clean clone of it. The three partition runs of the earlier states had passed
in the stopped run.

The figures of release 1.0, the late change and release 1.1 equal those of closing-4: runs/signoff.csv
came out unchanged for those six configurations. The run wrote the rows of ``icm_shard_1ghz`` and
``eurydome_icm_1ghz``, which is why ``record`` reads not applicable.

1 GHz grade
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - icm_shard_1ghz
     - eurydome_icm_1ghz
     - release 1.1 (closing-4)
   * - setup (func SS), hold (FF)
     - +52.4 ps, +11.5 ps
     - +58.6 ps, +13.3 ps
     - partition +20.0, +10.3 ps; top +38.2, +12.2 ps
   * - IR drop VDD, VSS
     - 0.80%, 0.71%
     - 1.08%, 1.23%
     - partition 0.72%, 0.64%; top 0.97%, 1.11%
   * - power, sustained workload
     - 70.1 mW
     - 287.6 mW
     - 63.2 mW, 259.6 mW
   * - routed cell area
     - 3,438.4 um2
     - 2,183.9 um2
     - 3,521.2 um2, 2,258.2 um2
   * - synthesized cells
     - 19,569
     - 9,307
     - 20,182, 9,687
   * - bench, sustained workload
     - 2,000 operations per 1,000 cycles
     - 2,000
     - 2,000

Own checks
----------

The checks of the earlier states gave the figures of closing-4. On the 1 GHz grade:

.. list-table::
   :header-rows: 1

   * - check
     - 1 GHz grade
   * - flat timing, func SS setup
     - +45.1 ps
   * - flat timing, hold (func FF); shift mode
     - +11.5 ps; shift +347.2 ps setup, +11.5 ps hold
   * - flat insertion, skew
     - 437.0 ps, 65.4 ps
   * - SLVT share
     - partition 1.1% (246 of 22,227 cells), top 11.2% (1,639 of 14,598)
   * - partition utilization, pair channels
     - 51.49% (at most 55%), 5.39 um
   * - scan shift
     - 6 chains in the partition (1,369 bits), 29 flat (7,331 bits), 0 wrong bits
   * - four-state outputs after reset
     - pass

Each check also rejected its spoiled input in the same run: a partition half in SLVT, a partition with
every cell twice (69.2% against the ceiling), u_shard1 20 um further north, a bypassed chain register,
an output valid without reset and a partition with twenty times its capacitance.

Release runs
------------

``signoff run --release`` ran on both 1 GHz configurations after their rows were committed, in the
working tree whose 1 GHz databases, netlists and GDS are byte for byte those of this run (their SHA-256
sums were compared), and compared their figures with runs/signoff.csv:

::

  SIGNOFF PASS icm_shard_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS eurydome_icm_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff`` then ran in the same clone and wrote build/handoff/{icm_shard,eurydome_icm}/
{frozen,eco,ring,1ghz} from this run's databases without laying anything out again.
