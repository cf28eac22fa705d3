release-1.0: release runs of both levels
========================================

``signoff run signoff/LEVEL.toml --release -j 8`` ran at each level, the partition first, on the build of
signoff-05: a fresh clone of commit 1923df6, rebuilt by ``make signoff`` with its record written to
runs/signoff.csv. A release run has every check of a whole run and nothing may be open; its record check
compares the run's figures with runs/signoff.csv within 2%.

==============  =========  ============================================================  =========================
level           time       verdict                                                       record
==============  =========  ============================================================  =========================
idm_channel     337 s      SIGNOFF PASS idm_channel: 30 passed; not applicable: frozen,  16 of 16 figures within
                           rebuilt, levels, faults                                       2%
markhor_idm     1,776 s    SIGNOFF PASS markhor_idm: 31 passed; not applicable: frozen,  17 of 17 figures within
                           rebuilt, faults                                               2%
==============  =========  ============================================================  =========================

The figures are those of signoff-05: partition setup +0.337 ns and hold +0.061 ns, 19.56 mW; top setup
+0.297 ns and hold +0.081 ns, 101.7 mW, IR drop 0.421%; mutants 29 of 30 and 18 of 20 (partition), 26 of 30 and
20 of 20 (top); coverage 99.5% and 99.4% (partition), 100% and 100% (top). The summary lines of both runs are
in reports/idm_channel_release-1.0.txt and reports/markhor_idm_release-1.0.txt.

What was not run: in both release runs the DRC left out the kit's extra rules, as the sign-off does for a
release of over 10,000 cells (the whole runs of signoff-05 ran the deck as configured, without the density
rules). The chip-level checks that the integration notes list (fill and density, the notch's neighbour, chip
antennas and grid) are outside the block's runs.

The hand-off views were built by ``make handoff`` on a fresh clone of commit dc4a037 with an empty build folder:
48 files in 104 s, with both levels' final DEFs identical (md5) to those of signoff-05. CI (``make ci``) passed on
a clean clone of the same commit, 8 passed and 0 failed in 8 minutes.

Whole run on the build of release 1.2
-------------------------------------

signoff-06's run of 1.0's top lost three checks to a process ended by a name pattern, and a second whole run
on that build had not ended when 1.1 landed. ``make signoff-1.0`` on the build of signoff-07 (commit c833282,
which rebuilds 1.0's layouts byte for byte) gave SIGNOFF PASS at both levels, 29 checks for the partition and
30 for the top, with setup +0.297 ns, hold +0.081 ns and 101.7 mW at the top and every figure within 2% of the
record (runs/release-1.2.rst, reports/markhor_idm_top-1.0-07.txt). 1.0's own checks passed there too, but the
trunk report, which has since been corrected to count the top's clock feeds of the partitions as trunks and
fails on them (pending).
