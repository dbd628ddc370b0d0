ring-1: release 1.1 on the databases after the late change
==========================================================

Release 1.1 changes the ring station and the configuration crossing so that a core-register access that
has no answer by its deadline is answered outstanding and followed by the station's ``late`` register
(interface specification, Outstanding ring accesses). It was taken as an ECO on the databases that
release 1.0 signed off after the late change (``icm_shard_eco`` and ``eurydome_icm_eco``), in all four
partition instances and in the top's own station. Outlines, pins and macros are kept. The figures
below are those of run closing-4 (commit be71bab), which built the ECO from a clean checkout.

Release 1.0 holds no spare cells, so this is not a metal-only ECO. The edit places new standard cells,
removes the ones that it leaves without loads and routes again every net that it touches, on the
layers listed below.

Partition
---------

``make ring-patch`` wrote the routed netlist of the late change's database and compared it with the
netlist of the patched RTL (``make ring-synth``), endpoint by endpoint: random vectors from shared start
points first, then the solver on every endpoint whose structure differs. Of 5,900 endpoints, 50
changed, 5 of them found only by the solver. The edit copies the logic of the changed cones from the
patched netlist, reuses 102 of the start's nets, and adds the seven new registers of the station and the
crossing. Six of them are scan flops put into the ``ring_clk`` chain 5 beside their neighbors (89 to
95 registers); the first stage of the new synchronizer is a plain flop, like every synchronizer's.

::

  cells added 148
  cells removed 102
  registers added 7
  scan chain insertions 3
  endpoints wrong after the edit 0

``make ring-route`` placed the new cells beside the station with every other cell locked and routed
the touched nets. The router ended with 0 violations. No timing repair was needed.
``make ring-compare`` counted the change against the late change's routed DEF:

::

  standard cells at the start 24137, after the ECO 24183
  added       148
  removed     102
  resized       0
  moved         0
  wires by layer: nets changed, wires and vias taken away, put in
    M2      412     1170     1478
    M3      407      856     1285
    M4      252      202      580
    M5       96       38      278
    M6       38        4       53
    V1      408      727      892
  layers changed: M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
  changed     250  1.036% of the start's cells, within the limit of 3.0%

M1 and the layers above M6 are unchanged. The partition's [frozen] table lists no layer, because the
router's V1 vias land on the new cells' M1 pins: a trial of the frozen check alone with M1 listed
failed on 406 VIA12 changes (``layer/M1: 406 changes``). The partition routes nothing above M6. The change reaches 412 nets on M2, many more than the
250 cells, because the new registers join existing ``ring_clk`` leaf nets and every net with a pin on
a removed or added cell is routed again. The equivalence checker proved the ECO'd netlist equal to the
patched RTL.

Top
---

The top's station and crossing take the same edit, on the top's database after the late change, read
with the ECO'd partition's views. The new registers go into the top's ``ring_clk`` chain 28 (96 to 102
registers).

::

  standard cells at the start 15521, after the ECO 15559
  added       165
  removed     127
  resized       0
  moved         0
  layers changed: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
  changed     292  1.881% of the start's cells, within the limit of 3.0%

M8, M9 and their vias (the top's supply mesh) are unchanged and frozen in the top's configuration.
No timing repair was needed, and the equivalence checker proved the top's netlist equal to the patched
RTL.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - after the late change (closing-3)
     - release 1.1 (closing-4)
   * - partition setup (func SS), hold (FF), sign-off
     - +21.2 ps, +9.8 ps
     - +20.0 ps, +10.3 ps
   * - top setup, hold, sign-off
     - +38.2 ps, +12.2 ps
     - +38.2 ps, +12.2 ps
   * - flat setup (func SS), hold (func FF)
     - +26.6 ps, +10.3 ps
     - +26.7 ps, +10.3 ps
   * - flat insertion, skew
     - 415.8 ps, 48.0 ps
     - 415.9 ps, 48.1 ps
   * - SLVT share, partition and top
     - 10.7%, 10.6%
     - 10.6%, 10.6%
   * - partition IR drop VDD, VSS
     - 0.72%, 0.64%
     - 0.72%, 0.64%
   * - partition utilization
     - 51.88%
     - 51.91%

The flow's own timing of the partition, which leaves ``scan_en`` free (DR-8), still shows -90.6 ps of
setup on scan-enable paths that only the flow times (-90.3 ps after the late change). Sign-off holds
``scan_en`` by case analysis and does not see them.

What was not checked
--------------------

The ring does not show whether an access cut by a ring reset was done (interface specification), so
no check can see it at the pins, and the testbench reads the register back instead.
