shard-cts-1: memory clock pins on the register tree
===================================================

The first clock tree of the partition was built from the placement of shard-place-2 with the twelve
memory clock pins (four SRAM ``clk``, four register-file ``rclk`` and ``wclk``) taken off ``clk``
before the tree and joined to it afterwards, so that the tree builder balanced the registers alone.
The tree has 380 buffers on ``clk`` in seven levels and 5 on ``ring_clk``, which confirms that the
small ring domain gets a tree of its own.

Each memory pin was first put on the leaf net whose buffer stood nearest the pin. The SRAM clock pin
sits at the top of the macro's long edge, where the channel holds few registers, so the nearest leaf
of the far context SRAM was 64.5 um away. With its 25 fF pin on a leaf that already drove 24 registers,
the SRAM saw a slew of 168 ps and was clocked last:

::

  324.3   324.3   clock network delay (propagated)
  167.7     0.0   324.3 ^ u_ctx_store.g_bank[0].u_sram.u_ram/clk (fakeram_256x128)

Each macro now gets its own buffer beside its clock pins, hung on the net that feeds the leaf buffer
nearest them, so it stands at the level of the leaf buffers. A BUFx6f left the register files, with two
25 fF pins, 25 to 35 ps behind the registers, and a BUFx12f brought every macro within about 10 ps of
their mean.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, 5% derates, placement wires)
     - on a leaf
     - own BUFx6f
     - own BUFx12f
   * - latest clock pin (ps)
     - 324 (SRAM)
     - 279 (register file)
     - 262 (register file)
   * - register latency without derates (ps)
     - 223 to 235
     - 223 to 235
     - 223 to 235
   * - macro pins, mean of early and late (ps)
     - up to 310
     - 247 to 259
     - 230 to 242

The clock wires are estimated with M5's resistance and capacitance (``set_wire_rc -clock -layer M5``)
in place of the platform's mean. The tree builder prices trunks by their own layers, so the
setting reaches the leaf nets, which were routed mostly on M3 and M4. The figures above are estimates
from the placement; routed figures are in shard-signoff-2.
