# markhor-idm

markhor-idm is the interference detector and erasure-weighted slow-time decoder of a 77 GHz PMCW radar
receiver, built on IHP SG13G2 for an AEC-Q100 Grade 1 part at 137.5 MHz. Each of four receive channels
correlates its samples against two foreign Gold codes and stores the range profiles of the same periods. The
top sums the channels' correlation magnitudes, compares the peak with a running noise floor, marks each period
erased or clean, and every channel decodes its Hadamard-4 block with the erased periods zeroed and rescaled. A
scheduler keeps interference counts for 256 transmit slots and commands hops. The design has two levels: the
partition `idm_channel`, hardened once and placed four times, and the L-shaped top `markhor_idm`.

![the top of release 1.2 with its spare clusters in red](runs/markhor_idm_1.2_spares.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and contracts are in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst),
the review findings in [doc/design_review.rst](doc/design_review.rst) and the runs in [runs/](runs/README.rst).

## Releases

| release | commit | what it is | status |
|---|---|---|---|
| 1.3 | build of 46c0e9f | 1.2 with the erased-period interrupt (STATUS bit 6, IRQ_MASK bit 6, ID version 3), a metal-only change on 1.2's routed top from its spares; the partition is 1.2's | SIGNOFF PASS in a whole run (top-1.3-09), with --release (release-1.3-09) and in `make signoff` on a clean checkout (signoff-10), with the 1.2 partition; every own check of 1.3 passes |
| 1.2 | build of fc22732 | 1.1 with spare cells at both levels, as ECOs on 1.0's routed partition and 1.1's routed top, and the top's clock feeds of the partitions under the trunk rule | SIGNOFF PASS at both levels with the spare flops under the frozen check's except (signoff-09), with --release (release-1.2-09) and by `make signoff-1.2` on the clean build of signoff-10 (top-1.2-10), with every own check of 1.2 |
| 1.1 | build of 9c843fc | 1.0 with the lost-block report (STATUS bit 5, IRQ_MASK bit 5, LOST_BLOCKS, ID version 2), an ECO on 1.0's routed top | SIGNOFF PASS in signoff-06 and release-1.1, and again at both levels on the 1.2 build (top-1.1-08); the corrected trunk report fails on the two clock feeds as released |
| 1.0 | 9a23935 | both levels from RTL | SIGNOFF PASS in signoff-05 and release-1.0, and again at both levels on the first 1.2 build (top-1.0-07); the corrected trunk report fails on the two clock feeds as released |

Each release is named by its commit. `make handoff` gives release 1.3's views in build/views/, `make
handoff-1.2`, `handoff-1.1` and `handoff-1.0` the earlier ones. The records of each release hold its figures:
[runs/release-1.0.rst](runs/release-1.0.rst), [runs/release-1.1.rst](runs/release-1.1.rst),
[runs/release-1.2.rst](runs/release-1.2.rst) and [runs/release-1.3.rst](runs/release-1.3.rst), with the ECOs in
[runs/eco-1.rst](runs/eco-1.rst), [runs/eco-2.rst](runs/eco-2.rst) and [runs/eco-3.rst](runs/eco-3.rst).

## Release 1.3

Firmware asked for an interrupt when a period is erased. Release 1.3 adds STATUS bit 6 (period_erased, W1C),
IRQ_MASK bit 6 and ID version 3, and makes them in metal alone from 14 spares of two clusters of 1.2's top
(c11 and c25): two spare flops become the new register bits, on chain 17 and on two existing clock leaf nets,
and twelve gates their logic. No cell is added, removed, moved or resized, and only Via1, Metal2, Via2, Metal3,
Via3 and Metal4 change, so a mask order needs those six masks ([runs/eco-3.rst](runs/eco-3.rst), the
specification's section on release 1.3, and the mask-change list in the hand-off).

![release 1.3's wiring (red added, blue removed) over 1.2's](runs/markhor_idm_1.3_change.png)

| target | specification | 1.3 measured | run |
|---|---|---|---|
| function | STATUS bit 6 W1C, set on every erased decision, event over clear; IRQ_MASK bit 6; ID version 3 | bench 16 of 16 runs, faults 5 of 5 caught, equivalence of the routed netlist with the 1.3 synthesis | top-1.3-09 |
| cells added / removed / moved / resized | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 | top-1.3-09 |
| nets rerouted | at most 39 | 39 | top-1.3-09 |
| masks changed | Via1, Metal2, Via2, Metal3, Via3, Metal4 alone | those six; Metal1, Via4, Metal5 and the top masks unchanged (frozen layers, base layers and the mask-change list) | top-1.3-09, eco-3 |
| spares used | from 1.2's top alone | 10 of cluster c11, 4 of c25 | eco-3 |
| setup / hold, derated | at least 0 | +0.309 / +0.056 ns (1.2: +0.309 / +0.056) | top-1.3-09 |
| worst clk setup in the hand-off reports | at least 0 | +0.222 ns, the read of bit 8 through c25 (1.2: +0.247 ns) | eco-3 |
| flat setup / hold | at least 0 | +0.240 / +0.031 ns (1.2: +0.332 / +0.031) | own flat timing on the top-1.3-09 build |
| static IR drop | 1.0% top, 3% in all | 0.421%, 0.553% in all | top-1.3-09 |
| clock trunks, flop skew | no exception, 0.3 ns | 0 failed segments; top skew 0.173 ns | own checks on the top-1.3-09 build |
| scan chains | all 19 shift, every hop as recorded | 19 pass, chain 17 now 1,423 flops | own scan shift on the top-1.3-09 build |
| power, workload at typ | none given | 101.92 mW | top-1.3-09 |
| SIGNOFF PASS of the 1.3 top | required, whole and --release | whole PASS (32 checks); --release PASS (33 checks, record within 2%); clean checkout PASS (32 checks) | top-1.3-09, release-1.3-09, signoff-10 |

`make signoff` on a clean checkout (signoff-10) rebuilt every release byte for byte, gave SIGNOFF PASS for the 1.2
partition and the 1.3 top with the lock check in force, and passed every own check of 1.3; `make handoff` and
the earlier releases' hand-off targets ran from a clean checkout too ([runs/release-1.3.rst](runs/release-1.3.rst)).
The bench cannot reach a saturated ERASED_COUNT, whose rule for bit 6 only the model's test checks, and a one- or
two-cycle delay on bit 6's way to ring_irq passes it.

## Release 1.2

Release 1.2 adds clusters of twelve spares (two scan flops with reset, two inverters, two nand2, a nor2, an
a22oi, an o21ai, an xnor2, a mux2 and a buffer) to both levels, about 2% of each level's logic instances, with
every input tied and every output open, and routes the top's two clock feeds of the partitions under the trunk
rule. The method is in [eco/README.rst](eco/README.rst) and the specification's section on spare cells. The
frozen check counts every added flop as a clock-tree sink and register, so both configurations list the spare
flops under its except (spare_c*_flop*) with the reason, and both levels give SIGNOFF PASS (signoff-09,
[runs/release-1.2.rst](runs/release-1.2.rst)). The figures of signoff-08, on layouts that signoff-09 rebuilt
byte for byte, are in that record.

## Using the repository

The project needs these tools on the machine: the sign-off command `signoff`, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
with their versions; OpenROAD and KLayout; Verilator; ImageMagick for the pictures of the run records; and
Python 3 with numpy and pytest. The IHP SG13G2 PDK is read from `$PDK_ROOT/ihp-sg13g2`. Make `build/` a link to
a folder outside the checkout if you like; every result is rebuilt from the committed files.

The test command, which CI runs, is:

    make ci

It runs the model's self-tests, the sign-off command's lock, design, bench, mutant and coverage checks on 1.0's
sources and on 1.1's patched sources, the lock, design and bench checks of 1.3's patched sources, the lock and
design checks of both 1.2 configurations, the partition's
flow through global placement and scan stitching with its checks, the floorplan checks of both levels, the
equivalence proof of the partition's stitched netlist and the early sign-off of both levels, and ends with a
line `ci: N passed, M failed`.

| target | builds |
|---|---|
| `make signoff` | 1.0's two levels, 1.1's ECO, 1.2's two ECOs and 1.3's metal-only change from the sources, whole runs of the 1.2 partition and the 1.3 top, and every own check of 1.3 |
| `make signoff-1.2`, `signoff-1.1`, `signoff-1.0` | the same build, then the whole runs and own checks of the earlier release |
| `make handoff`, `handoff-1.2`, `handoff-1.1`, `handoff-1.0` | each release's views of both levels (GDS, LEF, netlist, Liberty and SPEF at three corners, SDC of each mode, timing and trunk reports; 1.2 and 1.3 with their spare-cell lists, 1.3 with its mask-change list) |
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
| constraints/, flow/ | SDC of each level and mode; the layout scripts, one per stage, and each level's settings |
| scripts/ | the project's own checks and build scripts |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| eco/ | the ECOs after release 1.0: lost_blocks (1.1), spares (1.2) and erased_irq (1.3) |
| designs/ | design files of the partition and of the patched tops of 1.1 and 1.3 |
| tools/ | everything that names the tools, with their versions |
| runs/, doc/ | run table, records, pictures and report excerpts; specification, interface, integration, review |
