metal-1: the monitoring-register clear wired through the base's spares
======================================================================

The first runs of the metal-only change on the routed base partition (run spare-1). Both runs used the
same patch: 39 changed register inputs, 60 patch cells, 38 of the inputs patched around their old data
net. The stage kept every cell in place, held every unchanged net, and changed shapes only on M1, V1,
M2, V2 and M3. The layout of each run was proved equivalent to the patched RTL. Both miss setup at the
slow corner on the new clear paths, so the metal state is not signed off.

.. list-table::
   :header-rows: 1

   * - run
     - binding
     - spares used (of 420)
     - nets changed
     - router DRC
     - setup WNS / TNS, SS (ps)
     - hold WNS, FF (ps)
   * - spare-1 (start)
     - none
     - 0
     - none
     - 0
     - +68.6 / 0
     - +10.3
   * - metal-1
     - nearest free spares, wire length weighted by gate depth
     - 96
     - 193 (96 new, 94 gain pins, 59 lose pins)
     - 0
     - -203.0 / -1,837.8
     - +10.3
   * - metal-2
     - as metal-1, and every mapped output with more than four readers split among spare buffers
     - 108 (12 of them BUFx2)
     - 205
     - 1 (M2 minimum area on ``spare_g13_low``)
     - -192.7 / -1,884.2
     - +10.4

The figures are the stage's own timing on its extraction (flow/metal_final.tcl), read the same way for
the start. Sign-off runs of icm_shard_metal and eurydome_icm_metal on metal-2, made without
``--record``, read:

::

  icm_shard_metal     PASS  frozen       12 of 12 items passed
  icm_shard_metal     FAIL  slack        setup/func/SS: -0.13632 ns, u_regs.u_crossing.hold_addr[7]$_DFFE_PP_/QN
                                         to u_regs.stash_max[4]$_SDFFE_PP0P_/D; 16 of 10262 endpoints miss
  icm_shard_metal     FAIL  electrical   slew/func/SS: 2 pins over; worst spare_g18_buf0/A 0.3323 ns (at most 0.32)
  icm_shard_metal     FAIL  routing      rules/Min_Area/M2: 1 ... spare_g13_low at 73.737 66.465 um
  icm_shard_metal     FAIL  drc          rule/V1.M2.EN.2: 1 of 'enclosure of V1 by M2 on one side : 5nm' at (73.74, 66.47)
  icm_shard_metal     SIGNOFF FAIL (not signed off): 25 passed; failed: routing, drc, slack, electrical, record
  eurydome_icm_metal  FAIL  slack        min_period/func/SS: -0.16931 ns, u_shard0/clk; 4 of 4 endpoints miss

The partition's bench, coverage, mutants, equivalence and LVS passed. Flat timing of both levels reads
-137.1 ps setup in func at SS (hold +8.7 ps), and insertion 421.3 ps with 57.7 ps of skew.

The partition's [frozen] table, which holds its pins, outline, base layers, clock tree and every layer
from M4 up, passed. The top misses only through the partition view's minimum period. Checks that had not
ended when this record was written are not listed.

Routing
-------

The first route of metal-1 left eight violations in spare group 14 and 64 wiring faults. The tie net of a
group kept its wire on every input that a change took over, so the new nets at those inputs met the
tie's stubs (a short between ``spare_g14_low``, ``metal_map_29`` and ``metal_map_42`` on M2 and V2),
and the stubs ended in dead ends. A tie net lies within its group, so tie nets that lose inputs and have
no wire above M3 are now routed again whole on M1 to M3. ``spare_g13_low`` has an M4 piece and keeps
its wiring, and its cut-back M2 piece is the minimum-area violation of metal-2. The dead ends left (30)
are on five data nets that lost a register input and keep their wire to a junction. The wiring compare
rejected a copy of the final DEF with one M4 wire moved.

Failing paths
-------------

Every failing endpoint is a bit of ``table_full_count``, ``check_error_count`` or ``stash_max``. The
path runs from the crossing's request synchronizer through the address decode and the clear enable to
each bit's gating:

::

  u_regs.u_crossing.u_request_sync.q/QN   SDFHx1      110.5  349.8
  _22529_/Y                               XOR2x2      110.1  459.9
  spare_g26_or2_0/Y                       OR2x2        60.2  520.2
  spare_g26_aoi22_0/Y                     AOI22x1      46.0  566.1
  spare_g26_nand2_0/Y                     NAND2x1      88.4  654.6
  spare_g28_or2_0/Y                       OR2x2       104.0  758.5
  spare_g23_and2_1/Y       25.1 fF        AND2x2      139.5  898.1
  spare_g32_buf0/Y         15.7 fF        BUFx2       181.9 1080.0
  spare_g23_ao22_0/Y       15.8 fF        AO22x1      193.3 1273.3
  u_regs.check_error_count[0]/D                              1299.1   slack -192.7

In metal-1 the same enable was one AND2x2 driving 16 readers at 42.5 fF with a 357 ps slew, and the
AO22x1 after it took 346 ps. Splitting the readers among buffers cut that stage, but the buffers stand
in groups 20 to 40 um from the readers they serve, so the gain was 10 ps. The new logic has seven levels of
x1 and x2 spares in four groups that stand 20 to 40 um apart.

A mapping for delay instead of area (ABC's ``&nf`` without ``-a``) gave the same 96 gates, since the
decode of the register address, request, write and clearing state needs about five levels of
two-input spares in either mode. It was not routed.

Not done
--------

A third attempt would bind by arrival time rather than wire length, keep the decode within one or two
groups beside ``u_regs`` and take the register's own enable net where the base has one. It was not run.
The top's own paths were timed by its stage with the changed partition's views (func setup +84.4 ps
at SS, hold +4.2 ps at FF).
