closing-7: make signoff from a clean checkout with release 2.2
==============================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit f6e6912 with an empty build
folder. It rebuilt both levels in the six states of the build (release 1.0, after the late change,
release 1.1, the 1 GHz grade, release 2.1's base with spare cells, and release 2.2), ran the sign-off
command on their twelve configurations and the project's own checks on each state. It took 2 hours 17 minutes,
on a machine that also ran the release runs of release 2.2 beside it from the second hour.

::

  icm_shard: 0
  eurydome_icm: 0
  icm_shard_eco: 0
  eurydome_icm_eco: 0
  icm_shard_ring: 0
  eurydome_icm_ring: 0
  icm_shard_1ghz: 0
  eurydome_icm_1ghz: 0
  own-checks-frozen: 0
  own-checks-eco: 0
  own-checks-ring: 0
  own-checks-1ghz: 0
  icm_shard_spare: 0
  eurydome_icm_spare: 0
  own-checks-spare: 0
  icm_shard_r22: 0
  eurydome_icm_r22: 0
  own-checks-r22: 0
  every level signed off in every state, and every own check passed

Every configuration gave SIGNOFF PASS and every own check passed, release 2.2's crossing bench and its
rejection of release 2.1's crossing included. runs/signoff.csv came out unchanged, and both release
2.2 DEFs equal those of run r22-1 byte for byte, so every layout was rebuilt as it stood.

Release 2.2
-----------

The release 2.2 figures are those of run r22-1, rebuilt here from the same sources: setup +74.2 ps
(partition) and +81.8 ps (top) at SS, hold +10.1 ps and +10.2 ps at FF, flat timing +68.6 ps of setup
and +10.1 ps of hold at FF, clock insertion 423.3 ps with 54.1 ps of skew. This run's bench holds the
review's R22-3 case, which r22-1's sign-off runs did not.

``signoff run --release`` then ran on both release 2.2 configurations, on the layouts of the working
copy built from commit 82ab780 (the same sources and flow as f6e6912) with f6e6912's bench:

::

  SIGNOFF PASS icm_shard_r22: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS eurydome_icm_r22: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run
-------

Release 2.1's metal state is outside the build and was not rebuilt; it runs at commit de90b3b. The
release runs of the earlier states were not repeated.
