shard-signoff-3: the partition signs off
========================================

The layout of shard-signoff-2 was judged again with the unused request and response bits listed under
``[[allow]]`` in signoff/icm_shard.toml (response bits 31:29 and 47:44 are specified as zero and the top
fills the shard field 43:42, request bits 31:26, 47 and 63:56 are specified as ignored). The whole
run, with ``--record``, took 25 minutes on 8 cores and wrote the same 21 figures to runs/signoff.csv as
shard-signoff-2.

::

  PASS  structure    7 of 7 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS icm_shard: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure of shard-signoff-2 stands (setup +22.0 ps at SS, hold +10.5 ps at FF, IR drop 0.74% and
0.67%, 23,968 cells). The paths through the memories and the IR drop rest on the memories'
typical-only views and are estimates. Flat timing across both levels is the project's own check and
is not part of this verdict.
