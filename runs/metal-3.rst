metal-3: the clears taken on each counter bit's reset input, bound by arrival time
==================================================================================

The third attempt at the metal change's setup miss (runs/metal-1.rst). In metal-2 the address decode
and the enable of each clear ran through seven levels of x1 and x2 spares, and 45 of the 96 mapped
gates were one gate for each cleared counter bit. The 35 spare groups hold only three within 25 um of
the monitoring registers (groups 21, 26 and 31), so most of those gates stood 20 to 50 um from the
registers, and every bit's data ran out to its gate and back.

Changes
-------

- The three clears of the RTL patch are kept as nets of their own. Synthesis had folded the stash
  clear into the rebuilt compare of stash_max, so the stash bits were patched under the whole compare
  (ten levels). With the clear kept, the patch generator selects the stash bits under the clear alone,
  and the decode is shared by all three registers.
- A counter bit whose patch is its old data ANDed with the inverted clear takes the clear on an input
  of its own last gate that forces the output low, which is its synchronous reset. One spare AND2 of
  reset and clear serves up to four such inputs. 25 of the 32 counter bits take this form in five
  groups of reset net and clear, with eight gates in place of 25.
- The binding places the gates from the inputs on, each on the free spare with the earliest estimated
  output, and then moves and swaps them for ten rounds against the slowest estimated path. The estimate
  takes the start layout's arrival at the drivers of the 39 existing nets that the change reads
  (flow/metal_arrivals.tcl), and counts the wire of a branch from that net's driver.
- A net that loses an input gives back the wire on M1 to M3 that led only to it, for every cell and
  not only the spares, because the reset nets' stubs on the taken inputs shorted the new nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - spares used
     - nets changed
     - router DRC
     - setup WNS / TNS, SS (ps)
     - hold WNS, FF (ps)
   * - metal-2
     - 108
     - 205
     - 1
     - -192.7 / -1,884.2
     - +10.4
   * - metal-3
     - 69 (29 AND2, 14 OR2, 10 AO22, 8 BUF, 3 NAND2, 3 NOR2, 1 AOI22, 1 INV)
     - 128 (69 new, 57 gain pins, 38 lose pins)
     - 25
     - -22.6 / -22.6
     - +10.3

The figures are the stage's own timing on its extraction. Shapes changed on M1, V1, M2, V2 and M3 only,
and the stage's guard found components, special nets and every layer from V3 up as at the start. One
endpoint fails:

::

  u_regs.u_crossing.hold_addr[0]/QN   SDFHx1   18.9 fF  301.3 slew  203.5
  _21999_/Y                           INVx1    17.2 fF  252.6       400.9
  spare_g26_and2_0/Y                  AND2x2                        514.7
  spare_g26_nand2_0/Y                 NAND2x1  18.2 fF  294.0       654.4
  spare_g22_buf0/Y                    BUFx2                         785.7
  spare_g21_or2_0/Y                   OR2x2                         864.2
  spare_g14_and2_1/Y                  AND2x2                        956.9
  u_regs.stash_max[5]/D                                             972.6  required 950.0, slack -22.6

The address bit and its base inverter each carry about 18 fF, most of it the branches to the decode's
spares, and the stash bits' select gates stand in groups 14 and 19, 20 to 45 um from the registers,
because the near groups are taken by the decode and the reset gates.

Routing
-------

The router leaves 25 markers, all beside inputs that the change took over: 12 minimum-area markers on
M3 pieces of the reset nets ``net2610`` and ``net1027``, where the cut-back access leaves the landing
of a via from M4 alone, 10 end-of-line keep-out and two end-of-line spacing markers where a new net
reaches a gate input beside another net's line end, one metal spacing marker of the same kind, and the
minimum-area marker of ``spare_g13_low`` that metal-2 had. Four changes at them were tried, each routed
once and then taken back:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - a via's pad left alone by the cut-back dropped too
     - the same 25 markers
   * - M3 wire under a via from M4 kept when its access is cut back
     - two shorts between new nets and data nets beside the taken inputs; not extracted
   * - with that, a router patch on wire that stays kept with it
     - two shorts and five minimum-area markers on M2; not extracted
   * - the 13 reset inputs beside markers left on their reset nets, their bits patched at the register
     - three markers, but -462.5 ps, because 13 more gates stand 30 to 60 um from their registers

Sign-off
--------

Sign-off runs of icm_shard_metal and eurydome_icm_metal judged this layout. The stage's timing was
pessimistic: the partition meets setup by +35.5 ps and hold by +10.2 ps, and flat timing across both
levels reads +35.8 ps setup (func SS) and +5.2 ps hold (SS), with 421.2 ps of insertion and 57.6 ps of
skew. The partition fails routing (30 router markers, those above), drc (V1.S.3 at the input
``_22749_/B`` and the old V1.M2.EN.2 of ``spare_g13_low``) and electrical (three pins up to 0.331 ns of
slew against 0.32 ns). The top fails drc on the same V1.S.3 marker inside a partition, and its level
check on the partition's run. Run metal-4 clears the markers.
