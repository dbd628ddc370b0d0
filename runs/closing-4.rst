closing-4: make signoff from a clean checkout of release 1.1
============================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit be71bab with an empty build
folder. It synthesized and laid out both levels, took the late change and then release 1.1 through
their ECO stages, ran the sign-off command on the six configurations and then the project's own checks
on each of the three states. It took 1 hour 46 minutes and ended with every result passing in the one run:

::

  icm_shard: 0
  eurydome_icm: 0
  icm_shard_eco: 0
  eurydome_icm_eco: 0
  icm_shard_ring: 0
  eurydome_icm_ring: 0
  own-checks-frozen: 0
  own-checks-eco: 0
  own-checks-ring: 0
  every level signed off in every state, and every own check passed

  SIGNOFF PASS icm_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS icm_shard_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS icm_shard_ring: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS eurydome_icm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS eurydome_icm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS eurydome_icm_ring: 30 passed; not applicable: antenna, rebuilt, faults, record

The release 1.0 and late-change figures equal those of closing-3: runs/signoff.csv came out unchanged
for those four configurations, so every recorded figure of release 1.0 is that of closing-1 (partition)
and closing-2 (top). The run wrote the rows of ``icm_shard_ring`` and ``eurydome_icm_ring`` to
runs/signoff.csv, which is why ``record`` reads not applicable. runs/ring-1.rst describes the release
1.1 ECO itself.

Before this run, a development run of the same scripts found that the release 1.1 own checks passed
``TOP_FILES`` as the patched sources, so that the top's layout compare looked for them under a doubled
folder and failed before it ran. Commit be71bab removed it, and this run started after it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - frozen
     - after the late change
     - release 1.1
   * - flat timing, func SS setup
     - +26.6 ps
     - +26.6 ps
     - +26.7 ps
   * - flat timing, hold (func FF); shift mode
     - +10.3 ps; shift +482.1 ps setup, +10.3 ps hold
     - the same
     - +10.3 ps; shift +475.8 ps setup, +10.3 ps hold
   * - flat insertion, skew
     - 414.8 ps, 47.0 ps
     - 415.8 ps, 48.0 ps
     - 415.9 ps, 48.1 ps
   * - SLVT share
     - partition 10.7%, top 10.6%
     - the same
     - partition 10.6%, top 10.6%
   * - partition utilization, pair channels
     - 51.88%, 5.39 um
     - 51.88%, 5.39 um
     - 51.91%, 5.39 um
   * - scan shift
     - 6 chains in the partition, 29 flat, 0 wrong bits
     - the same
     - the same, chain 5 of each partition 95 registers and the top's chain 28 102
   * - four-state outputs after reset
     - pass
     - pass
     - pass
   * - ECO layout compare
     - not applicable
     - partition 12 cells (0.050%), top 0
     - partition 250 cells (1.036%), top 292 (1.881%)

Each check also rejected its spoiled input in the same run (a partition half in SLVT, half its cells
removed, u_shard1 20 um further north, a bypassed chain register, an output valid without reset, a
partition with twenty times its capacitance, an ECO with every twentieth cell moved).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - icm_shard_eco
     - icm_shard_ring
     - eurydome_icm_eco
     - eurydome_icm_ring
   * - setup (func SS), hold (FF)
     - +21.2, +9.8 ps
     - +20.0, +10.3 ps
     - +38.2, +12.2 ps
     - +38.2, +12.2 ps
   * - IR drop VDD, VSS
     - 0.72%, 0.64%
     - 0.72%, 0.64%
     - 0.97%, 1.11%
     - 0.97%, 1.11%
   * - power
     - 63.2 mW
     - 63.2 mW
     - 259.6 mW
     - 259.6 mW
   * - routed cell area
     - 3,515.37 um2
     - 3,521.17 um2
     - 2,252.93 um2
     - 2,258.2 um2

Release runs
------------

``signoff run --release`` ran on both release 1.1 configurations of this run's databases after the
run above, each with its own output folder, and compared their figures with runs/signoff.csv:

::

  SIGNOFF PASS icm_shard_ring: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS eurydome_icm_ring: 31 passed; not applicable: antenna, rebuilt, faults

Hand-off
--------

``make handoff`` then ran in the same clone and wrote build/handoff/{icm_shard,eurydome_icm}/
{frozen,eco,ring} from this run's databases without laying anything out again.
