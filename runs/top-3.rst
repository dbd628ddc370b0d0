top-3: hold margin of 15 ps, and a slew failure in the pin strip
================================================================

With the hold margin set to 15 ps the flow ended at +15 ps of hold at both corners, and sign-off's
slack check passed with 6.7 ps of hold (the fast corner's ``scan_in[10]`` into ``u_shard1``) and
21 ps of setup. The electrical check failed on one pin:

::

  fail slew/func/SS: 2 pins over; worst _10060_/A 0.6219 ns (at most 0.32), load_slew4135/Y 0.3203 ns

The net is 20 um long as placed, from a repair buffer at (136.1, 8.1) in the south strip to an
inverter at (115.9, 7.8) that drives ``req_ins_ready``. The router took it up the spine's west edge on
M3 to the channel between u_shard0 and u_shard1 (y = 169 um), west on M2 and down again on M7, about
340 um. The congestion report shows why: at the spine's west edge in the south strip the horizontal
gcell edges held 28 to 36 wires against a capacity of 20 to 26. The 414 south pins, 0.24 um apart,
reached 32 um under each partition, and every one of those wires had to enter the spine through the
10.8 um strip.

The fix puts the south pins three M5 tracks (0.144 um) apart, which keeps them within 14 um of the
spine on either side, and raises the strip to 13.5 um (run top-4).

.. list-table::
   :header-rows: 1

   * - figure
     - top-2
     - top-3
   * - hold margin in the flow
     - none (0.015 ps)
     - 15 ps
   * - standard cells after routing
     - 14,228
     - 14,910
   * - sign-off setup, hold slack
     - +83 ps, +1.1 ps
     - +21 ps, +6.7 ps
   * - sign-off slew failures
     - 0
     - 2 pins on one net
