shard-place-1: icm_shard at full size through placement
========================================================

The first run of the partition at full size, with ``STASH_DEPTH`` 16, took the synthesized netlist
through the floorplan, power grid, scan swap, global placement, scan stitching and placement with
repair on the outline that the plan derives (core 129.4 x 155.3 um). It decided that the outline and
the macro arrangement hold and that the RTL meets the clock at placement.

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - placement
   * - standard cells
     - 21,958
     - 24,700
   * - registers
     - 5,050
     - 5,044 in scan chains
   * - cell area (um2)
     - 3,029
     - 3,710
   * - utilization
     -
     - 51.6%
   * - SLVT share
     -
     - 10.8%
   * - worst setup slack (ps)
     - -153 before repair, ideal wires
     - +44, TNS 0

The worst path at placement starts at ``scan_en``, whose buffer tree reaches about 2,800 scan-enable
pins. The flow's constraints leave ``scan_en`` free with the partition's input budget, so that shift
paths get hold repair later, and the sign-off modes hold it at a constant, where this path does not
exist. The worst register-to-register endpoints follow it closely:

::

  u_op_pipe.u_relocator.candidate0[15]/D        required 1053.5  actual 1007.6  slack 45.9
  u_allocator.candidate_index[0]/D              required 1049.3  actual  992.7  slack 56.6
  u_op_pipe.u_hit_resolve.prefer_way0/D         required 1062.3  actual 1003.4  slack 58.8

Both are the stash search into the merge candidates and the allocator's next-free search, which the
RTL already splits over two cycles. The bucket read into the six compares, a named risk, has more
slack than these.

The partition holds 24,700 cells against the planned 22,000, 12% over, before the clock tree and the
SRAM-input hold buffers. The stash is the only size lever that the plan allows (about 190 cells per
entry at synthesis), so the next run sets ``STASH_DEPTH`` to 8, the value nearest the plan, after the
bench's fill and workload runs passed with it (first TABLE_FULL of spread keys at 1,024 live contexts,
largest stash occupancy 6 in the workload). The clock tree, hold repair and routing were not run.
