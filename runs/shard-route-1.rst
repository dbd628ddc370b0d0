shard-route-1: macros too close for M4 spacing
==============================================

The first pass through the new stages took shard-place-2's floorplan through the clock tree, repair
at the slow and fast corners, global route and detailed route. Global routing started with 11,078
tracks of overflow and ended without any after five extra rounds, and the repair kept every check at
the global routes (setup +7.7 ps at the slow corner, hold +10.3 ps at the fast one). Detailed routing
did not close:

::

  [WARNING DRT-9916] 438 violation(s) among cells, or of supplies at pads, fill and blockages,
  are not counted (first: Metal Spacing on M4)
  [WARNING DRT-9910] 3 violations are left after 6 rounds; this layout does not close.

Every marker lay between two macros that met back to back. The context and table SRAM pairs abutted
with a gap of 20 nm left by site snapping, and the two register files of each column stood 32 nm apart.
The M4 supply pins of one macro run to its edge, so each ended 20 nm from the M4 obstruction of the
next (438 markers against VDD and VSS), and the obstructions themselves broke spacing (3 markers).
The router cannot cure these, because both shapes belong to fixed macros.

The floorplan now leaves one halo (2 um) between macros that meet back to back: the table pair moves
east by 2 um, which narrows the strip beside the spine from 22.5 to 20.5 um, and the upper register
files move north by 2 um, still 13 um below the SRAM row. The M5 straps stay clear of the moved SRAMs'
pin ends.

.. list-table::
   :header-rows: 1

   * - figure
     - abutted macros
     - one halo apart
   * - router violations
     - 3
     - 0
   * - markers among macros and supplies
     - 438
     - 0
   * - overflow after global route
     - 0
     - 0
   * - cells after global route
     - 24,347
     - 24,646

The layout with abutted macros got no GDS and no sign-off run.
