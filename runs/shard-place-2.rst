shard-place-2: icm_shard with STASH_DEPTH 8
===========================================

The second placement of the partition, from the CI flow on a clean clone, took the netlist with an
8-entry stash through the same stages and outline as shard-place-1. It confirms the size step that
shard-place-1 called for.

.. list-table::
   :header-rows: 1

   * - figure
     - shard-place-1 (STASH_DEPTH 16)
     - shard-place-2 (STASH_DEPTH 8)
   * - standard cells as placed
     - 24,700
     - 21,438
   * - cell area (um2)
     - 3,710
     - 3,290
   * - utilization
     - 51.6%
     - 49.5%
   * - SLVT share
     - 10.8%
     - 7.4%
   * - worst setup slack (ps)
     - +44
     - +53

The partition now lies 2.6% under the planned 22,000 cells before the clock tree and the hold buffers,
which the plan expects to add about 2,000 cells, so the routed count should land close to the plan.
The outline stays at the plan's estimate until RTL freeze. The floorplan and scan check passed (five
clk chains of 886 to 887 registers and one ring_clk chain of 89), and the placed netlist was proved
equal to the RTL. Clock tree, hold and routing were not run.
