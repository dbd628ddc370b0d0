r24-2: release 2.4 signed off again with a bench that keeps its own hash masks
==============================================================================

Release 2.4's reference model and traffic generator took both hashes from the RTL's package
(``hash0``, ``hash1`` in rtl/icm_pkg.sv). Every key that the bench solved for a bucket pair therefore
followed a change of the RTL's masks, and so did the model's shard of each key. With ``H0_MASK``
declared 23 bits wide, key bit 23 leaves every H0 mask. H0[9:8] keeps its value, because masks 8 and 9
do not contain bit 23, but the way-0 bucket of every key with that bit set moves. That RTL passed every
step of CI, release 2.4's fill run among them with 14 keys of its shared-bucket group in.

Fix
---

Release 2.4's testbench patch gives the model its own copy of the masks in the interface
specification (``MODEL_H0_MASK``, ``MODEL_H1_MASK``, commit c6c5028). The RTL and the benches of the
earlier states are unchanged, and those of release 1.0, the late change and release 1.1 are locked.

.. list-table::
   :header-rows: 1

   * - run
     - release 2.4 bench of commit 26fe10c
     - release 2.4 bench of commit c6c5028
   * - ``+test=fill`` at the top, with ``H0_MASK`` 23 bits wide
     - BENCH PASS, 14 keys of the shared-bucket group went in
     - BENCH FAIL: key 32 of a shared-bucket group went in after key 14 was refused
   * - ``signoff run --only lock,design,bench`` of ``eurydome_icm_r24``, with the same RTL
     - not run (CI passed)
     - FAIL, bench 15 of 16 items (``test=fill``)
   * - all 12 runs on the unchanged RTL
     - pass
     - pass, with the same cycle counts

Of the group's 40 keys, the 32 with key bit 23 clear keep bucket pair (17, 201) in the faulty RTL, and
the other 8 move to way-0 bucket 190, which is empty. Keys 32 to 34 therefore go in after key 14 was
refused, and the run stops at its third error.

Sign-off
--------

Both levels were laid out again from an empty build folder with the scripts of commit c6c5028, which
are those of f37c96a for the layouts, and both layouts prove equivalent to the RTL. Both sign-off
runs give r24-1's figures exactly, and their record check passed against runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - r24-1 (benches of e2b58d0)
     - r24-2 (benches of c6c5028)
   * - partition verdict
     - SIGNOFF PASS, 28 checks (run with ``--record``)
     - SIGNOFF PASS, 29 checks with the record check
   * - top verdict
     - SIGNOFF PASS, 29 checks (run with ``--record``)
     - SIGNOFF PASS, 30 checks with the record check
   * - ``--release``
     - SIGNOFF PASS, 29 and 30 checks
     - SIGNOFF PASS, 29 and 30 checks
   * - setup, hold (partition, top)
     - +75.2 and +42.3 ps SS, +10.3 and +13.5 ps FF
     - the same
   * - power, synthesized cells (partition, top)
     - 70.3 and 288.8 mW, 19,466 and 9,388
     - the same
   * - mutants, partition
     - 27 of 30 and 18 of 20 caught
     - the same, with the same five survivors
   * - mutants, top
     - 29 of 30 (one more proved equivalent) and 20 of 20
     - the same, with the same survivor

Every own check of release 2.4 passed again on these layouts beside its spoiled input, with r24-1's
figures: flat setup +33.7 ps (func SS) and hold +10.3 ps (FF), insertion 417.3 ps and skew 50.6 ps,
SLVT 3.9% and 6.3%, utilization and channels, scan shift through all 29 chains (longest 898),
four-state outputs after reset, the three crossing checks and the netlist check.

Not done
--------

A ``make signoff`` from a clean checkout was not run on this state. The global-route overflow of the
new layouts was not read again, and the pending rows keep r24-1's figures. The benches of releases 1.0 to 2.3
still take the hashes from the RTL's package, so the fault above can pass them. Release 1.0's bench
was run on it and passes. Release 2.4's bench still
takes the table's sizes and the slot's key and reserved bit positions from that package.
