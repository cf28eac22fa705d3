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
| 1.2 | build of fc22732 | 1.1 with spare cells at both levels, as ECOs on 1.0's routed partition and 1.1's routed top, and the top's clock feeds of the partitions under the trunk rule | not signed off: the frozen check stands open on the spare flops (a fault of the check); every other check and every own check passes; signoff-08 and release-1.2-08 |
| 1.1 | build of 9c843fc | 1.0 with the lost-block report (STATUS bit 5, IRQ_MASK bit 5, LOST_BLOCKS, ID version 2), an ECO on 1.0's routed top | SIGNOFF PASS in signoff-06 and release-1.1, and again at both levels on the 1.2 build (top-1.1-08); the corrected trunk report fails on the two clock feeds as released |
| 1.0 | 9a23935 | both levels from RTL | SIGNOFF PASS in signoff-05 and release-1.0, and again at both levels on the first 1.2 build (top-1.0-07); the corrected trunk report fails on the two clock feeds as released |

Each release is named by its commit. `make handoff` gives release 1.2's views in build/views/, `make
handoff-1.1` and `make handoff-1.0` the earlier ones. The records of each release hold its figures:
[runs/release-1.0.rst](runs/release-1.0.rst), [runs/release-1.1.rst](runs/release-1.1.rst) and
[runs/release-1.2.rst](runs/release-1.2.rst), with the ECOs in [runs/eco-1.rst](runs/eco-1.rst) and
[runs/eco-2.rst](runs/eco-2.rst).

## Release 1.2

Neither 1.0 nor 1.1 had a spare cell, so no later fix could be made in metal alone. Release 1.2 adds clusters of
twelve spares (two scan flops with reset, two inverters, two nand2, a nor2, an a22oi, an o21ai, an xnor2, a mux2
and a buffer) to both levels, about 2% of each level's logic instances, placed by the registers in free rows
outside every halo, channel and the strip above partition 3, with every input tied and every output open. The
function, ports, pins, chains and the clock trees' cells are those of 1.1, and the partition's abstract is 1.0's
to the byte. The method is in [eco/README.rst](eco/README.rst) and the specification's section on spare cells,
and each level's spare-cell list comes with the views. A metal-only trial on the partition wired one cluster's
nand2, flop and buffer into the logic and routed clean with every cell in place ([runs/metal-trial.rst](runs/metal-trial.rst)).
Release 1.2 also routes the top's two clock feeds of the partitions again under the trunk rule, which 1.0 and
1.1 missed on them; the partitions' clock now arrives 8 to 37 ps later at the slow corner.

Release 1.2 is not signed off. Every check of the sign-off command passes at both levels but one: its frozen
check counts each spare flop (clock tied low, output open) as an added clock-tree sink and register, against
its own help, while the specification keeps nothing under except. Signoff 1.6d counts them still, also with
the flops' inputs left open. Those items stand as 'tool:' rows of [signoff/pending](signoff/pending), and the
floorplan check's spare-ties item stands in for them. Every own check of 1.2 passes.

| target | specification | 1.2 measured | run |
|---|---|---|---|
| spares | about 2% of logic instances, whole clusters | partition 28 clusters (336 spares, 2.01%), top 31 (372, 2.03%) | signoff-08 |
| every register near a cluster | partition 184.2 um, top 408.1 um | farthest 180.9 um and 300.2 um | signoff-08 (own floorplan check) |
| cells added / moved / resized / removed | at most 476 and 527 / 0 / 0 / 0 | 476 and 527 / 0 / 0 / 0 | signoff-08 |
| nets rerouted | at most 1,008 and 1,118 | 255 and 284 | signoff-08 |
| frozen ports, pins, pin order, outline, placement | unchanged | pass at both levels | signoff-08 |
| frozen clock tree and logic | unchanged, nothing under except | open: the spare flops alone are counted (tool row) | signoff-08 |
| partition setup / hold, derated | at least 0 | +0.337 / +0.061 ns (1.0: +0.337 / +0.061) | signoff-08 |
| top setup / hold, derated | at least 0 | +0.309 / +0.056 ns (1.1: +0.294 / +0.056) | signoff-08 |
| flat setup / hold | at least 0 | +0.332 / +0.031 ns | signoff-08 (own flat timing) |
| static IR drop | 2.0% partition, 1.0% top, 3% in all | 0.132%, 0.421%, 0.553% in all | signoff-08 |
| clock trunks | no exception | 0 failed segments at both levels (top 134 trunk nets, partition 135) | signoff-08 (own trunk report) |
| scan chains | all 19 shift, lengths of 1.1 | 19 pass; chains 16, 17, 18 of 1,444, 1,421 and 72 flops | signoff-08 (own scan shift) |
| metal-only change with the spares | base layers frozen | one cluster's nand2, flop and buffer wired, routed clean, setup and hold kept, frozen base layers pass | metal-trial-04 |
| power, workload at typ | none given | 101.9 mW (partition 19.57 mW) | signoff-08 |
| placed cells, whole design | about 76,500 | 94,904: 92,473 of logic and 2,431 spares and ties | signoff-08 |
| SIGNOFF PASS of both levels | required | OPEN at both (frozen, tool rows); `--release`: FAIL on the same items, all else passes, record within 2% | signoff-08, release-1.2-08 |

## Using the repository

The project needs these tools on the machine: the sign-off command `signoff`, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
with their versions; OpenROAD and KLayout; Verilator; ImageMagick for the pictures of the run records; and
Python 3 with numpy and pytest. The IHP SG13G2 PDK is read from `$PDK_ROOT/ihp-sg13g2`. Make `build/` a link to
a folder outside the checkout if you like; every result is rebuilt from the committed files.

The test command, which CI runs, is:

    make ci

It runs the model's self-tests, the sign-off command's lock, design, bench, mutant and coverage checks on 1.0's
sources and on 1.1's patched sources, the lock and design checks of both 1.2 configurations, the partition's
flow through global placement and scan stitching with its checks, the floorplan checks of both levels, the
equivalence proof of the partition's stitched netlist and the early sign-off of both levels, and ends with a
line `ci: N passed, M failed`.

| target | builds |
|---|---|
| `make signoff` | 1.0's two levels, 1.1's ECO and 1.2's two ECOs from the sources, whole runs of both 1.2 configurations and every own check of 1.2 |
| `make signoff-1.1`, `make signoff-1.0` | the same build, then the whole runs and own checks of the earlier release |
| `make handoff`, `handoff-1.1`, `handoff-1.0` | each release's views of both levels (GDS, LEF, netlist, Liberty and SPEF at three corners, SDC of each mode, timing and trunk reports; 1.2 with its spare-cell lists) |
| `make spares-final`, `spares-checks`, `spares-pictures` | 1.2's layouts, its own checks, the pictures of its clusters |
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
| eco/ | the ECOs after release 1.0: lost_blocks (1.1) and spares (1.2) |
| designs/ | design files of the partition and of 1.1's patched top |
| tools/ | everything that names the tools, with their versions |
| runs/, doc/ | run table, records, pictures and report excerpts; specification, interface, integration, review |
