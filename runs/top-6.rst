top-6: whole sign-off of the top on the partition's own power
=============================================================

The layout of top-5 was judged by a whole run with ``--record`` (36 minutes on 12 cores), after the
partition signed off (shard-signoff-3). The top's IR analysis now draws each partition at the power of
its own sign-off run, 63.1 mW, in place of the 45 mW estimate of top-4. 28 checks passed, among them
``levels``, which accepts the partition's passing run on the same GDS and RTL. Only the drop on VSS
failed.

::

  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 2.1667 % (at most 2), 15.2 mV at u_shard3 (230.877, 256.119)
  PASS  levels       1 of 1 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF FAIL eurydome_icm (not signed off): 28 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - figure
     - top-4 (45 mW a partition)
     - top-6 (63.1 mW a partition)
   * - IR drop, worst rail
     - 1.55%
     - 2.17% (VSS)
   * - power
     - 186.9 mW
     - 259.0 mW
   * - setup, hold slack (ps)
     - +54, +13
     - +47, +3.3
   * - clock latency, skew at the top's registers (ps)
     - 348, 24
     - 339, 54
   * - cells of all levels
     -
     - 90,141

The worst drop lies over u_shard3, the partition farthest from the die's middle, where the partition
current enters through the M7 straps over its M6 pins. The grid was sized for the lower estimate. The
next run adds M7 straps over the partitions and narrows the M8/M9 pitch there, and is judged at
``--only power,ir`` before a whole run. Flat timing on this layout (``make check-flat-timing``) reads
-2.3 ps in ``func`` at SS, on the recovery of u_shard2's reset synchronizer, and flat skew 104 ps
against 100 ps (``make check-clock-insertion``); both stand in signoff/pending. DRC found no marker
in a judged rule (247,218 in rules that stock blocks also break).
