closing-6: make signoff from a clean checkout with release 2.1, timed
=====================================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit c62e6ca with an empty build
folder. It rebuilt both levels in all six states (release 1.0, after the late change, release 1.1, the
1 GHz grade, and release 2.1's base with spare cells and its metal state), ran the sign-off command on
the twelve configurations and the project's own checks on each state. It took 2 hours 4 minutes, on
a machine that also ran the metal change's layout work beside it. This is the timed clean run of the
release 2.1 job plan (design review R21-3): the twelve configurations and the release runs fit one
session with room to spare.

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
  icm_shard_spare: SIGNOFF FAIL icm_shard_spare (not signed off): 28 passed; failed: record
  eurydome_icm_spare: SIGNOFF FAIL eurydome_icm_spare (not signed off): 28 passed; failed: record; open: levels
  own-checks-spare: 0
  icm_shard_metal: SIGNOFF FAIL icm_shard_metal (not signed off): 25 passed; failed: record; open: routing, drc, slack, electrical
  eurydome_icm_metal: SIGNOFF FAIL eurydome_icm_metal (not signed off): 28 passed; failed: levels; open: slack
  own-checks-metal: not run

The eight configurations of releases 1.0 to 2.0 passed again, and runs/signoff.csv came out unchanged
for them, so their layouts were rebuilt byte for byte.

Base with spare cells
---------------------

Both base configurations failed only on bookkeeping. Their record checks wrote the figures and then
failed on the pending rows that still listed the missing record (``nothing fails under the pending row
... remove the row``). The top's level check found no judged run of the partition's GDS, because
make had started the top's sign-off run as soon as the partition's views existed, before the
partition's own run had ended. Commit a4d8d67 removed the rows, and commit 055b9c3 makes each top's run
wait for its partition's run while the top's layout still starts early. Both configurations were then
judged again on this run's layouts, partition first, with ``--record``:

::

  SIGNOFF PASS icm_shard_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS eurydome_icm_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - icm_shard_spare
     - eurydome_icm_spare
     - release 2.0 (closing-5)
   * - setup (func SS), hold (FF)
     - +96.7 ps, +10.2 ps
     - +89.0 ps, +4.1 ps
     - partition +52.4, +11.5 ps; top +58.6, +13.3 ps
   * - shift setup (SS)
     - +381.6 ps
     - +405.2 ps
     - held by case analysis
   * - cells as placed, utilization
     - 22,580, 52.2%
     - 15,232
     - 22,227 and 14,598
   * - power, sustained workload
     - 70.3 mW
     - 288.5 mW (block)
     - 70.1 mW, 287.6 mW
   * - static IR drop, worst rail
     - 0.80%
     - 1.23%
     - 0.80%, 1.23%
   * - coverage (lines, branches), mutants caught
     - 99.8%, 99.1%, 90.0%
     - 99.8%, 99.2%, 96.7%
     - the grade's bench

The top's first run gave 0.42% of IR drop and 7.3 mW of power: without a judged partition run it
counted the top's own cells alone. The figures above are those of the second run.

Metal state
-----------

The metal state of this run is that of commit c62e6ca's scripts, run metal-2, and its verdicts repeat
those of runs/metal-1.rst. ``own-checks-metal`` wrote its whole log, whose only failure was flat timing
(-137 ps, on the partition's clear paths), but make reported an error for the step and no status file
was written, so the summary reads not run. The cause was not found; the same step run alone later
wrote its status. The metal state was then laid out again with the scripts of runs metal-3 and
metal-4, and judged outside this run.
