Runs
====

One row per run of the layout flow. Slack figures are at the slow corner with 5% OCV and 30 ps of
setup uncertainty, against ideal clocks until a clock tree exists. Hold is not judged before the clock
tree, and overflow and DRC count are not known before routing, so those columns read "not run".

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - cells
     - cell area (um2)
     - record
   * - shard-place-1
     - trial-netlist landing
     - icm_shard
     - placement with repair
     - +44
     - 0
     - not run
     - not run
     - not run
     - 24,700
     - 3,710
     - shard-place-1.rst
   * - shard-place-2
     - STASH_DEPTH 8 landing
     - icm_shard
     - placement with repair
     - +53
     - 0
     - not run
     - not run
     - not run
     - 21,438
     - 3,290
     - shard-place-2.rst
