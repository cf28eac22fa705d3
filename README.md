# markhor-idm

markhor-idm is the interference detector and erasure-weighted slow-time decoder of a 77 GHz PMCW radar receiver,
built on IHP SG13G2 for an AEC-Q100 Grade 1 part at 137.5 MHz, and at 150 MHz for a derivative of the
transceiver. Each of four receive channels correlates its samples against two foreign Gold codes and stores the
range profiles of the same periods. The top sums the channels' correlation magnitudes, compares the peak with a
running noise floor, marks each period erased or clean, and every channel decodes its Hadamard-4 block with the
erased periods zeroed and rescaled. A scheduler keeps interference counts for 256 transmit slots and commands
hops. The design has two levels: the partition `idm_channel`, hardened once and placed four times, and the
L-shaped top `markhor_idm`. Release 2.4 serves a chip at both clocks and replaces releases 1.0 to 2.3: 1.0 to
2.2 misjudge some range profiles, and 2.3's partition drives its SRAM clock buffers over the transition limit
of clock paths.

![the routed top of release 2.4](runs/markhor_idm_2.4_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and contracts are in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst),
the review findings in [doc/design_review.rst](doc/design_review.rst) and the runs in [runs/](runs/README.rst).

## Releases

Release 2.4 is the release for a chip, at 137.5 MHz and at 150 MHz. It is release 2.3's RTL, laid out again by
the 150 MHz grade's flow inside release 1.3's top outline, ports, pins and pin order and 1.2's partition outline
and pins, with a repeater on the partition's SRAM clock tap, and signed off at both clocks: at 137.5 MHz against
the specification's 137.5 MHz limits, with the constraints and the bench at 7.2727 ns, and at 150 MHz against
the grade's. `make handoff` gives its views at 137.5 MHz and `make handoff-150mhz` at 150 MHz. Releases 1.0 to
2.3 carry the faults of the table below, and release 2.4 replaces them.

| release | commit | clock | status |
|---|---|---|---|
| 2.4 | layouts of the build of ad30e61, rebuilt byte for byte from the head (DEF md5 fbba4fc0 and fc33319c) | 137.5 MHz | SIGNOFF PASS at both levels in `make signoff` on a clean checkout (signoff-16) and with --release (release-137-16), every own check at 137.5 MHz passing, the clock-slew check among them |
| 2.4 | the same | 150 MHz | SIGNOFF PASS at both levels in `make signoff` on a clean checkout (signoff-16), every own check at 150 MHz passing, the clock-slew check among them; not run with --release |

| fault | releases with it | fixed in |
|---|---|---|
| the partition's SRAM clock net, from its SRAM tap buffer to its two SRAM clock buffers, over the constraints' 0.45 ns transition limit of clock paths: 0.58 ns at the slow corner and 0.47 ns at typ, in both modes (known issues below) | 2.3; 1.0 to 2.2 not measured | 2.4 |
| the rest of a profile cut by a core reset taken for a new profile after the release, and stored as a period after the reset when raised 16 to 24 periods after its own strobe | 1.0 to 2.2 | 2.3 |
| a profile's period guessed from its number and the previous profile's: after a hold and a pause every later profile dropped until a core reset; a repeat or reordered profile that waited across a hold stored as the period 16 later; a first bin that waited through a core reset stored as a period after it | 2.1 | 2.2 |
| a profile 16 or more periods late at its transfer at the pins stored as a newer period's, since its age was taken modulo 16 (a first bin raised at an age of 15 just before a strobe and taken after it, or one that waited through a long Doppler hold); a first bin waiting across a strobe judged a period too old | 1.0 to 2.0 | 2.1 |
| trunk patches at minimum width, trunk shapes under twice the minimum spacing to other nets | 1.0 to 2.0 (tops) | 2.1 |
| the two clock feeds of the partitions at minimum width | 1.0, 1.1 | 1.2 |

The replaced releases are kept for their records, and their layouts still rebuild exactly: 1.0 to 1.3 because
2.4's sources are patched from theirs and its frozen checks start from their layouts, 2.0 to 2.3 by `make
r20-final`, `r21-final`, `r22-final` and `r23-final`. They have no hand-off in the build. The hand-offs of 1.0
to 2.2 (`make handoff-1.0` to `handoff-2.2`) and the trial of a metal-only change on 1.2's partition (`make
spares-metal-trial`) run at commit 0454886, and their rules stay in eco/replaced_handoffs.mk and
eco/spares/trial.mk, which the Makefile does not include; 2.3's ran as `make handoff` and `handoff-150mhz` at
commit d1ca28b.

| release | commit | what it was | clock | record |
|---|---|---|---|---|
| 2.3 | build of 9a67586 (layouts of 1463f00) | 2.2 with the rest of a profile cut by a core reset dropped | 137.5 and 150 MHz | [runs/release-2.3.rst](runs/release-2.3.rst), [runs/release-2.3-137mhz.rst](runs/release-2.3-137mhz.rst) |
| 2.2 | build of 9352a5c | 2.1 with each profile's period known from the raise of its first bin at the top's pins | 150 MHz | [runs/release-2.2.rst](runs/release-2.2.rst) |
| 2.1 | build of 29083ac | 2.0 with profile ages judged without wrapping, and the clock trunks under the whole trunk rule | 150 MHz | [runs/release-2.1.rst](runs/release-2.1.rst) |
| 2.0 | build of 3bf0daa | the 150 MHz speed grade of 1.3, both levels laid out again | 150 MHz | [runs/release-2.0.rst](runs/release-2.0.rst), [runs/grade-150.rst](runs/grade-150.rst) |
| 1.3 | build of 46c0e9f | 1.2 with the erased-period interrupt, a metal-only change on 1.2's top | 137.5 MHz | [runs/release-1.3.rst](runs/release-1.3.rst), [runs/eco-3.rst](runs/eco-3.rst) |
| 1.2 | build of fc22732 | 1.1 with spare cells at both levels, as ECOs | 137.5 MHz | [runs/release-1.2.rst](runs/release-1.2.rst), [runs/eco-2.rst](runs/eco-2.rst) |
| 1.1 | build of 9c843fc | 1.0 with the lost-block report, an ECO on 1.0's top | 137.5 MHz | [runs/release-1.1.rst](runs/release-1.1.rst), [runs/eco-1.rst](runs/eco-1.rst) |
| 1.0 | 9a23935 | both levels from RTL | 137.5 MHz | [runs/release-1.0.rst](runs/release-1.0.rst) |

## Known issues

Release 2.3's partition misses the constraints' transition limit of clock paths, 0.45 ns, on the inputs of its
two SRAM clock buffers, which its tap buffer at the clock root drove over one 3.0 mm net. The sign-off passed it
(its electrical check leaves that limit out: pending list), and these items of its configurations at 150 MHz
(`idm_channel_cut_profiles`) and at 137.5 MHz (`idm_channel_cut_profiles_137mhz`) miss it, each with the figures
of the own clock-slew check on the sign-off's wires (`make clock-slew-fault`; runs slewfault-1 at 150 MHz and
slewfault-137 at 137.5 MHz):

| item | pins over 0.45 ns |
|---|---|
| idm_channel_cut_profiles:electrical:slew/func/slow_1p08V_125C | sram_clock_buffer7573/A 0.5819 ns, sram_clock_buffer7574/A 0.5422 ns |
| idm_channel_cut_profiles:electrical:slew/func/typ_1p20V_25C | sram_clock_buffer7573/A 0.4702 ns |
| idm_channel_cut_profiles:electrical:slew/shift/slow_1p08V_125C | sram_clock_buffer7573/A 0.5819 ns, sram_clock_buffer7574/A 0.5422 ns |
| idm_channel_cut_profiles:electrical:slew/shift/typ_1p20V_25C | sram_clock_buffer7573/A 0.4702 ns |
| idm_channel_cut_profiles_137mhz:electrical:slew/func/slow_1p08V_125C | sram_clock_buffer7573/A 0.5819 ns, sram_clock_buffer7574/A 0.5422 ns |
| idm_channel_cut_profiles_137mhz:electrical:slew/func/typ_1p20V_25C | sram_clock_buffer7573/A 0.4702 ns |
| idm_channel_cut_profiles_137mhz:electrical:slew/shift/slow_1p08V_125C | sram_clock_buffer7573/A 0.5819 ns, sram_clock_buffer7574/A 0.5422 ns |
| idm_channel_cut_profiles_137mhz:electrical:slew/shift/typ_1p20V_25C | sram_clock_buffer7573/A 0.4702 ns |

2.3's layouts are not changed; release 2.4 replaces them and meets the limit at both levels and both clocks
(below). The layouts of 1.0 to 2.2 were not measured against that limit.

## Release 2.4

Release 2.4 has 2.3's RTL, function, registers (ID version 3) and ports, with the range-profile store of the
specification: every profile is judged by its own period for every input that the interface's compressor
contract allows. A profile's age is counted in whole periods at its first bin's transfer at the top's pins, each
top range-profile slice counts the strobes while a first bin waits there, and the rest of a profile that a core
reset alone cut is discarded at the pins and counted as one dropped profile and one length error (the
specification's range-profile store and its sections on releases 2.1 to 2.3). Both levels are synthesized,
placed and routed from 2.3's sources by the grade's flow at 6.6666 ns (`make r24-final`), with every clock trunk
under the whole trunk rule, spacing included, and with a repeater on the partition's SRAM clock tap, so that
every pin of both levels' clock networks is within the constraints' 0.45 ns at every corner in both modes (the
specification's section on release 2.4). The same layouts and views serve at 137.5 MHz, where the setup margin
is larger and hold is that of the same layout.

The sign-off's electrical check leaves the constraints' transition limit of clock paths out, so the own
clock-slew check stands in for it (pending list): every pin of both levels, in both modes at the three corners,
on the wires and effective constraints of the level's whole run (`make clock-slew-check`). It passes 2.4 at both
clocks and fails 2.3's partition on its two SRAM clock buffers and on nothing else (`make clock-slew-fault`).

The bench's runs of the faults pass on 2.4's RTL, which is 2.3's, at both clocks, and fail on the RTL of a
release with the fault at 137.5 MHz (`make r23-137mhz-runs-on-old-rtl`) and at 150 MHz (`make stale-runs-on-1.3`,
`periods-runs-on-2.1`, `cut-runs-on-2.2`): late_edge, repeat_after_hold, reset_after_hold and cut_by_reset fail on
1.3's RTL, the 137.5 MHz product before 2.3; pause_after_hold, repeat_after_hold and reset_after_hold on 2.1's;
cut_by_reset on 2.2's. With 2.3's bench, long_hold and hold_past_32 pass on 1.3's RTL, since their compressor
keeps the contract and raises no first bin past an age of 15 (integration notes, known weaknesses).

| target | specification | 137.5 MHz measured | 150 MHz measured | run |
|---|---|---|---|---|
| setup / hold, slow / fast, derated | at least 0 at 7.2727 ns and at 6.6666 ns | partition +0.528 / +0.068 ns, top +0.812 / +0.106 ns | partition +0.232 / +0.068 ns, top +0.206 / +0.106 ns | signoff-16 |
| flat timing of the top with its partitions | at least 0 | setup +0.773 ns, hold +0.075 ns (fast) | setup +0.239 ns, hold +0.075 ns (fast) | own flat timing, signoff-16 |
| setup path and the period it implies | 137.5 MHz, 150 MHz | partition: rst_n recovery, a port budget that scales with the clock; top: u_chan0's dec_last into channel 0's output slice, 6.460 ns (154.8 MHz) | 155.4 MHz (partition's reset recovery), 154.8 MHz (top, the same path) | signoff-16 |
| outline, ports, pins, pin order | 1.3's top, 1.2's partition | 0 changes at both levels (frozen check) | the same layouts | signoff-16 |
| max transition, data / clock | 0.9 / 0.45 ns | data: 0.660 ns (partition), 0.853 ns (top); clock paths: 0.309 ns (partition), 0.366 ns (top), all at slow | the same layouts, the same figures | signoff-16, own clock-slew check |
| clock trunks, flop skew | no exception, 0.3 ns | 0 failed shapes of 125 and 180 trunk nets, narrowest spacing 0.420 um; skew 0.241 ns (partition), 0.169 ns (top) | the same layouts | own checks, signoff-16 |
| utilization, channels, strip | 52% and 54% within 2 points, 30 um | 53.6% and 54.7% (floorplan check), channels 16.32 um, strip 37.3% of its tracks | the same layouts | own checks, signoff-16 |
| static IR, EM | 2.0% / 1.0%, 3% in all; DC limits | 0.129%, 0.429%, 0.558% in all; no layer over its limit | 0.141%, 0.468%, 0.609% in all; no layer over its limit | signoff-16 |
| spares | 1.2's rule, at placement | 27 and 32 clusters, farthest register 176.9 and 288.7 um (reach 184.2 and 401.6 um), inputs tied, lists in the hand-off | the same layouts | own floorplan check, signoff-16 |
| scan | 19 chains, every hop | 4 and 19 chains pass | the same layouts | own scan shift, signoff-16 |
| function | the bench, faults, mutants, coverage | partition: 12 runs, mutants 96.7% / 85%, coverage 100% / 100%, its fault caught; top: 12 runs, mutants 90% / 100%, coverage 100% / 100%, 11 of 11 faults caught; 8 runs fail on the replaced releases' RTL | the same, cut_by_reset failing on 2.2's RTL | signoff-16 |
| throughput, erasure latency | 1,024 words per 2,048 cycles, 26 cycles | 2,048 cycles a block, 26 cycles | 2,048 cycles a block, 26 cycles | signoff-16 |
| power, workload at typ | no limit (2.3: 103.40 mW at 137.5 MHz) | 103.68 mW (partition 19.86 mW each) | 113.08 mW (partition 21.67 mW each) | signoff-16 |
| SIGNOFF | PASS at both levels, whole and --release | PASS at both levels, whole (31 and 32 checks) and with --release (32 and 33 checks, record within 2%) | PASS at both levels, whole (31 and 32 checks); --release not run | signoff-16, release-137-16 |

## Using the repository

The project needs these tools on the machine: the sign-off command `signoff`, which is the project's
sign-off (its electrical check leaves out the constraints' transition limit of clock paths, so the own
clock-slew check stands in for that item, as the pending list in signoff/pending says); the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
with their versions; OpenROAD and KLayout; Verilator; ImageMagick for the pictures of the run records; and
Python 3 with numpy and pytest. The IHP SG13G2 PDK is read from `$PDK_ROOT/ihp-sg13g2`. Make `build/` a link to
a folder outside the checkout if you like; every result is rebuilt from the committed files.

The test command, which CI runs, is:

    make ci

It runs the model's self-tests, the sign-off command's lock, design, bench, mutant and coverage checks on 1.0's
sources and on 1.1's patched sources, the lock, design and bench checks of 1.3's patched sources and of both
configurations of 2.0 to 2.3 and of 2.3's configurations at 137.5 MHz, the lock and design checks of both 1.2
configurations and of 2.4's four (whose sources, bench and faults are 2.3's), the carried faults of 2.0 to 2.3,
2.1's runs of long holds on 1.3's RTL, 2.2's runs of 2.1's misjudged inputs on 2.1's RTL, 2.3's run of a cut
profile on 2.2's RTL and 2.3's runs of the replaced releases' faults on their RTL at 137.5 MHz (which must
fail), the partition's flow through global placement and scan stitching with its checks, at 137.5 MHz and for
2.3 at 150 MHz, the floorplan checks of both levels, the equivalence proof of the partition's stitched netlist
and the early sign-off of both levels and of the 2.3 partition, whose placement 2.4 shares, and ends with a line
`ci: N passed, M failed`. CI builds no routed layout, so the clock-slew check and every other check of a routed
level run only in `make signoff`.

| target | builds |
|---|---|
| `make signoff` | 1.0's two levels, 1.1's ECO, 1.2's two ECOs and 1.3's metal-only change from the sources, both levels of 2.3 and of 2.4, whole runs of the 2.4 partition and top at 137.5 MHz and at 150 MHz, every own check of 2.4 at both clocks with the clock-slew check and its run on 2.3's partition, the runs of the replaced releases' faults on their RTL |
| `make signoff-137mhz`, `signoff-150mhz` | the same at one clock |
| `make signoff-2.3`, `signoff-2.2`, `signoff-2.1`, `signoff-2.0`, `signoff-1.3`, `signoff-1.2`, `signoff-1.1`, `signoff-1.0` | the same build (2.3's to 2.0's own layouts for signoff-2.3 to signoff-2.0), then the whole runs and own checks of a replaced release, for its record |
| `make handoff`, `handoff-150mhz` | release 2.4's views of both levels at 137.5 MHz in build/views and at 150 MHz in build/views-150mhz (GDS, LEF, netlist, Liberty and SPEF at three corners, SDC of each mode, timing and trunk reports and spare-cell lists); both stop on a failed trunk report |
| `make r24-final`, `r24-views`, `r24-all-checks`, `r24-pictures` | 2.4's layouts, views, own checks at 150 MHz (r24-checks, with the checks seen to fail on bad copies, the clock-slew check and its run on 2.3's partition, and the run of a cut profile on 2.2's RTL), the pictures of its routed levels; every r20 target has its r24 twin |
| `make r24-137mhz-checks`, `r24-137mhz-own-checks`, `r24-137mhz-clock-slew-check`, `r24-137mhz-timing-reports` | 2.4's own checks at 137.5 MHz: those that do not depend on the clock, the constraint, clock, electromigration, IR-share, flat-timing and clock-slew checks on the 137.5 MHz runs, and the runs of the replaced releases' faults on their RTL with the 137.5 MHz bench; the hand-off constraints and timing at 137.5 MHz |
| `make clock-slew-check`, `clock-slew-fault` | every pin of both levels against the constraints' transition limits, clock paths included, on the whole runs' wires, in both modes at three corners; the same check on 2.3's partition, which must fail on its SRAM clock buffers |
| `make r23-final`, `r23-views`, `r23-checks`, `cut-runs-on-2.2`, `r23-137mhz-checks`, `r23-137mhz-runs-on-old-rtl` | 2.3's layouts, views and own checks at both clocks (its clock-free checks are 2.4's targets' twins); its runs of the replaced releases' faults on their RTL, which 2.4 shares |
| `make r22-final`, `r22-views`, `r22-checks`, `r22-pictures`, `periods-runs-on-2.1` | 2.2's layouts, views, own checks (with the checks seen to fail on bad copies), the pictures of its routed levels, its runs of 2.1's misjudged inputs on 2.1's RTL; every r20 target has its r22 twin |
| `make r21-final`, `r21-views`, `r21-checks`, `r21-pictures`, `stale-runs-on-1.3` | 2.1's layouts, views, own checks (with the checks seen to fail on bad copies, the trunk report's among them), the pictures of its routed levels, its runs of long holds on 1.3's RTL; every r20 target has its r21 twin |
| `make r20-final`, `r20-views`, `r20-checks`, `r20-baseline` | 2.0's layouts, views, own checks (with the checks seen to fail on bad copies) and the grade's baseline by class |
| `make erased-final`, `erased-checks`, `erased-picture` | 1.3's layout, its own checks with the checks seen to fail on bad copies, the picture of the change |
| `make spares-final`, `spares-checks`, `spares-pictures` | 1.2's layouts, its own checks, the pictures of its clusters |
| `make decap-windows` | the estimate of the local droop round the 1.2 spare clusters, before and after; it reads the power tables of the whole runs of 1.0's partition, 1.1's top and both 1.2 levels, so `make signoff-1.1` and `make signoff-1.2` come first ([runs/decap-windows.rst](runs/decap-windows.rst)) |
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
| eco/ | the changes after release 1.0: lost_blocks (1.1), spares (1.2), erased_irq (1.3), stale_profiles (2.1), profile_periods (2.2) and cut_profiles (2.3, with its rules at 137.5 MHz), the last three with the patches of their sources and their make rules; the replaced releases' hand-off rules, outside the build |
| designs/ | design files of the partition, of the patched tops of 1.1 and 1.3 and of both levels of 2.0 to 2.3 (written by scripts/design_json.py) |
| tools/ | everything that names the tools, with their versions |
| runs/, doc/ | run table, records, pictures and report excerpts; specification, interface, integration, review |
