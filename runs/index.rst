Runs
====

One row per run of the layout flow. Slack figures are at the slow corner with 5% OCV and 30 ps of
setup uncertainty, against ideal clocks until a clock tree exists. Hold is not judged before the clock
tree, and overflow and DRC count are not known before routing, so those columns read "not run". A slack
marked sign-off is that of ``signoff run --only slack,electrical`` on extracted parasitics, and
the others are the flow's own. A DRC count marked router is the detailed router's, before any
KLayout deck has run. The commit is the landing that holds the run's scripts. A run made between two
landings names the landing that followed it, and its record says how its scripts differed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - cells
     - cell area (um2)
     - record
   * - shard-place-1
     - 03b65da
     - icm_shard
     - placement with repair
     - +44
     - 0
     - not run
     - not run
     - not run
     - 24,700
     - 3,710
     - shard-place-1.rst
   * - shard-place-2
     - 0c6ad95
     - icm_shard
     - placement with repair
     - +53
     - 0
     - not run
     - not run
     - not run
     - 21,438
     - 3,290
     - shard-place-2.rst
   * - shard-cts-1
     - 7799508
     - icm_shard
     - clock tree, repair
     - +10.5
     - 0
     - +10.1
     - not run
     - not run
     - 23,574
     - 3,506
     - shard-cts-1.rst
   * - shard-route-1
     - 7799508
     - icm_shard
     - detailed route
     - +7.7
     - 0
     - +10.3
     - 0
     - 3 + 438 (router)
     - 24,347
     - 3,589
     - shard-route-1.rst
   * - shard-route-2
     - 7799508
     - icm_shard
     - routed, GDS, views
     - +42.7 (sign-off)
     - 0
     - +9.4
     - 0
     - 0 (router)
     - 24,646
     - 3,588
     - shard-route-2.rst
   * - shard-signoff-1
     - 7799508
     - icm_shard
     - whole sign-off
     - +26.3 (sign-off)
     - 0
     - +10.3
     - 0
     - 0
     - 24,817
     - 3,611
     - shard-signoff-1.rst
   * - shard-signoff-2
     - 7799508
     - icm_shard
     - whole sign-off
     - +22.0 (sign-off)
     - 0
     - +10.5
     - 0
     - 0
     - 23,968
     - 3,544
     - shard-signoff-2.rst
   * - shard-signoff-3
     - a61ebe4
     - icm_shard
     - whole sign-off, SIGNOFF PASS
     - +22.0 (sign-off)
     - 0
     - +10.5
     - 0
     - 0
     - 23,968
     - 3,544
     - shard-signoff-3.rst
   * - top-1
     - ab522f2
     - eurydome_icm
     - routed, GDS
     - -140 (flow)
     - -444
     - +10
     - 0
     - 0 (router)
     - 14,023
     - 1,923
     - top-1.rst
   * - top-2
     - ab522f2
     - eurydome_icm
     - routed, GDS
     - +83 (sign-off)
     - 0
     - +1.1
     - 0
     - 0 (router)
     - 14,228
     - 2,179
     - top-2.rst
   * - top-3
     - ab522f2
     - eurydome_icm
     - routed, GDS
     - +21 (sign-off)
     - 0
     - +6.7
     - 0
     - 0 (router)
     - 14,910
     - 2,207
     - top-3.rst
   * - top-4
     - ab522f2
     - eurydome_icm
     - routed, GDS
     - +54 (sign-off)
     - 0
     - +13
     - 0
     - 0 (router)
     - 15,228
     - 2,253
     - top-4.rst
   * - top-5
     - ab522f2
     - eurydome_icm
     - routed, GDS
     - +47 (sign-off)
     - 0
     - +3.3
     - 0
     - 0 (router)
     - 14,883
     - 2,196
     - top-5.rst
   * - top-6
     - ca42c9e
     - eurydome_icm
     - whole sign-off, FAIL on IR
     - +47 (sign-off)
     - 0
     - +3.3
     - 0
     - 0 (router)
     - 14,883
     - 2,196
     - top-6.rst
   * - shard-signoff-4
     - bb0c5e0
     - icm_shard
     - 52% outline, chains by leaf; whole sign-off stopped after 11 checks
     - not reached
     - not reached
     - not reached
     - 0
     - 0 (router)
     - 23,946
     - 3,537
     - shard-signoff-4.rst
   * - shard-signoff-5
     - c8dfbb4
     - icm_shard
     - whole sign-off, FAIL on coverage only (testbench edited during the run)
     - +21.0 (sign-off)
     - 0
     - +10.2
     - 0
     - 0
     - 24,135
     - 3,515
     - shard-signoff-5.rst
   * - top-7
     - 42bfb8b
     - eurydome_icm
     - routed on the 52% partitions; slack, electrical, clocks, power, IR judged
     - +11.3 (sign-off)
     - 0
     - +10.3
     - 0
     - 0 (router)
     - 15,202
     - 2,229
     - top-7.rst
   * - eco-1
     - 42bfb8b
     - icm_shard
     - late change on shard-signoff-5's database; every check judged in three partial runs
     - +21.2 (sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - 24,137
     - 3,515
     - eco-1.rst
   * - eco-top-1
     - 42bfb8b
     - eurydome_icm
     - top-7 timed with eco-1's views, unchanged; frozen check
     - +7.1 (flow)
     - 0
     - +11.7 (flow)
     - 0
     - 0
     - 15,202
     - 2,229
     - eco-1.rst
   * - closing-1
     - 42bfb8b
     - both levels, before and after the late change
     - make signoff from a clean checkout: SIGNOFF PASS on all four configurations
     - +21.0 partition, +11.3 top; flat -0.3 (frozen), +1.4 (ECO)
     - flat -0.3
     - +10.2 partition, +10.3 top
     - 0
     - 0
     - 24,135 and 15,202
     - 3,515 and 2,229
     - closing-1.rst
   * - closing-2
     - f23ee46
     - eurydome_icm, before and after the late change
     - top again with 30 ps of setup in hand: SIGNOFF PASS on both top configurations, own checks pass
     - +38.2 top; flat +26.6
     - 0
     - +12.2 top; flat +10.3
     - 0
     - 0
     - 15,521
     - 2,253
     - closing-2.rst
   * - closing-3
     - 610922b
     - both levels, before and after the late change
     - make signoff from a clean checkout: SIGNOFF PASS on all four configurations, every own check passes
     - +21.0 partition, +38.2 top; flat +26.6
     - 0
     - +10.2 partition, +12.2 top; flat +10.3
     - 0
     - 0
     - 24,135 and 15,521
     - 3,515 and 2,253
     - closing-3.rst
   * - ring-1
     - be71bab
     - icm_shard
     - release 1.1 on the database after the late change: 148 cells added, 102 removed, router 0 violations
     - +20.0 (sign-off)
     - 0
     - +10.3
     - 0
     - 0
     - 24,183
     - 3,521
     - ring-1.rst
   * - ring-top-1
     - be71bab
     - eurydome_icm
     - release 1.1 on the top after the late change: 165 cells added, 127 removed, no repair
     - +38.2 (sign-off)
     - 0
     - +12.2
     - 0
     - 0
     - 15,559
     - 2,258
     - ring-1.rst
   * - closing-4
     - be71bab
     - both levels, three states (1.0, after the late change, release 1.1)
     - make signoff from a clean checkout: SIGNOFF PASS on all six configurations, every own check passes
     - +20.0 partition, +38.2 top; flat +26.7
     - 0
     - +10.3 partition, +12.2 top; flat +10.3
     - 0
     - 0
     - 24,183 and 15,559
     - 3,521 and 2,258
     - closing-4.rst
   * - grade-gap
     - b0a35f6
     - both levels and flat, release 1.1 timed at 1.0 ns
     - routed release 1.1 databases, no new layout
     - -51.3 partition, -24.7 top, -51.3 flat
     - -1,702.6 flat
     - not run
     - not run
     - not run
     - 24,183 and 15,559
     - 3,521 and 2,258
     - grade-gap.rst
   * - grade-1
     - af954ed
     - icm_shard at 1.0 ns
     - synthesized at 1.0 ns, routed, repair stage on the routed database, GDS and views
     - +31.4 (flow), +52.4 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 13 tracks at global route, 0 after detailed route
     - 0 (router)
     - 22,227
     - 3,438
     - grade-1.rst
   * - grade-top-1
     - af954ed
     - eurydome_icm at 1.0 ns
     - synthesized at 1.0 ns, routed, GDS
     - +58.6 (sign-off)
     - 0
     - +13.3 (sign-off)
     - 0
     - 0 (router)
     - 14,598
     - 2,184
     - grade-1.rst
   * - closing-5
     - 5592180
     - both levels, four states (1.0, after the late change, release 1.1, the 1 GHz grade)
     - make signoff from a clean checkout: SIGNOFF PASS on all eight configurations, every own check passes
     - +52.4 partition, +58.6 top at 1.0 ns; flat +45.1
     - 0
     - +11.5 partition, +13.3 top; flat +11.5
     - 0
     - 0
     - 22,227 and 14,598
     - 3,438 and 2,184
     - closing-5.rst
   * - spare-1
     - 4833700
     - both levels, release 2.1 base with spare cells
     - routed and extracted, sign-off run without ``--record``
     - +68.6 partition, +51 top (flow, at 1.0 ns)
     - 0
     - +10.3 partition, +15 top (flow, FF)
     - partition 1 track; top 65 tracks on 46 edges after repair, at the south pin strip
     - 0 (router)
     - 22,580 and 15,232
     - 3,491 and 2,270
     - spare-route.rst
   * - metal-1
     - 80cc7a3
     - icm_shard, release 2.1 metal change, nearest spares
     - routed, extracted by the flow
     - -203.0
     - -1,837.8
     - +10.3 (FF)
     - not run (held-wire routing)
     - 0 (router)
     - 22,580
     - 3,491
     - metal-1.rst
   * - metal-2
     - 80cc7a3
     - icm_shard, release 2.1 metal change, spare buffers on nets of many readers
     - routed, extracted by the flow
     - -192.7
     - -1,884.2
     - +10.4 (FF)
     - not run (held-wire routing)
     - 1 (router, M2 minimum area)
     - 22,580
     - 3,491
     - metal-1.rst
   * - closing-6
     - c62e6ca
     - both levels, six states (the four of closing-5, release 2.1's base and metal state)
     - make signoff from a clean checkout in 2 h 4 min: SIGNOFF PASS on the eight earlier configurations; the base's two passed when judged again after a4d8d67; metal state as metal-2
     - base +96.7 partition, +89.0 top (sign-off, func SS); flat +80.8
     - 0
     - base +10.2 partition, +4.1 top (sign-off, FF); flat +6.8 (SS)
     - base partition 1 track
     - 0 (sign-off)
     - 22,580 and 15,232
     - 3,491 and 2,270
     - closing-6.rst
   * - metal-3
     - 055b9c3
     - icm_shard, release 2.1 metal change, clears on each bit's reset input, binding by arrival time
     - routed, extracted by the flow; sign-off runs of both levels
     - -22.6 (flow); +35.5 (sign-off)
     - -22.6 (flow)
     - +10.3 (flow, FF); +10.2 (sign-off)
     - not run (held-wire routing)
     - 25 (router); 30 and 2 judged (sign-off)
     - 22,580
     - 3,491
     - metal-3.rst
   * - metal-4
     - 7189348
     - icm_shard, release 2.1 metal change, minimum-area patches on cut-back landings
     - routed, extracted by the flow; sign-off runs of both levels
     - +11.6 (flow); +67.4 (sign-off)
     - 0
     - +10.3 (flow, FF); +10.2 (sign-off)
     - not run (held-wire routing)
     - 0 (router and sign-off)
     - 22,580
     - 3,491
     - metal-4.rst
   * - metal-5
     - 7189348
     - icm_shard, metal-4 with branch wire on x1 nets bounded at 40 um
     - routed, extracted by the flow
     - -56.4
     - -202.2
     - +10.3 (FF)
     - not run (held-wire routing)
     - 2 (router)
     - 22,580
     - 3,491
     - metal-4.rst
   * - metal-6
     - 7189348
     - icm_shard, metal-4 with branch wire on x1 nets bounded at 80 um
     - routed, extracted by the flow
     - -14.2
     - -27.4
     - +10.3 (FF)
     - not run (held-wire routing)
     - 2 (router)
     - 22,580
     - 3,491
     - metal-4.rst
   * - metal-7
     - 7189348
     - icm_shard, metal-6 with cut-backs kept clear of the net's own metal
     - routed, extracted by the flow
     - -12.5
     - -24.9
     - +10.3 (FF)
     - not run (held-wire routing)
     - 2 (router)
     - 22,580
     - 3,491
     - metal-4.rst
   * - r22-1
     - 82ab780
     - icm_shard, release 2.2 (allocator and crossings mended), spare-cell flow
     - routed, extracted; sign-off run (SIGNOFF PASS, 28 checks)
     - +57.4 (flow); +74.2 (sign-off, func SS)
     - 0
     - +10.3 (flow, FF); +10.1 (sign-off, FF)
     - 3 tracks on 3 edges after repair
     - 0 (router); 0 judged (sign-off)
     - 23,560
     - 3,549
     - r22-1.rst
   * - r22-1
     - 82ab780
     - eurydome_icm, release 2.2
     - routed, extracted; sign-off run (SIGNOFF PASS, 29 checks); flat +68.6
     - +64 (flow); +81.8 (sign-off, func SS)
     - 0
     - +14 (flow); +10.2 (sign-off, FF); flat +10.1 (FF)
     - 107 tracks on 100 edges after repair
     - 0 (router); 0 judged (sign-off)
     - 15,510
     - 2,261
     - r22-1.rst
   * - closing-7
     - f6e6912
     - both levels, six states (release 1.0 to 2.0, release 2.1's base, release 2.2)
     - make signoff from a clean checkout in 2 h 17 min: SIGNOFF PASS on all twelve configurations, every own check passed; release 2.2's --release runs passed
     - release 2.2 +74.2 partition, +81.8 top (sign-off, func SS); flat +68.6
     - 0
     - release 2.2 +10.1 partition, +10.2 top (sign-off, FF); flat +10.1 (FF)
     - release 2.2 partition 3 tracks, top 107
     - 0 (sign-off)
     - 23,560 and 15,510
     - 3,549 and 2,261
     - closing-7.rst
   * - r23-1
     - 7fac3b0
     - icm_shard, release 2.3 (crossings take the other reset through synchronizers), spare-cell flow
     - routed, extracted; sign-off run (SIGNOFF PASS, 28 checks)
     - +43.5 (flow); +68.0 (sign-off, func SS)
     - 0
     - +8.3 (flow, FF); +9.3 (sign-off, FF)
     - 1 track on 1 edge after repair
     - 0 (router); 0 judged (sign-off)
     - 22,587
     - 3,474
     - r23-1.rst
   * - r23-1
     - 7fac3b0
     - eurydome_icm, release 2.3
     - routed, extracted; sign-off run (SIGNOFF PASS, 29 checks); flat +33.4
     - +33 (flow); +43.6 (sign-off, func SS)
     - 0
     - +12 (flow); +13.3 (sign-off, FF); flat +10.4 (FF)
     - 191 tracks on 129 edges after repair
     - 0 (router); 0 judged (sign-off)
     - 15,343
     - 2,254
     - r23-1.rst
   * - r24-1
     - f37c96a
     - icm_shard, release 2.4 (crossing halves on their own synchronized reset), spare-cell flow
     - routed, extracted; sign-off run (SIGNOFF PASS, 28 checks)
     - +41.6 (flow); +75.2 (sign-off, func SS)
     - 0
     - +10.6 (flow, FF); +10.3 (sign-off, FF)
     - 1 track on 1 edge after repair
     - 0 (router); 0 judged (sign-off)
     - 22,475
     - 3,467
     - r24-1.rst
   * - r24-1
     - f37c96a
     - eurydome_icm, release 2.4
     - routed, extracted; sign-off run (SIGNOFF PASS, 29 checks); flat +33.7
     - +41 (flow); +42.3 (sign-off, func SS)
     - 0
     - +15 (flow); +13.5 (sign-off, FF); flat +10.3 (FF)
     - 114 tracks on 109 edges after repair
     - 0 (router); 0 judged (sign-off)
     - 15,420
     - 2,268
     - r24-1.rst
   * - r24-2
     - c6c5028
     - icm_shard, release 2.4, its bench with its own hash masks
     - routed, extracted; sign-off run (SIGNOFF PASS, 29 checks with the record check)
     - +41.6 (flow); +75.2 (sign-off, func SS)
     - 0
     - +10.6 (flow, FF); +10.3 (sign-off, FF)
     - not read again
     - 0 (router); 0 judged (sign-off)
     - 22,475
     - 3,467
     - r24-2.rst
   * - r24-2
     - c6c5028
     - eurydome_icm, release 2.4
     - routed, extracted; sign-off run (SIGNOFF PASS, 30 checks with the record check); flat +33.7
     - +41 (flow); +42.3 (sign-off, func SS)
     - 0
     - +15 (flow); +13.5 (sign-off, FF); flat +10.3 (FF)
     - not read again
     - 0 (router); 0 judged (sign-off)
     - 15,420
     - 2,268
     - r24-2.rst
   * - r24-3
     - e0416e1
     - icm_shard, release 2.4 with stations that start a core access two edges after its last byte
     - routed, extracted; sign-off run (SIGNOFF PASS, 28 checks with ``--record``, then 29 with the
       record check on the bench of c4a6021)
     - +32.3 (flow); +49.9 (sign-off, func SS)
     - 0
     - +9.5 (flow, FF); +9.8 (sign-off, FF)
     - 4 tracks on 4 edges after repair
     - 0 (router); 0 judged (sign-off)
     - 22,429
     - 3,466
     - r24-3.rst
   * - r24-3
     - e0416e1
     - eurydome_icm, release 2.4 with stations that start a core access two edges after its last byte
     - routed, extracted; sign-off run (SIGNOFF PASS, 29 checks with ``--record``, then 30 with the
       record check); flat +42.5
     - +60 (flow); +86.2 (sign-off, func SS)
     - 0
     - +14 (flow); +2.5 (sign-off, FF); flat +9.4 (FF)
     - 316 tracks on 284 edges after repair
     - 0 (router); 0 judged (sign-off)
     - 15,756
     - 2,299
     - r24-3.rst
