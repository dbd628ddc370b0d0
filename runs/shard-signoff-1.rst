shard-signoff-1: whole sign-off, IR drop and reset inputs
=========================================================

The first whole sign-off run took the layout with the new input buffers. Timing, clocks, routing,
DRC, LVS, antennas, the grid, power, equivalence and the bench passed. Besides rows of
signoff/pending under which nothing failed any more, these items failed:

::

  OPEN  ir           0 of 2 items passed, 1318 s
        fail drop/VDD: 1.4737 % (at most 1), 10.3 mV at u_timer.u_store.g_bank[0].u_bank.u_rf (5.26, 15.024)
        fail drop/VSS: 1.4551 % (at most 1), 10.2 mV at u_timer.u_store.g_bank[0].u_bank.u_rf (5.26, 15.024)
  OPEN  electrical   12 of 13 items passed, 219 s
        fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_rst_n, rst_n
  OPEN  structure    4 of 6 items passed, 70 s
        fail constant_output: 9 constant outputs not listed under [[allow]] ...
        fail unread_input: 15 unread inputs not listed under [[allow]] ...

The memories take their supply only where M5 straps cross their M4 pins. At the 5.4 um pitch of the
M5 straps, the 8.4 um wide register file in the south-west corner had a single pair of straps over
it, and its current ran along the M4 pins to that one via column. The M5 pitch is now 2.7 um, half
the M6 pitch, with an offset that keeps every strap 0.23 um clear of the macros' pin ends; the M6
straps and supply pins are unchanged, so the top's grid is not affected.

The repair stage had taken out the new buffers on ``rst_n`` and ``ring_rst_n``, whose paths carry no
hold check. The port buffers are now marked dont_touch once they are wired.

The structure items concern request and response bits that the interface leaves unused, not the
layout, and stay in signoff/pending. The record check needs a committed row in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - shard-signoff-1
     - after the fixes (shard-signoff-2)
   * - IR drop VDD / VSS
     - 1.47% / 1.46%
     - 0.74% / 0.67%
   * - ports without a buffer
     - 2
     - 0
   * - setup slack, func SS (ps)
     - +26.3
     - +22.0
   * - hold slack, func FF (ps)
     - +10.3
     - +10.5
   * - standard cells as placed
     - 24,817
     - 23,968
   * - power (mW)
     - 63.1
     - 63.1

Power counts 58.2 mW in the macros, from their Liberty internal power on top of the 28 mW that the
limits add, so the drop is an estimate resting on the memories' typical-only views.
