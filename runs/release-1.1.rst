release-1.1: clean rebuild signoff-06 and the release run of release 1.1
=========================================================================

Release 1.1 is release 1.0 with the lost-block report, made as an ECO on 1.0's routed top (runs/eco-1.rst).
Its sign-off rests on two runs on the build of commit 9c843fc: signoff-06, one ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone with an empty build folder, and release-1.1, a whole run of the 1.1
configuration with ``--release`` on the same build. The commits after 9c843fc change documents and records only.

signoff-06
----------

``make signoff`` rebuilt both levels of 1.0 from synthesis to GDS and the ECO on 1.0's routed top, then ran the
sign-off command on the partition, 1.0's top and 1.1's top, and every own check of both releases. It ended
with exit 2 after 6,774 s. The only failure is 1.0's top, and it was not the design's: while that run was in
its routing, LVS and DRC checks, a ``pkill`` typed to stop a second, unrelated sign-off run matched the build
folder's name, and SIGTERM ended the router's tile checks, Magic's extraction and one KLayout deck of the
1.0 top's run (``exited with -15``). Those three checks therefore count as failed in signoff-06. The same 1.0
layout was then signed off again in a whole run of its own (below).

===================================  ===================  =======  ===========================================
configuration                        verdict              time     main figures
===================================  ===================  =======  ===========================================
idm_channel (1.0, unchanged)         SIGNOFF PASS, 29     752 s    setup +0.337 ns, hold +0.061 ns, 19.57 mW
markhor_idm (1.0)                    SIGNOFF FAIL, 27     2,652 s  routing, drc, lvs ended by SIGTERM; setup
                                     passed                        +0.297 ns, hold +0.081 ns, 101.7 mW, as 1.0
markhor_idm_lost_blocks (1.1)        SIGNOFF PASS, 32     2,992 s  setup +0.294 ns, hold +0.056 ns, 101.9 mW
===================================  ===================  =======  ===========================================

The figures of 1.0's two levels equal those of signoff-05 in runs/signoff.csv, and the run wrote the first row
set of the 1.1 configuration there. The 1.1 run's lines are in reports/markhor_idm_lost_blocks_signoff-06.txt::

    PASS  frozen       7 of 7 items passed, 155 s
    PASS  rtl          7 of 7 items passed, 315 s
            note: not a full proof: 15 of 9584 compare points rest on 20000 random cycles (u_detector.u_floor.u_squarer.cross_product[10], ...
    PASS  lvs          11 of 11 items passed, 1176 s
    PASS  drc          3 of 3 items passed, 2992 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS markhor_idm_lost_blocks: 32 passed; not applicable: faults, record

Worst paths of 1.1's top: setup +0.294 ns (u_reset_ctrl.chan_stage_n[0] to u_chan0/rst_n, slow, as in 1.0), hold
+0.056 ns on a scan hop of 1.0's logic (u_detector.u_floor.mean[21] into tag_diff_a[0]'s scan input, fast; 1.0's
worst was +0.081 ns), IR drop 0.421%, port skew 0.087 ns, mutants 26 of 30 and 20 of 20 (the survivors of 1.0),
coverage 100% of lines and branches, 19,497 placed cells at the top (19,281 in 1.0).

Own checks of 1.1 (reports/own_checks-1.1_signoff-06.txt), all passed:

=======================  ===================================================================================
check                    result on 1.1's top
=======================  ===================================================================================
trunk report             132 trunk nets, 1,598 wire segments, 0 failed
floorplan check          all passed; utilization 54.5%, chains 16: 1,444, 17: 1,421, 18: 72
scan shift               19 chains passed, lengths as the 1.1 stitch record
four-state simulation    RTL (with the patched files) and netlist: 15 outputs known, 0 unknown
SDC check                both levels and modes, 0 failed
clock report             clk flop skew 0.173 ns slow, 0.113 ns fast (bound 0.3 ns); ring_clk 0.011, 0.006 ns
electromigration         no layer over its limit; worst 0.232 of the DC limit (VSS Metal1)
IR share                 0.132% + 0.421% = 0.553% of 3%
flat timing              func slow setup +0.317 ns, fast hold +0.031 ns between registers; ports +0.507 and
                         +0.098 ns; shift slow +12.144 ns, fast hold +0.031 ns
squarer equivalence      proved in 2 s
=======================  ===================================================================================

The own checks of 1.0 ran in the same make call and passed (reports/own_checks-1.0_signoff-06.txt), with 1.0's
figures: flat hold +0.033 ns, top flop skew 0.171 ns.

The thinnest margin of 1.1 is flat hold +0.031 ns (1.0: +0.033 ns), on the same scan hop of 1.0's logic that
is the top's worst hold in the sign-off (u_detector.u_floor.mean[21] into tag_diff_a[0]'s scan input). Neither
end is an ECO cell; why that hop lost about 25 ps against 1.0 was not traced. It stands with the other
weaknesses in the integration notes.

1.0's top, whole run again
--------------------------

A whole run of 1.0's top (signoff/markhor_idm.toml, out folder markhor_idm.whole) was started on the signoff-06
build, the same 1.0 layout, beside the release run. When this release was landed it had not ended: 20 checks had
passed, among them routing and lvs, which signoff-06 had lost (lock, design, size, structure, equiv, placement, antenna, bench, crossings, rtl, grid, lvs, routing, coverage, power, parasitics, macros, electrical, slack, corners); drc, ir, mutants, gatesim and the rest
were still running, so no verdict of that run is recorded. The whole sign-off of that unchanged layout stands
on signoff-05, and signoff-06 reproduced its figures exactly.

release-1.1
-----------

A whole run of the 1.1 configuration with ``--release`` on the signoff-06 build (after its --record run had
written the 1.1 rows of runs/signoff.csv) gave SIGNOFF PASS with 33 checks in 2,888 s, the record check within
2% on all 17 figures (reports/markhor_idm_lost_blocks_release-1.1.txt)::

    PASS  frozen       7 of 7 items passed
    PASS  drc          3 of 3 items passed, 1909 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS markhor_idm_lost_blocks: 33 passed; not applicable: faults

As in release-1.0, the release run's DRC leaves out the kit's extra rules for a design of this size; the whole
run of signoff-06 ran them and passed.

What was not run
----------------

* LOST_BLOCKS saturation is not reached by the bench (it needs about 134 million cycles at the ports); a one-off
  bench run of 65,537 lost blocks read 65,535 and is not kept. The model's self-test covers saturation.
* No mutant of the sign-off's draw fell in the new logic; hand-made faults in a scratch copy (bit 5 losing to
  the W1C write, the block check dropped, the run never ended, a missing synchronizer stage, IRQ_MASK bit 5
  ignored) each failed a bench run, and are not kept.
* The chip-level checks of the integration notes (fill and density, the notch's neighbour, chip antennas and
  grid) are outside the block's runs, as in 1.0.
