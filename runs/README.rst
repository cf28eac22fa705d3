Runs
====

Each row is one run of the flow that decided something. Slacks are at the slow corner for setup and the fast
corner for hold, with the aging derate and uncertainty in. Before the clock tree the clocks are ideal. Area is
standard-cell area without the SRAMs.

==============  ===========  =====  ==============  =========  ========  =========  ========  =====  ===========
run             level        LAGS   stage reached   WNS (ns)   TNS (ns)  hold (ns)  overflow  DRC    area (um2)
==============  ===========  =====  ==============  =========  ========  =========  ========  =====  ===========
place-01        idm_channel  16     detail place    +0.828     0         n/a        n/a       n/a    475,162
place-01        markhor_idm  16     detail place    +0.442     0         +0.055     n/a       n/a    332,832
route-01        idm_channel  16     final           +0.650     0         +0.067     0         0      n/a
place-02        idm_channel  8      detail place    +0.849     0         n/a        n/a       n/a    316,865
place-02        markhor_idm  8      detail place    +0.508     0         n/a        n/a       n/a    313,842
route-02        idm_channel  8      final           +0.401     0         +0.054     0         0      n/a
place-03        markhor_idm  8      detail place    +0.478     0         n/a        n/a       n/a    310,979
route-03        idm_channel  8      final           +0.308     0         +0.067     0         0      n/a
route-03        markhor_idm  8      final           +0.278     0         +0.075     0         0      n/a
route-04        idm_channel  8      final           +0.484     0         +0.077     0         0      n/a
route-04        markhor_idm  8      final           +0.324     0         +0.048     0         0      n/a
route-05        idm_channel  8      final           +0.482     0         +0.077     0         0      n/a
route-05        markhor_idm  8      final           +0.536     0         +0.030     0         0      n/a
route-06        idm_channel  8      final           +0.562     0         +0.094     0         0      n/a
route-06        markhor_idm  8      final           +0.550     0         +0.095     0         0      n/a
eco-1           markhor_idm  8      final (1.1)     +0.527     0         +0.079     0         0      n/a
eco-2           idm_channel  8      final (1.2)     +0.315     0         +0.069     0         0      n/a
eco-2           markhor_idm  8      final (1.2)     +0.526     0         +0.079     0         0      n/a
metal-trial-04  idm_channel  8      trial (1.2)     +0.315     0         +0.069     n/a       0      n/a
eco-3           markhor_idm  8      final (1.3)     +0.222     0         +0.085     n/a       0      n/a
grade-150       idm_channel  8      final (2.0)     +0.164     0         +0.066     0         0      n/a
grade-150       markhor_idm  8      final (2.0)     +0.257     0         +0.085     0         0      n/a
==============  ===========  =====  ==============  =========  ========  =========  ========  =====  ===========

Sign-off and check runs:

===============  ===========  =======================================================================================
run              level        result
===============  ===========  =======================================================================================
signoff-01       idm_channel  whole run on route-02: 26 checks pass, FAIL on mutants (16 of 30), structure, record
topsignoff-01    markhor_idm  layout and timing groups on route-03: all 13 pass, setup +0.322 ns, hold +0.069 ns
flat-01          both         func and shift, slow and fast: between registers setup +0.372 ns, hold +0.043 ns
ir-01            markhor_idm  parasitics and ir on route-03, without the partitions' power: drop 0.418%; own EM worst 0.61
bench-02         markhor_idm  bench, mutants and coverage: 12 runs pass, 26 of 30 and 19 of 20, 100% lines and branches
signoff-02       idm_channel  whole run on route-03: SIGNOFF OPEN, 27 checks pass, mutants 17 of 30 (open)
bench-03         both         partition bench (6 runs) and mutants 28 of 30, 17 of 20; top unchanged at 26 and 19
signoff-top-01   markhor_idm  whole run on route-03: SIGNOFF FAIL, 28 checks pass, ir fails (1.005% of 1.0%), levels open
ir-02            markhor_idm  ir alone on route-04: 0.239%, with the partitions given no power (not a sign-off figure)
bench-04         both         mutant draws after the RTL freeze: top 26 of 30, 20 of 20; partition 29 of 30, 18 of 20
signoff-03       idm_channel  whole run on route-05, bench before the partition's tests: SIGNOFF PASS, 28 checks
signoff-04       idm_channel  whole run on route-05 with the final bench: SIGNOFF PASS, 28 checks
signoff-top-02   markhor_idm  whole run on an earlier build of route-05: SIGNOFF FAIL, electrical (slew 0.906 ns)
signoff-top-03   markhor_idm  whole run on a later build, stopped after electrical failed (slew 1.007 ns)
signoff-top-04   markhor_idm  whole run on route-05 after signoff-04: SIGNOFF PASS, 30 checks
checks-02        both         own checks on route-05: all pass but the clock report (partition skew 0.318 ns)
release-01       both         release runs on route-05: SIGNOFF PASS, 29 checks (partition) and 31 (top), record
                              within 2% of runs/signoff.csv
try-06           both         slack and electrical on the route-06 layouts: partition pass; top FAIL on slew (1.07 ns)
                              before the ECO stage for the limits, pass after it (setup +0.297 ns, hold +0.037 ns)
                              and +0.081 ns after the ECO stage for shift hold
signoff-05       both         make signoff on a clean clone of 1923df6: SIGNOFF PASS at both levels (29 and 30
                              checks), every own check passes
checks-03        both         own checks of signoff-05: all pass, partition flop skew 0.253 ns
release-1.0      both         release runs on the build of signoff-05: SIGNOFF PASS, 30 checks (partition) and 31
                              (top), record within 2%
eco-try          markhor_idm  first ECO layouts of 1.1: equiv FAIL on lost_block and resp_rdata[4] (inexact reuse),
                              then equiv, frozen, rebuilt, slack, electrical, clocks pass after exact reuse
signoff-06       all          make signoff on a clean clone of 9c843fc: partition and 1.1 top SIGNOFF PASS (29 and
                              32 checks), 1.0 top FAIL only on routing, drc and lvs ended by a stray SIGTERM; every own
                              check of 1.0 and 1.1 passes
top-1.0-rerun    markhor_idm  whole run of 1.0's top on the signoff-06 build: not ended at landing, 20 checks passed
                              (routing and lvs among them), no verdict
release-1.1      1.1 top      release run on the build of signoff-06: SIGNOFF PASS, 33 checks, record within 2%
spares-try       1.2 both     frozen and other groups on the first 1.2 layouts: frozen fails on the spare flops
                              alone (clock_tree, logic), goals and faults (5 of 5) pass
spares-whole     idm_channel  whole run of the 1.2 partition on the working build: 29 checks pass, frozen open
                              (tool rows), record not yet written
signoff-07       all          make signoff on a clean clone of c833282: SIGNOFF OPEN at both 1.2 levels (28 and
                              29 checks pass), frozen open on the spare flops alone (tool rows), top setup +0.294 ns,
                              hold +0.056 ns; own checks of 1.2: trunk report, scan shift and SDC check fail, then
                              all but the trunk report pass after 6f76eff on the same build
release-1.2      1.2 both     release runs on the build of signoff-07: SIGNOFF FAIL at both on the frozen items
                              (no open item allowed), top levels too; 29 and 30 checks pass, record within 2%
top-1.0-07       1.0 both     make signoff-1.0 on the build of signoff-07: SIGNOFF PASS at both levels (29 and
                              30 checks), own checks pass but the corrected trunk report
metal-trial-03   idm_channel  metal-only trial on the 1.2 partition (cluster c09): routed clean, timing kept, frozen
                              FAIL on layer/Metal1 alone (new Via1 cuts counted under Metal1)
metal-trial-04   idm_channel  the same trial with Via1 landings checked by its stage and the supply layers held:
                              frozen (10 of 10), routing and antenna pass
signoff-08       all          make signoff on a clean clone of fc22732 (feeds under the trunk rule): SIGNOFF OPEN at
                              both 1.2 levels (28 and 29 checks pass), frozen open on the spare flops alone (tool
                              rows), top setup +0.309 ns, hold +0.056 ns; every own check of 1.2 passes
release-1.2-08   1.2 both     release runs on the build of signoff-08: SIGNOFF FAIL at both on the frozen items
                              alone (no open item allowed), top levels too; 29 and 30 checks pass, record within 2%
top-1.1-08       1.1 both     make signoff-1.1 on the build of signoff-08: SIGNOFF PASS at both levels (29 and 32
                              checks), own checks pass but the trunk report (the two feeds as released, pending)
decap-windows-   1.2 both     local droop round the spare clusters before and after 1.2: decap lost 3.2 to 15.1% a
01                            window (partition), droop up 2.9% at the median and 9.5% at worst (c05)
signoff-09       1.2 both     whole runs of both 1.2 configurations with the spare flops under except, on a new build
                              whose 1.2 layouts equal signoff-08's: SIGNOFF PASS at both levels (31 and 33 checks)
top-1.3-09       1.3 top      whole run of the 1.3 top with --record: SIGNOFF PASS, 32 checks, 0 cells changed, 39
                              nets rerouted; every own check of 1.3 passes on the same build
release-1.3-09   1.3 top      release run of the 1.3 top on the build of top-1.3-09: SIGNOFF PASS, 33 checks, record
                              within 2% (a first try stopped, its sources rewritten under it)
release-1.2-09   1.2 both     release runs of both 1.2 configurations on the same build: SIGNOFF PASS at both levels
                              (31 and 33 checks), record within 2%
clean-1.3-a      1.3 both     make signoff on a clean clone of 7435b78: every layout built as before, 1.2 partition
                              PASS; 1.3 top stopped, its patched sources and synthesis not made (fixed in 2c169b1)
clean-1.3-b      1.3 both     make signoff on a clean clone of 2c169b1: SIGNOFF PASS at both (30 and 32 checks); own
                              checks stopped at the SDC check (partition netlist link, fixed in 063c339), then pass
handoff-10       all          make handoff, handoff-1.2, -1.1 and -1.0 on the clean-1.3-b build at 063c339: 51, 50,
                              48 and 48 files, exit 0, every release's DEF and GDS unchanged
signoff-10       1.3 both     make signoff on a clean clone of 063c339, lock in force: exit 0 in 5,159 s, SIGNOFF
                              PASS at both (30 and 32 checks), every own check of 1.3 passes, layouts byte for byte
top-1.2-10       1.2 both     make signoff-1.2 on the build of signoff-10: exit 0 in 4,462 s, SIGNOFF PASS at both
                              levels (31 and 33 checks), record within 2%, every own check of 1.2 passes
erased-slack-11  1.3 top      --only slack on the 1.3 top (the project's build, 1.x byte for byte as before): setup
                              +0.309 ns; resp_rdata[8] +0.412 ns against +0.222 ns in the hand-off timing
grade-01..05     2.0          whole and partial runs of the 2.0 builds on the way (grade-150.rst)
signoff-11       2.0 both     make signoff SIGNOFF_FLAGS=--record on a clean clone of 3bf0daa, lock in force: 82 min,
                              partition SIGNOFF PASS (30 checks), top SIGNOFF OPEN (27 passed, the registers run
                              and the checks it stops open); own checks pass but the SDC check (137.5 MHz period)
own-checks-11    2.0 both     make r20-own-checks on the build of signoff-11 at 73c0ebc: all pass
release-2.0-11   2.0 both     --release on the build of signoff-11: partition SIGNOFF PASS (31 checks, record within
                              2%); top SIGNOFF FAIL on its open items alone (28 passed, record within 2%)
bench-2.0-12     2.0 top      --only bench with the lock's registers case spaced 527 cycles: the registers run
                              passes at 6.6666 ns (16 of 17 items, the 17th the emptied pending row)
trunk-21         all          the trunk report that judges every shape and its spacing, on every released layout:
                              partitions 0 failed, tops 80, 91, 11, 15 and 6 failed shapes (1.0 to 2.0)
slack-21a,b      2.1 both     --only slack,electrical,clocks: the first top fails 6 pins over 0.9 ns (0.935 ns), the
                              top with its limits repaired after the setup repair passes (release-2.1.rst)
ci-21a           all          .ci/run on a clean clone of 29083ac: 26 passed, 0 failed in 1,223 s
signoff-12       2.1 both     make signoff SIGNOFF_FLAGS=--record on a clean clone of 29083ac, lock in force: 84 min,
                              SIGNOFF PASS at both (31 and 32 checks), every own check of 2.1 passes
mut26-12         2.1 part.    hold_past_32 fails with mutant 26 planted by hand and on 1.3's RTL, passes on 2.1's
release-2.1-12   2.1 both     --release on the build of signoff-12 brought to 07cf306 (DEFs unchanged): SIGNOFF PASS at
                              both (32 and 33 checks, record within 2%, 9 and 12 runs); own checks and the runs on
                              1.3's RTL pass again, 49 min
ci-21b           all          .ci/run on a clean clone of 1e70a70: 26 passed, 0 failed in 1,115 s
signoff-2.0-12   2.0 both     make signoff-2.0 on the build of release-2.1-12 at 3e1baad, lock in force: 62 min,
                              SIGNOFF PASS at both (31 and 33 checks, record within 2%, top faults 10 of 10); own
                              checks pass but the top's trunk report (6 failed shapes, pending), so make exits 1
runs-on-2.1      2.2 part.    pause_after_hold, repeat_after_hold and reset_after_hold fail on 2.1's RTL
trunk-22a        2.2 top      the first 2.2 top fails its trunk report on a Metal3 jog at a driver pin (2 shapes)
floorplan-22a    2.2 both     the spare rule fails at both levels (a register 204.1 and 396.7 um from every cluster)
so-routing       2.2 top      --only routing with the jog taken out: Min_Area on Metal3 at the pin's stack
jog-routing      2.2 top      the same with the landing patch, on a scratch build that has the jog: routing passes
signoff-13a      2.2 both     make signoff on a clean clone of d76c4fc: partition fails electrical (0.933 ns), stopped
ch/top-elec      2.2 both     --only electrical,slack(,clocks) after the partition's second limit repair: both pass
ci-22a           all          .ci/run on a clean clone of 1f4f26b: 32 passed, 0 failed in 1,148 s
signoff-13       2.2 both     make signoff SIGNOFF_FLAGS=--record on a clean clone of c570ed4: 76 min, partition
                              SIGNOFF PASS (31 checks), top SIGNOFF FAIL on mutants alone (83.3% of 85%); every own
                              check of 2.2 and its runs on 2.1's RTL pass
mut20-13         2.2 top      stalls extended with late-raised first bins: fails with the top's mutant 20 planted by
                              hand and on 2.1's RTL, passes on 2.2's (b2: lock, design, bench of both configurations)
ci-22b           all          .ci/run on a clean clone of 9352a5c: 32 passed, 0 failed in 1,286 s
release-2.2-13   2.2 both     --release on the clone of signoff-13 brought to 9352a5c (DEFs unchanged): SIGNOFF PASS
                              at both (32 and 33 checks, record within 2%, top mutants 86.7%); r22-checks and the
                              runs on 2.1's RTL pass again, 48 min
runs-on-2.2      2.3 top      cut_by_reset fails on 2.2's RTL (RP_ERRORS2 read 0 while the rest goes in, dec2 block
                              68-71 row 0 from period 52's bins)
trunk-23a        2.3 top      the first 2.3 top fails its trunk report on a Metal2 jog at clkbuf_0__00371_/A (5
                              shapes)
so-top-23        2.3 top      --only every layout and timing group after the jog's fix: routing, slack, crossings
                              and frozen pass; power and IR wait for the partition's run
mut-23           2.3 top      --only coverage,mutants,gatesim,faults: mutants 90% / 100%, faults 11 of 11
ci-23a           all          .ci/run on a clean clone of 6431f21: 38 passed, 0 failed in 1,592 s
signoff-14       2.3 both     make signoff SIGNOFF_FLAGS=--record on a clean clone of 6431f21: 81 min, SIGNOFF PASS
                              at both (31 and 32 checks); every own check of 2.3 and its run on 2.2's RTL pass
ci-23b           all          .ci/run on a clean clone of 3cbbbb9: 38 passed, 0 failed in 1,486 s
handoff-23       2.3 both     make handoff on the project build at 1463f00: 50 files in build/views, exit 0; worst clk
                              setup in the hand-off reports +0.292 ns (top) and +0.214 ns (partition), slow corner
release-2.3-14   2.3 both     --release on the clone of signoff-14 brought to 1463f00 (DEFs unchanged): SIGNOFF PASS
                              at both (32 and 33 checks, record within 2%, top mutants 90%); r23-checks and the run
                              on 2.2's RTL pass again, 51 min
bench-137        2.3 both     lock, design and bench of both 137.5 MHz configurations: every run passes at 7.2727 ns
oldrtl-137a      2.3 both     the first runs-on-old-RTL check at 137.5 MHz fails: long_hold and hold_past_32 of 2.3's
                              bench pass on 1.3's RTL
oldrtl-150a      2.3 part.    the same at 6.6666 ns: of long_hold, late_edge and hold_past_32 only late_edge fails
oldrtl-21a       2.1 part.    2.1's bench at 6.6666 ns on 1.3's RTL: all three fail
oldrtl-137b      2.3 both     the check as committed: 8 runs fail on the replaced releases' RTL, as they must
timing-137a      2.3 both     --only of the timing groups at 137.5 MHz on the project build: setup +0.527 / +0.897 ns,
                              hold +0.068 / +0.102 ns
ci-23c           all          .ci/run on a clean clone of 9a67586: 41 passed, 0 failed in 1,600 s
signoff-15       2.3 both     make signoff SIGNOFF_FLAGS=--record on a clean clone of 9a67586: 165 min, SIGNOFF PASS
                              at both levels at 137.5 MHz (31 and 32 checks) and at 150 MHz (31 and 32); every own
                              check of 2.3 at both clocks and the runs on the replaced releases' RTL pass
handoff-137      2.3 both     make handoff on the project build at 9a67586: 50 files in build/views at 7.2727 ns,
                              exit 0; worst clk setup in the hand-off reports +0.763 ns (top), +0.820 ns (partition)
handoff-150      2.3 both     make handoff-150mhz there: 50 files in build/views-150mhz, exit 0, as handoff-23
release-137-15   2.3 both     --release of both 137.5 MHz configurations on the clone of signoff-15 brought to
                              aaca380 (DEFs unchanged): SIGNOFF PASS at both (32 and 33 checks, record 16 of 16 and
                              17 of 17); the own checks at 137.5 MHz, r23-checks' clock-free checks and the run on
                              2.2's RTL pass again, 51 min
ci-23d           all          .ci/run on a clean clone of aaca380: 41 passed, 0 failed in 1,898 s
ci-23e           all          .ci/run on a clean clone of 892a1c4: 41 passed, 0 failed in 2,115 s
probe-23         2.3 part.    --only parasitics,electrical of idm_channel_cut_profiles on the project build of d1ca28b:
                              electrical passes, worst slew rebuffer4313/A 0.6597 ns against 0.9; the SRAM clock
                              buffers' inputs are not judged against the clock-path limit of 0.45 ns
trial-24a        2.4 part.    the repeater stage on a copy of 2.3's routed partition: 0.476 / 0.448 ns to 0.19 /
                              0.15 ns, but a Metal4 piece off the trunk rule at an SRAM's north edge after four
                              routing runs; the stage then took the routing stage's SRAM-edge blockages
trial-24b        2.4 part.    the same with the blockages: 0 nets off the rule after three runs, flow's final slacks
                              within 4 ps of 2.3's, 0 markers, electrical report empty
build-24a        2.4 both     make r24-final: the partition built (DEF md5 fbba4fc0); the top's stage stopped on six
                              clock pins at 0.354 to 0.381 ns on the flow's wires, over the stage's 0.30 ns target
                              but under the limit and on no SRAM tap net; the stage now repeats only SRAM tap nets
build-24b        2.4 both     make r24-final r24-views with that stage: top DEF md5 fc33319c, partition unchanged
probe-24         2.4 part.    --only parasitics,electrical,slack,routing,antenna,drc,lvs on build-24b: all pass,
                              setup +0.232 ns, hold +0.068 ns at 150 MHz
probe-24t        2.4 top      --only parasitics,electrical,slack,clocks on build-24b: all pass
slewcheck-24     2.4 both     the clock-slew check on probe-24 and probe-24t: every item passes; worst clock pin
                              0.309 ns (partition), 0.366 ns (top) at the slow corner
slewfault-1      2.3 part.    make clock-slew-fault: the check fails 2.3's partition at 150 MHz on
                              sram_clock_buffer7573/A (0.5819 ns slow, 0.4702 ns typ) and 7574/A (0.5422 ns slow),
                              in both modes, and on nothing else, as it must
slewfault-137    2.3 part.    the same check on a run of idm_channel_cut_profiles_137mhz: the same four failures
ci-24a           all          .ci/run on a clean clone of 688068d: 45 passed, 0 failed in 2,557 s
signoff-16a      2.4 both     make signoff SIGNOFF_FLAGS=--record on a clean clone of 688068d: no whole run ran (the
                              configuration lists were empty), so the own checks that read the runs failed; the
                              clock-free checks, clock-slew-fault and the runs on the replaced releases' RTL passed
handoff-24       2.4 both     make handoff and handoff-150mhz on the project build at 253baf0: 50 files each, exit 0;
                              worst clk setup in the hand-off reports +0.675 / +0.816 ns (137.5 MHz), +0.260 /
                              +0.210 ns (150 MHz), top / partition
signoff-16       2.4 both     make signoff SIGNOFF_FLAGS=--record on the clone of signoff-16a brought to 253baf0:
                              201 min, SIGNOFF PASS at both levels at 137.5 MHz (31 and 32 checks) and at 150 MHz
                              (31 and 32); every own check of 2.4 at both clocks, the clock-slew check and its
                              fault and the runs on the replaced releases' RTL pass
release-137-16   2.4 both     --release of both 137.5 MHz configurations: on a clean clone of ffce28e reading
                              signoff-16's build: SIGNOFF PASS at both (32 and 33 checks, record 16 of 16 and 17 of
                              17), 77 min
ci-24b           all          .ci/run on a clean clone of ffce28e: 45 passed, 0 failed in 2,385 s
===============  ===========  =======================================================================================

Records:

- sizing.rst: the cell counts of place-01 and the choice of LAGS.
- route-01.rst: the partition's clock tree and the trunk rule.
- signoff-01.rst: the first whole sign-off of the partition.
- route-03.rst: the top's clock tree, routing and first sign-off groups, and the own checks.
- signoff-top-01.rst: the first whole sign-off of the top.
- checks.rst: the project's own checks on bad inputs.
- route-04.rst: the partition's outline, the top's IR drop, the noise-floor timing and the SRAM corridor.
- route-05.rst: the clock-trunk rule, the corner-scaled views, the transition limit at the top.
- bench-04.rst: the mutant draws and their survivors.
- signoff-03.rst, signoff-04.rst: the partition's passing sign-off runs.
- signoff-top-04.rst: the top's sign-off run on route-05.
- rtl-freeze.rst: the RTL freeze.
- route-06.rst: the partition's clock tree (flop skew), the trunk reroute, the ECO stages at the top.
- signoff-05.rst: the clean rebuild and whole sign-off of both levels, with the figures against route-05.
- release-1.0.rst: the release runs of both levels.
- eco-1.rst: the ECO of release 1.1 on 1.0's routed top, its stages, figures and frozen check.
- release-1.1.rst: the clean rebuild signoff-06 and the release run of 1.1.
- eco-2.rst: the spare cells of release 1.2 at both levels and the top's clock feeds under the trunk rule,
  their stages, figures, frozen check and the checks on bad inputs.
- release-1.2.rst: the sign-off runs signoff-09, release-1.2-09 and top-1.2-10 (a clean build), the clean
  rebuilds signoff-08 and signoff-07, the release runs of 1.2 and the whole runs of 1.1 and 1.0 on those builds.
- metal-trial.rst: a metal-only change with the spares of the 1.2 partition, routed, timed and checked.
- decap-windows.rst: the estimate of the local droop round the 1.2 spare clusters.
- eco-3.rst: release 1.3's metal-only change on 1.2's top, its stages, layers, masks and timing.
- release-1.3.rst: the whole, release and own-check runs of 1.3, the clean-checkout run signoff-10 and the
  hand-off from a clean checkout.
- grade-150.rst: release 2.0 at 150 MHz, the baseline by class (baseline-150), the faults of the 2.0 builds
  and their fixes, and the runs grade-01 to grade-05.
- release-2.0.rst: the clean-checkout run signoff-11 of both 2.0 levels with every own check, own-checks-11,
  the project's timing against the sign-off's, and the release runs release-2.0-11.
- release-2.1.rst: the fault of the range-profile ages on 1.3's RTL, the runs of 2.1, the clean-checkout run
  signoff-12 with every own check, the surviving mutants, and the release runs release-2.1-12.
- release-2.2.rst: the fault of 2.1's range-profile periods, the mend, the layout's misses on the way, the
  clean-checkout run signoff-13, the surviving mutants and the release runs release-2.2-13.
- release-2.3.rst: the fault of profiles cut by a core reset, the mend, the top's trunk jog, the clean-checkout
  run signoff-14, the surviving mutants and the release runs release-2.3-14.
- release-2.3-137mhz.rst: release 2.3 signed off at 137.5 MHz: the runs of the faults on the replaced
  releases' RTL, the clean-checkout run signoff-15 at both clocks and the release runs release-137-15.
- release-2.4.rst: release 2.3's SRAM clock net over the transition limit of clock paths, the own clock-slew
  check and its fault, the repeater stage of 2.4, the clean-checkout run signoff-16 at both clocks and the
  release runs release-137-16.
- reports/: summary lines of the sign-off runs.

Pictures: idm_channel_1.2_spares.png and markhor_idm_1.2_spares.png (the spare clusters of 1.2, from
signoff-08's layouts), markhor_idm_1.1_eco_region.png (the ECO's new cells), idm_channel_placed.png, markhor_idm_placed.png, idm_channel_routed.png and markhor_idm_routed.png,
all of route-06 (the build of signoff-05); idm_channel_2.0_routed.png and markhor_idm_2.0_routed.png, the
build of signoff-11; idm_channel_2.1_routed.png and markhor_idm_2.1_routed.png (make r21-pictures), the layouts
of signoff-12; idm_channel_2.2_routed.png and markhor_idm_2.2_routed.png (make r22-pictures), the layouts of
signoff-13; idm_channel_2.3_routed.png and markhor_idm_2.3_routed.png (make r23-pictures), the layouts of
signoff-14; idm_channel_2.4_routed.png and markhor_idm_2.4_routed.png (make r24-pictures on build-24b), the
layouts of signoff-16.
