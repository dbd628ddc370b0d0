shard-route-2: first routed partition, inputs without buffers
=============================================================

With the macros one halo apart (shard-route-1), the partition routed clean and reached GDS, LEF and
Liberty views in about three minutes of layout time. A run of the sign-off checks slack, electrical,
clocks and routing on it passed slack, clocks and routing, and failed one electrical item:

::

  OPEN  electrical   12 of 13 items passed, 314 s
        fail port_buffers: 14 ports meet logic with no buffer or pad between: exp_ack,
        exp_ready, req_valid, ring_in[0], ring_in[1] and 9 more

Synthesis had put a buffer behind most inputs, but these drove gates directly. The repair stage now
puts a buffer at every input that does not already drive a single buffer (84 ports), before the
timing repair, so the top sees one known load on every partition pin.

The flow's own figures differ from sign-off's in two ways. First, the flow leaves ``scan_en`` free, so
it times ``scan_en`` into the SE pins of the ``ring_clk`` registers through the ``clk`` to ``ring_clk``
bound of 1,111 ps, which after the tree starts at the reference register's latency plus 722 ps.
These paths missed by up to 80 ps at global route and do not exist in either sign-off mode, where
``scan_en`` is a constant. Second, the first version of the final stage annotated the extraction once
for both corners and read hold at -54 ps (slow) and -32 ps (fast), while sign-off read +25.6 and
+9.4 ps. With the extraction read back for each corner, the flow's hold figures agree with sign-off
within 2 ps.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, func mode)
     - shard-route-2
   * - setup slack, SS / TT / FF (ps)
     - +42.7 / +135.2 / +190.4
   * - hold slack, SS / TT / FF (ps)
     - +25.6 / +16.9 / +9.4
   * - router violations
     - 0
   * - standard cells as placed
     - 24,646
   * - cell area (um2)
     - 3,588

DRC, LVS, IR drop and the logic checks were not run on this layout.
