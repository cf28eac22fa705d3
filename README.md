# markhor-idm

markhor-idm is the interference detector and erasure-weighted slow-time decoder of a 77 GHz PMCW radar receiver,
built on IHP SG13G2 for an AEC-Q100 Grade 1 part at 137.5 MHz (releases 1.0 to 1.3) and at 150 MHz (releases 2.0
to 2.3). Each of four receive channels correlates its samples against two foreign Gold codes and stores the range
profiles of the same periods. The top sums the channels' correlation magnitudes, compares the peak with a running
noise floor, marks each period erased or clean, and every channel decodes its Hadamard-4 block with the erased
periods zeroed and rescaled. A scheduler keeps interference counts for 256 transmit slots and commands hops. The
design has two levels: the partition `idm_channel`, hardened once and placed four times, and the L-shaped top
`markhor_idm`.

![the routed top of release 2.3](runs/markhor_idm_2.3_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and contracts are in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst),
the review findings in [doc/design_review.rst](doc/design_review.rst) and the runs in [runs/](runs/README.rst).

## Releases

| release | commit | what it is | status |
|---|---|---|---|
| 2.3 | build of 1463f00 | 2.2 with the rest of a range profile that a core reset cut dropped at the top's pins: both levels laid out again from 2.3's sources by the grade's flow, the partition byte for byte as 2.2's | SIGNOFF PASS at both levels in `make signoff` on a clean checkout (signoff-14) and with --release (release-2.3-14), every own check of 2.3 and its run on 2.2's RTL passing in both; see below |
| 2.2 | build of 9352a5c | 2.1 with each range profile's period known from the raise of its first bin at the top's pins and the strobes while it waits there: both levels laid out again from 2.2's sources by the grade's flow | SIGNOFF PASS at both levels with --release (release-2.2-13), every own check of 2.2 and its runs on 2.1's RTL passing there; the whole run signoff-13 passed the partition and failed the top's mutant check alone (83.3%) before the run stalls was extended; see below |
| 2.1 | build of 29083ac | 2.0 with range-profile ages judged at the first bin's transfer at the top's pins without wrapping, and the clock trunks under the whole trunk rule, spacing included: both levels laid out again from 2.1's sources by 2.0's flow | SIGNOFF PASS at both levels in `make signoff` on a clean checkout (signoff-12) and with --release (release-2.1-12), with every own check of 2.1 in both; see below |
| 2.0 | build of 3bf0daa | the 150 MHz speed grade of 1.3: the same function, both levels from 1.3's sources at 6.6666 ns inside 1.3's top outline and pins and 1.2's partition outline and pins, spares put in at placement | partition SIGNOFF PASS, top SIGNOFF OPEN on the locked bench's registers run at 6.6666 ns (signoff-11, a clean-checkout `make signoff`); every own check of 2.0 passes (own-checks-11). With the lock's spacing of that run's sweep now 527 cycles, `make signoff-2.0` on the clean build of release-2.1-12 gives SIGNOFF PASS at both levels (31 and 33 checks, signoff-2.0-12); every own check of 2.0 passes there but the trunk report of its top (6 shapes, pending list) |
| 1.3 | build of 46c0e9f | 1.2 with the erased-period interrupt (STATUS bit 6, IRQ_MASK bit 6, ID version 3), a metal-only change on 1.2's routed top from its spares; the partition is 1.2's | SIGNOFF PASS in a whole run (top-1.3-09), with --release (release-1.3-09) and in `make signoff` on a clean checkout (signoff-10), with the 1.2 partition; every own check of 1.3 passed there. The trunk report fails its top (15 shapes) |
| 1.2 | build of fc22732 | 1.1 with spare cells at both levels, as ECOs on 1.0's routed partition and 1.1's routed top, and the top's clock feeds of the partitions under the trunk rule | SIGNOFF PASS at both levels with the spare flops under the frozen check's except (signoff-09), with --release (release-1.2-09) and by `make signoff-1.2` on the clean build of signoff-10 (top-1.2-10), with every own check of 1.2 there. The trunk report fails its top (11 shapes) |
| 1.1 | build of 9c843fc | 1.0 with the lost-block report (STATUS bit 5, IRQ_MASK bit 5, LOST_BLOCKS, ID version 2), an ECO on 1.0's routed top | SIGNOFF PASS in signoff-06 and release-1.1, and again at both levels on the 1.2 build (top-1.1-08); the trunk report fails its top on the two clock feeds as released |
| 1.0 | 9a23935 | both levels from RTL | SIGNOFF PASS in signoff-05 and release-1.0, and again at both levels on the first 1.2 build (top-1.0-07); the trunk report fails its top on the two clock feeds as released |

Each release is named by its commit. `make handoff` gives release 2.3's views in build/views/, `make
handoff-2.2`, `handoff-2.1`, `handoff-2.0`, `handoff-1.3`, `handoff-1.2`, `handoff-1.1` and `handoff-1.0` the earlier ones. The released
layouts are rebuilt exactly and not changed, so the trunk-report misses of 1.0 to 2.0 stay in their hand-offs
(the pending list gives them). The records of each release hold its figures:
[runs/release-1.0.rst](runs/release-1.0.rst), [runs/release-1.1.rst](runs/release-1.1.rst),
[runs/release-1.2.rst](runs/release-1.2.rst), [runs/release-1.3.rst](runs/release-1.3.rst),
[runs/release-2.0.rst](runs/release-2.0.rst), [runs/release-2.1.rst](runs/release-2.1.rst),
[runs/release-2.2.rst](runs/release-2.2.rst) and [runs/release-2.3.rst](runs/release-2.3.rst), with the ECOs in
[runs/eco-1.rst](runs/eco-1.rst), [runs/eco-2.rst](runs/eco-2.rst) and [runs/eco-3.rst](runs/eco-3.rst), and the
grade's closure in [runs/grade-150.rst](runs/grade-150.rst).

## Release 2.3

Release 2.3 is 2.2 with the rest of a range profile that a core reset cut dropped, laid out once more. A core
reset alone cuts a profile whose bins are passing the top's pins, and the compressor, which is not reset, sends
the rest after the release at any time. Release 2.2 took that rest for a new profile and stored it as a period
after the reset when it came 16 to 24 periods after its own period's strobe. Each top range-profile slice now
keeps through a core reset alone whether a profile was in progress at its pins, and discards the rest, counted as
one dropped profile and one length error; both resets together clear the flag (the specification's
range-profile store, Resets and section on release 2.3, the interface's compressor contract,
[runs/release-2.3.rst](runs/release-2.3.rst)). Both levels are synthesized, placed and routed again from 2.3's
sources by the grade's flow at 6.6666 ns, inside 1.3's top outline, ports, pins and pin order and 1.2's partition
outline and pins, with 2.2's trunk rule and report; the partition comes out byte for byte as 2.2's. The bench's run
cut_by_reset fails on 2.2's RTL (`make cut-runs-on-2.2`) and passes on 2.3's; the top's configuration runs it in
place of lag_sweep, which stays in the partition's.

| fault | releases with it | fixed in |
|---|---|---|
| the rest of a profile cut by a core reset taken for a new profile after the release, and stored as a period after the reset when raised 16 to 24 periods after its own strobe | 1.0 to 2.2 | 2.3 |
| a profile's period guessed from its number and the previous profile's: after a hold and a pause every later profile dropped until a core reset; a repeat or reordered profile that waited across a hold stored as the period 16 later; a first bin that waited through a core reset stored as a period after it | 2.1 | 2.2 |
| a profile 16 or more periods late after a long Doppler hold stored as a newer period's; a first bin waiting across a strobe judged a period too old | 1.0 to 2.0 | 2.1 |
| trunk patches at minimum width, trunk shapes under twice the minimum spacing to other nets | 1.0 to 2.0 (tops) | 2.1 |
| the two clock feeds of the partitions at minimum width | 1.0, 1.1 | 1.2 |

| target | specification | 2.3 measured | run |
|---|---|---|---|
| setup / hold, slow / fast, derated, 6.6666 ns | at least 0 | partition +0.231 / +0.068 ns, top +0.291 / +0.102 ns | signoff-14 |
| flat timing of the top with its partitions | at least 0 | setup +0.307 ns, hold +0.080 ns (fast) | own flat timing, signoff-14 |
| frequency the slack implies | 150 MHz | 155.4 MHz (partition's reset recovery), 156.8 MHz (top, decoded data into channel 0's output slice) | signoff-14 |
| outline, ports, pins, pin order | 1.3's top, 1.2's partition | 0 changes at both levels (frozen check) | signoff-14 |
| max transition, data / clock | 0.9 / 0.45 ns | met at both levels | signoff-14 |
| clock trunks, flop skew | no exception, 0.3 ns | 0 failed shapes of 124 and 150 trunk nets, narrowest spacing 0.420 um; skew 0.240 ns (partition), 0.161 ns (top) | own checks, signoff-14 |
| utilization, channels, strip | 52% and 54% within 2 points, 30 um | 53.6% and 54.7% (floorplan check), channels 16.32 um, strip 40.1% of its tracks | own checks, signoff-14 |
| static IR, EM | 2.0% / 1.0%, 3% in all; DC limits | 0.141%, 0.467%, 0.608% in all; no layer over its limit | signoff-14 |
| spares | 1.2's rule, at placement | 27 and 32 clusters, farthest register 176.9 and 273.1 um (reach 184.2 and 401.6 um), inputs tied, lists in the hand-off | own floorplan check, signoff-14 |
| scan | 19 chains, every hop | 4 and 19 chains pass | own scan shift, signoff-14 |
| function | the bench, faults, mutants, coverage | partition: 12 runs, mutants 96.7% / 85%, coverage 100% / 100%, its fault caught; top: 12 runs (cut_by_reset among them), mutants 90% / 100%, coverage 100% / 100%, 11 of 11 faults caught | signoff-14 |
| throughput, erasure latency | 1,024 words per 2,048 cycles, 26 cycles | 2,048 cycles a block, 26 cycles | signoff-14 |
| power, workload at typ | (2.2: 113.14 mW) | 112.77 mW (partition 21.67 mW each) | signoff-14 |
| SIGNOFF | PASS at both levels, whole and --release | PASS at both levels, whole (31 and 32 checks) and with --release (32 and 33 checks, record within 2%) | signoff-14, release-2.3-14 |

## Release 2.2

Release 2.2 is 2.1 with the range-profile periods mended, laid out once more. Release 2.1 guessed a profile's
period from its 4-bit number and the previous profile's: after a Doppler hold and a pause of the compressor it
dropped every later profile until a core reset, it stored a repeat or a reordered profile that had waited across
a hold as the period 16 later, and a first bin that waited through a core reset as a period after it. The
compressor contract now bounds the age at which a profile's first bin is first raised at the pins (15), each top
range-profile slice counts the strobes while the bin waits, and the channel knows every profile's age exactly (the
specification's range-profile store and its section on release 2.2, the interface's compressor contract,
[runs/release-2.2.rst](runs/release-2.2.rst)). Both levels are synthesized, placed and routed again from 2.2's
sources by the grade's flow at 6.6666 ns, inside 1.3's top outline, ports, pins and pin order and 1.2's partition
outline and pins, with 2.1's trunk rule and report; `make handoff-2.2` stops when a trunk report fails. The
bench's runs pause_after_hold, repeat_after_hold and reset_after_hold fail on 2.1's RTL (`make periods-runs-on-2.1`) and
pass on 2.2's.

| target | specification | 2.2 measured | run |
|---|---|---|---|
| setup / hold, slow / fast, derated, 6.6666 ns | at least 0 | partition +0.231 / +0.068 ns, top +0.015 / +0.105 ns | signoff-13 |
| flat timing of the top with its partitions | at least 0 | setup +0.060 ns, hold +0.080 ns (fast) | own flat timing, signoff-13 |
| frequency the slack implies | 150 MHz | 155.4 MHz (partition's reset recovery), 150.3 MHz (top, the core reset's recovery across the L) | signoff-13 |
| outline, ports, pins, pin order | 1.3's top, 1.2's partition | 0 changes at both levels (frozen check) | signoff-13 |
| max transition, data / clock | 0.9 / 0.45 ns | met at both levels | signoff-13 |
| clock trunks, flop skew | no exception, 0.3 ns | 0 failed shapes of 124 and 139 trunk nets, narrowest spacing 0.420 um; skew 0.240 ns (partition), 0.200 ns (top) | own checks, signoff-13 |
| utilization, channels, strip | 52% and 54% within 2 points, 30 um | 53.6% and 54.7% (floorplan check), channels 16.32 um, strip 36.6% of its tracks | own checks, signoff-13 |
| static IR, EM | 2.0% / 1.0%, 3% in all; DC limits | 0.141%, 0.466%, 0.607% in all; no layer over its limit | signoff-13 |
| spares | 1.2's rule, at placement | 27 and 32 clusters, farthest register 176.9 and 329.6 um (reach 184.2 and 401.6 um), inputs tied, lists in the hand-off | own floorplan check, signoff-13 |
| scan | 19 chains, every hop | 4 and 19 chains pass | own scan shift, signoff-13 |
| function | the bench, faults, mutants, coverage | partition: 12 runs (pause_after_hold, repeat_after_hold and reset_after_hold among them), mutants 96.7% / 85%, coverage 100% / 100%, its fault caught; top: 12 runs, mutants 86.7% / 100%, coverage 100% / 100%, 10 of 10 faults caught | release-2.2-13 |
| throughput, erasure latency | 1,024 words per 2,048 cycles, 26 cycles | 2,048 cycles a block, 26 cycles | signoff-13 |
| power, workload at typ | (2.1: 115.00 mW) | 113.14 mW (partition 21.67 mW each) | signoff-13 |
| SIGNOFF | PASS at both levels, whole and --release | PASS at both levels with --release (32 and 33 checks, record within 2%); whole: partition PASS (31 checks), top FAIL on mutants alone (83.3%) before stalls was extended | signoff-13, release-2.2-13 |

## Release 2.1

Release 2.1 is 2.0 with two faults mended, laid out once more. Both levels are synthesized, placed and routed
again from 2.1's sources by 2.0's flow at 6.6666 ns, inside 1.3's top outline, ports, pins and pin order and 1.2's
partition outline and pins, so it is a drop-in for 2.0 (the specification's section on release 2.1,
[runs/release-2.1.rst](runs/release-2.1.rst)).

- Range-profile ages. After a Doppler hold of 16 periods or more, 1.0 to 2.0 store a late profile as the newer
  period with its number, since they judge its age modulo 16 when its first bin enters the partition. 2.1
  judges the age in whole periods, without wrapping, at the first bin's transfer at the top's pins, and finds
  the profile's period from the previous profile (the specification's range-profile store). The bench's runs
  long_hold, late_edge and hold_past_32 fail on 1.3's RTL (`make stale-runs-on-1.3`) and pass on 2.1's.
- Clock trunks. The trunk report judges every shape of a trunk, the router's patches included, and its spacing
  to every other net against twice the minimum (0.42 um). 1.0 to 2.0 fail it at the top, and their layouts stay
  as released (pending list). 2.1's routed repair stage mends the misses (flow/grade_150mhz/trunk_repair.tcl),
  and both 2.1 levels pass with 0 failed. A landing patch that the router puts on a via of a trunk's own pin
  stack, below Metal4, passes with that stack as pin access. `make handoff` stops when a trunk report fails.

| target | specification | 2.1 measured | run |
|---|---|---|---|
| setup / hold, slow / fast, derated, 6.6666 ns | at least 0 | partition +0.508 / +0.131 ns, top +0.236 / +0.111 ns | signoff-12 |
| flat timing of the top with its partitions | at least 0 | setup +0.285 ns, hold +0.094 ns (fast) | own flat timing, signoff-12 |
| frequency the slack implies | 150 MHz | 162.4 MHz (partition's reset recovery), 155.5 MHz (top, decoded data across the L) | signoff-12 |
| outline, ports, pins, pin order | 1.3's top, 1.2's partition | 0 changes at both levels (frozen check) | signoff-12 |
| max transition, data / clock | 0.9 / 0.45 ns | met at both levels | signoff-12 |
| clock trunks, flop skew | no exception, 0.3 ns | 0 failed shapes of 169 and 155 trunk nets, narrowest spacing 0.440 and 0.420 um; skew 0.212 ns (partition), 0.173 ns (top) | own checks, signoff-12 |
| utilization, channels, strip | 52% and 54% within 2 points, 30 um | 53.8% and 54.6% (floorplan check), channels 16.32 um, strip 36.0% of its tracks | own checks, signoff-12 |
| static IR, EM | 2.0% / 1.0%, 3% in all; DC limits | 0.083%, 0.478%, 0.561% in all; no layer over its limit | signoff-12 |
| spares | 1.2's rule, at placement | 27 and 31 clusters, inputs tied, lists in the hand-off | own floorplan check, signoff-12 |
| scan | 19 chains, every hop | 4 and 19 chains pass | own scan shift, signoff-12 |
| function | the bench, faults, mutants, coverage | partition: 9 runs (long_hold, late_edge and hold_past_32 among them), mutants 96.7% / 85%, coverage 100% / 100%, its fault caught; top: 12 runs, mutants 90% / 100%, coverage 100% / 100%, 10 of 10 faults caught | release-2.1-12 |
| power, workload at typ | (2.0: 111.66 mW) | 115.00 mW (partition 22.23 mW each) | signoff-12 |
| SIGNOFF | PASS at both levels, whole and --release | PASS at both levels, whole (31 and 32 checks) and with --release (32 and 33 checks, record within 2%) | signoff-12, release-2.1-12 |

Scripts that 2.1 no longer needs stay in the tree outside the checks and CI: the sweep check of bit 6
(`make r20-sweep-check`, `r20-sweep-fault`, scripts/sweep_check.py) ran in CI up to 24e3181, before the lock
spaced that sweep 527 cycles apart.

## Release 2.0

A derivative of the transceiver runs its chip clock at 150 MHz. Release 2.0 is 1.3's function closed at clk =
6.6666 ns at the same corner and margins, a drop-in for 1.3: the top's outline, ports, pins and pin order are
1.3's, and the partition keeps 1.2's outline and pins. Both levels are synthesized, placed and routed again from
1.3's sources by the grade's flow (flow/grade_150mhz, the specification's section on the 150 MHz speed grade,
[runs/grade-150.rst](runs/grade-150.rst)). The partition signs off (SIGNOFF PASS). The top was SIGNOFF OPEN in
signoff-11: the registers run of 1.3's bench then spaced its sweep of STATUS bit 6 writes 516 core cycles apart,
which needs 11 core cycles to two ring cycles, and 150 MHz gives exactly 12. The lock now spaces it 527 cycles
apart, and `make signoff-2.0` then gives SIGNOFF PASS at both levels (signoff-2.0-12), the top with its bench,
gate-level, coverage, mutant and fault checks (10 of 10).
The figures below are signoff-11's.

| target | specification | 2.0 measured | run |
|---|---|---|---|
| setup / hold, slow / fast, derated, 6.6666 ns | at least 0 | partition +0.211 / +0.099 ns, top +0.243 / +0.099 ns | signoff-11 |
| flat timing of the top with its partitions | at least 0 | setup +0.303 ns, hold +0.085 ns (fast) | own flat timing, signoff-11 |
| frequency the slack implies | 150 MHz | 154.9 MHz (partition's reset recovery), 155.7 MHz (top, decoded data across the L) | signoff-11 |
| outline, ports, pins, pin order | 1.3's top, 1.2's partition | 0 changes at both levels (frozen check) | signoff-11 |
| max transition, data / clock | 0.9 / 0.45 ns | met at both levels | signoff-11 |
| clock trunks, flop skew | no exception, 0.3 ns | 0 failed segments; skew 0.192 ns (partition), 0.187 ns (top) | own checks, signoff-11 |
| utilization, channels, strip | 52% and 54% within 2 points, 30 um | 53.1% and 54.6% (floorplan check), channels 16.32 um, strip 36.6% of its tracks | own checks, signoff-11 |
| static IR, EM | 2.0% / 1.0%, 3% in all; DC limits | 0.157%, 0.462%, 0.619% in all; no layer over its limit | signoff-11 |
| spares | 1.2's rule, at placement | 27 and 31 clusters, inputs tied, lists in the hand-off | own floorplan check, signoff-11 |
| scan | 19 chains, every hop | 4 and 19 chains pass | own scan shift, signoff-11 |
| function | 1.3's bench, ten faults, mutants, coverage | partition: 6 runs, mutants 96.7% / 90%, coverage 99.5% / 99.4%; top: 15 of 16 bench items, the registers run open; 7 of 10 faults caught (release-2.0-11), 3 open; gatesim, coverage, mutants open on that run | signoff-11 |
| power, workload at typ | 111.2 mW (1.3 scaled) | 111.66 mW (partition 21.46 mW each) | signoff-11 |
| SIGNOFF | PASS at both levels, whole and --release | partition PASS, whole and --release; top OPEN whole, FAIL with --release on the same open items (signoff-11, release-2.0-11); both PASS whole with the lock's new case (signoff-2.0-12) | signoff-11, release-2.0-11, signoff-2.0-12 |


## Using the repository

The project needs these tools on the machine: the sign-off command `signoff`, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
with their versions; OpenROAD and KLayout; Verilator; ImageMagick for the pictures of the run records; and
Python 3 with numpy and pytest. The IHP SG13G2 PDK is read from `$PDK_ROOT/ihp-sg13g2`. Make `build/` a link to
a folder outside the checkout if you like; every result is rebuilt from the committed files.

The test command, which CI runs, is:

    make ci

It runs the model's self-tests, the sign-off command's lock, design, bench, mutant and coverage checks on 1.0's
sources and on 1.1's patched sources, the lock, design and bench checks of 1.3's patched sources and of both
configurations of 2.0 to 2.3, the lock and design checks of both 1.2 configurations, the carried faults of 2.0 to
2.3, 2.1's runs of long holds on 1.3's RTL, 2.2's runs of 2.1's misjudged inputs on 2.1's RTL and 2.3's run of a
cut profile on 2.2's RTL (which must fail), the partition's flow through global placement and scan stitching with
its checks, at 137.5 MHz and for 2.3 at 150 MHz, the floorplan checks of both levels, the equivalence proof of
the partition's stitched netlist and the early sign-off of both levels and of the 2.3 partition, and ends with a
line `ci: N passed, M failed`.

| target | builds |
|---|---|
| `make signoff` | 1.0's two levels, 1.1's ECO, 1.2's two ECOs and 1.3's metal-only change from the sources, both levels of 2.3, whole runs of the 2.3 partition and top, every own check of 2.3 and its run on 2.2's RTL |
| `make signoff-2.2`, `signoff-2.1`, `signoff-2.0`, `signoff-1.3`, `signoff-1.2`, `signoff-1.1`, `signoff-1.0` | the same build (2.2's, 2.1's and 2.0's own layouts for signoff-2.2 to signoff-2.0), then the whole runs and own checks of the earlier release |
| `make handoff`, `handoff-2.2`, `handoff-2.1`, `handoff-2.0`, `handoff-1.3`, `handoff-1.2`, `handoff-1.1`, `handoff-1.0` | each release's views of both levels (GDS, LEF, netlist, Liberty and SPEF at three corners, SDC of each mode, timing and trunk reports; 1.2 on with their spare-cell lists, 1.3 with its mask-change list); those of 2.3 to 2.1 stop on a failed trunk report |
| `make r23-final`, `r23-views`, `r23-checks`, `r23-pictures`, `cut-runs-on-2.2` | 2.3's layouts, views, own checks (with the checks seen to fail on bad copies), the pictures of its routed levels, its run of a cut profile on 2.2's RTL; every r20 target has its r23 twin |
| `make r22-final`, `r22-views`, `r22-checks`, `r22-pictures`, `periods-runs-on-2.1` | 2.2's layouts, views, own checks (with the checks seen to fail on bad copies), the pictures of its routed levels, its runs of 2.1's misjudged inputs on 2.1's RTL; every r20 target has its r22 twin |
| `make r21-final`, `r21-views`, `r21-checks`, `r21-pictures`, `stale-runs-on-1.3` | 2.1's layouts, views, own checks (with the checks seen to fail on bad copies, the trunk report's among them), the pictures of its routed levels, its runs of long holds on 1.3's RTL; every r20 target has its r21 twin |
| `make r20-final`, `r20-views`, `r20-checks`, `r20-baseline` | 2.0's layouts, views, own checks (with the checks seen to fail on bad copies) and the grade's baseline by class |
| `make erased-final`, `erased-checks`, `erased-picture` | 1.3's layout, its own checks with the checks seen to fail on bad copies, the picture of the change |
| `make spares-final`, `spares-checks`, `spares-pictures` | 1.2's layouts, its own checks, the pictures of its clusters |
| `make decap-windows` | the estimate of the local droop round the 1.2 spare clusters, before and after; it reads the power tables of the whole runs of 1.0's partition, 1.1's top and both 1.2 levels, so `make signoff-1.1` and `make signoff-1.2` come first ([runs/decap-windows.rst](runs/decap-windows.rst)) |
| `make spares-metal-trial` | the metal-only trial on the 1.2 partition, its timing before and after, the floorplan check and the sign-off's frozen, routing and antenna checks |
| `make eco-source`, `eco-final`, `eco-checks` | 1.1's patched sources, its top, its own checks |
| `make LEVEL=<level> final` | a level of 1.0 from synthesis to GDS |
| `make LEVEL=<level> floorplan-check`, `trunk-report`, `scan-shift`, `xprop` | the own checks of a level of 1.0 |
| `make own-checks` | the SDC, clock, electromigration, IR-share and flat-timing checks and the squarer's proof |
| `make model`, `model-test`, `bench`, `early`, `equiv-ci` | test vectors, the model's self-tests, the bench, early sign-off, the partition's equivalence proof |

## Repository

| folder | contents |
|---|---|
| rtl/, tb/, model/ | SystemVerilog (one module per file), the self-checking testbench, the reference model |
| tests/ | test vectors from the model (cases/), gate-level harnesses (gate/), planted faults (faults/) |
| constraints/, flow/ | SDC of each level and mode; the layout scripts, one per stage, and each level's settings; flow/grade_150mhz holds the 150 MHz grade's settings, frames and stages, which releases 2.0 to 2.3 share |
| scripts/ | the project's own checks and build scripts |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| eco/ | the changes after release 1.0: lost_blocks (1.1), spares (1.2), erased_irq (1.3), stale_profiles (2.1), profile_periods (2.2) and cut_profiles (2.3), the last three with the patches of their sources and their make rules |
| designs/ | design files of the partition, of the patched tops of 1.1 and 1.3 and of both levels of 2.0 to 2.3 (written by scripts/design_json.py) |
| tools/ | everything that names the tools, with their versions |
| runs/, doc/ | run table, records, pictures and report excerpts; specification, interface, integration, review |
