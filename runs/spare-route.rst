spare-route: global routing overflow in the table channel
==========================================================

Release 2.0's partition (run grade-1) left 13 tracks of overflow after global routing, all in the
channel between the table SRAMs, and went on to detailed routing, which ended with no violation. The
first layout of the base with spare cells (run spare-1, same floorplan, grid and flow) left one track
on one gcell edge at (83.2, 112.3) um, in the same channel. Every attempt below started from the base's
own stages and was judged at global route, with the flow's repair at global route included.

Cause
-----

The congestion report names vertical edges only, and the per-layer table puts them all on M3. The
nets through those edges are the hit resolve's own: key and slot bits that run 30 to 60 um up and down
the channel between the compare cells beside the SRAM pins (``_00669_``: pins from y = 87.5 to
122.8 um, x within 78.6 to 85.0 um). The two table SRAMs face the channel with about 280 pins each along
their 84 um edges, so the compares are spread over the channel's height, and their inputs have to run
along it. Two things cut the vertical capacity there: the channel's cells (placed at the density
target of 62%) and the grid's via stacks from the M2 rails to each M5 strap pair, every 2.7 um, which
leave 14 instead of 21 vertical tracks in a gcell that holds a strap.

::

  violation type: Vertical congestion
    comment: capacity:21 usage:22 congestion:1
    bbox = (83.2200, 112.2900) - (83.7900, 112.8600) on Layer -
  M3   458987   107017   23.32%   0 / 1 / 2

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - overflow after repair at global route
     - setup WNS at global route (SS)
   * - spare-1
     - none (the base as built)
     - 1 track, 1 edge
     - +60.6 ps
   * - 1
     - a partial placement blockage over the channel at 75% of the placement density, removed before
       legalization
     - 5 tracks, 5 edges
     - +24.6 ps
   * - 2
     - one cut in place of three in the grid's M2 to M5 via stacks, which frees M3 tracks under the
       straps
     - 1 track, 1 edge
     - +16.3 ps
   * - 3a
     - the placer's routability mode on the router's own estimate
     - 1 track, 1 edge
     - +60.6 ps
   * - 3b
     - the same with the placer's congestion target at 0.95 of capacity
     - 3 tracks, 3 edges
     - +34.9 ps
   * - 4
     - one site of padding on each cell within 3 um of the overflowing edge, legalized again
     - 1 track, 1 edge (moved to (84.4, 112.3))
     - not timed

Attempt 1 lowered the channel's cell density from about 60% to 50%, but the cells that left the
channel went to its south mouth, so the compare inputs ran further along it and the overflow moved to
y = 89 to 91 um. Attempt 2 added only 0.9% to M3's capacity over the whole partition, because the
narrower stacks still block the tracks under each strap at every row. The placer's own estimate put the
channel at 0.99 of its target, so attempt 3a changed nothing, and 3b spread cells where the estimate
was high and not where the router overflowed. Attempt 4 shows that the demand through that edge does
not come from the cells beside it.

Outcome
-------

None of the four reached zero. The base keeps its first layout, with one track over the router's
adjusted capacity on one edge, where the router reports free tracks, and detailed routing ended with no
violation, as in release 2.0. The miss stands in signoff/pending with this cause. A layout that removes
it needs more vertical capacity in the channel: a wider channel, which the release 1.1 outline and
macro places rule out, or fewer M5 straps between the table SRAMs, which changes the grid that the IR
analysis signed off. Neither was tried.

Not run: no attempt was routed in detail. Only the base as built was.
