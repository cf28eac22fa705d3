# markhor-idm

markhor-idm is the interference detector and erasure-weighted slow-time decoder of a 77 GHz PMCW radar
receiver, built on IHP SG13G2 for an AEC-Q100 Grade 1 part at 137.5 MHz. Each of four receive channels
correlates its samples against two foreign Gold codes and stores the range profiles of the same periods. The
top sums the channels' correlation magnitudes, compares the peak with a running noise floor, marks each period
erased or clean, and every channel decodes its Hadamard-4 block with the erased periods zeroed and rescaled. A
scheduler keeps interference counts for 256 transmit slots and commands hops. The design has two levels: the
partition `idm_channel`, hardened once and placed four times, and the L-shaped top `markhor_idm`.

![placed top level](runs/markhor_idm_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and contracts are in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and
the review findings in [doc/design_review.rst](doc/design_review.rst).

## Releases

| release | commit | status |
|---|---|---|
| 1.1 | build of 9c843fc; documents and records after it | release 1.0 with the lost-block report (STATUS.block_lost, IRQ_MASK bit 5, LOST_BLOCKS, ID version 2), made as an ECO on 1.0's routed top; the partition is 1.0's. 1.1's top signed off (signoff-06, release-1.1); views by `make handoff` |
| 1.0 | 9a23935 (layout inputs of 1923df6) | both levels signed off, signoff-05 and release-1.0; views by `make handoff-1.0` |

Each release is named by its commit, and the repository where it was made also carries the tags `v1.0` and
`v1.1`.

### Release 1.1

Release 1.1 answers the chip software's request to see a lost Hadamard block: when all four periods of a block
are decided and erased, STATUS bit 5 (block_lost, W1C) is set, LOST_BLOCKS (0x18) counts it, IRQ_MASK bit 5
masks it onto ring_irq, and ID's version is 2. The specification's section on lost blocks gives the exact rule.
The change was made as an ECO on 1.0's routed top, which make rebuilds unchanged: the RTL, bench and model
changes are patches in [eco/lost_blocks](eco/README.rst) applied to a copy, the patched RTL is synthesized
with 1.0's script, its changed cones are copied into 1.0's routed database, and the new cells are placed in
free rows with every 1.0 cell locked ([runs/eco-1.rst](runs/eco-1.rst)). The partition, its layout, views and
1.0 sign-off stand unchanged.

One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 9c843fc (signoff-06) gave SIGNOFF PASS on the
1.1 top (32 checks, frozen table and ECO targets met) and on the partition, and every own check of 1.1 passed;
a whole run with `--release` on that build also gave SIGNOFF PASS, 33 checks with the record within 2%
([runs/release-1.1.rst](runs/release-1.1.rst)). In
the same make call the run of 1.0's unchanged top lost three checks (routing, DRC, LVS) to a stray SIGTERM; its
figures equal signoff-05's, whose whole run of the same layout passed, and a whole run again on the same build
had not ended when 1.1 was landed (recorded there too).

| target | specification | 1.1 measured | run |
|---|---|---|---|
| cells added / moved / removed | at most 2P = 1,062 / 0 / at most P = 531 (P = 531 patch cells) | 555 / 0 / 339 | signoff-06 |
| nets rerouted | at most 4P = 2,124 | 1,661 | signoff-06 |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | 7 of 7 pass (23 flops and 3 leaf buffers, 339 removed gates excepted) | signoff-06 |
| top setup / hold, derated | at least 0 | +0.294 / +0.056 ns (1.0: +0.297 / +0.081) | signoff-06 |
| flat setup / hold, registers and ports | at least 0 | +0.317 / +0.031 ns | signoff-06 (own flat timing) |
| flop skew of clk at the top (own bound) | at most 0.3 ns | 0.173 ns slow, 0.113 ns fast | signoff-06 (own clock report) |
| static IR drop | 1.0% top, 3% in all | 0.421%, 0.553% | signoff-06 |
| power, workload at typ | none given | 101.9 mW | signoff-06 |
| clock trunks | no exception | 0 failing segments | signoff-06 (own trunk report) |
| scan chains | all 19 shift | 19 pass; chain 16 has 1,444 flops | signoff-06 (own scan shift) |
| mutants, coverage | 85% and 70%; 90% | 26 of 30 and 20 of 20; 100% and 100% | signoff-06 |
| SIGNOFF PASS of the 1.1 top | required | PASS (whole run, 32 checks, and `--release`, 33 checks) | signoff-06, release-1.1 |

![changed region of the ECO](runs/markhor_idm_1.1_eco_region.png)

### Release 1.0

Both levels of release 1.0 are signed off: one `make signoff` from a clean checkout of commit 1923df6 rebuilt
both levels to GDS and gave SIGNOFF PASS at both, with the aging derate, the transition limits and the
clock-trunk rule in force, and every one of the project's own checks passed (run signoff-05,
[runs/signoff-05.rst](runs/signoff-05.rst)). The release runs of the sign-off command on that build are
recorded in [runs/release-1.0.rst](runs/release-1.0.rst). The commits up to 9a23935 change no layout stage or
its inputs. The RTL is frozen ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)); 1.0's RTL, testbench, constraints
and layout scripts stay as they are, and later changes go in as ECOs ([eco/README.rst](eco/README.rst)) or as a
new release.

## Targets and results of release 1.0

All figures are from signoff-05 at LAGS = 8, unless the row names another run. Release 1.1's are in its
section above.

| target | specification | measured | run |
|---|---|---|---|
| block throughput | at most 2,048 cycles per 1,024 words | 2,048 | bench workload, signoff-05 |
| erasure latency | at most 48 cycles | 26 | bench workload, signoff-05 |
| placed cells, whole design | about 76,500 (ceiling of synthesized cells 32,000 and 25,000 a level) | 92,257 routed (4 x 18,244 + 19,281); 81,513 at detailed placement in place-03 | signoff-05 |
| partition setup / hold, derated | at least 0 | +0.337 / +0.061 ns | signoff-05 |
| top setup / hold, derated | at least 0 | +0.297 / +0.081 ns | signoff-05 |
| flat setup / hold, registers and ports | at least 0 | +0.319 / +0.033 ns | signoff-05 (own flat timing) |
| maximum transition | 0.9 ns data, 0.45 ns clock | met at both levels | signoff-05 |
| flop skew of a clock (own bound) | at most 0.3 ns | partition 0.253 ns, top 0.171 ns (slow) | signoff-05 (own clock report) |
| static IR drop | 2.0% partition, 1.0% top, 3% in all | 0.132%, 0.421%, 0.553% | signoff-05 |
| electromigration of the grid | within the DC limits | worst 0.230 of the limit | signoff-05 (own check) |
| power, workload at typ | none given | 101.7 mW (partition 19.56 mW) | signoff-05 |
| partition outline and utilization | 1.5:1, 52%, at most 1,400,000 um2 | 963.84 x 1,443.96 um (1,391,746 um2), 52.5% | signoff-05 |
| top outline and utilization (plan's definition) | L, 2:1, notch 35% x 40%, 54%, at most 12,900,000 um2 | 5,057.76 x 2,528.82 um (12,790,165 um2), notch 35.0% x 40.1%, 54.4% | signoff-05 |
| channels between partitions | at most 30 um | 16.32 um | signoff-05 |
| strip above partition 3 | at most 70% of its tracks | 35.4% (114 nets on 322 tracks) | signoff-05 |
| clock trunks on Metal4/Metal5 at 0.4 um | no exception | 0 failing segments at both levels | signoff-05 (own trunk report) |
| mutants caught | 85% of all, 70% of control | 29 of 30 and 18 of 20 (partition), 26 of 30 and 20 of 20 (top) | signoff-05 |
| line and branch coverage | 90% | top 100% and 100%, partition 99.5% and 99.4% | signoff-05 |
| SIGNOFF PASS at both levels | required | SIGNOFF PASS at both levels | signoff-05 |

![routed partition](runs/idm_channel_routed.png)

## What is closed and what is open

Closed in 1.0: the specification and review table, the bit-exact reference model, the full-size RTL of both
levels (frozen), the twelve-run self-checking testbench, both levels placed, routed and merged to GDS on their
designed floorplans with the clock-trunk rule met, the whole sign-off of both levels from a clean rebuild, the
hand-off views, equivalence of the partition's stitched netlist with its RTL, the scan-shift simulation through
all 19 chains and the four-state simulation at both levels, and the project's SDC, clock, IR-share,
electromigration and flat-timing checks. Release 1.1 adds the lost-block report as an ECO with its review,
tests, layout stages, sign-off configuration and own checks (section above).

Nothing is pending. The known weaknesses are listed in the integration notes: the mutant survivors that no
test at the ports catches (argued in [runs/bench-04.rst](runs/bench-04.rst), not shown by simulation), the
thinnest margins, the peak supply current, which was not measured, the squarer's compare points that the
sign-off's RTL check leaves to random cycles (the own check squarer-equiv proves the squarer's own synthesis,
not its cells in the top), LOST_BLOCKS saturation, which the bench does not reach, and the size, 92,257 placed
cells after routing in 1.0, 21% above the requirements' estimate of about 76,500 at the smallest LAGS that the
plan allows.

## Using the repository

The project needs these tools on the machine: the sign-off command `signoff`, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
with their versions; OpenROAD and KLayout; Verilator; ImageMagick for the pictures of the run records; and
Python 3 with numpy and pytest. The IHP SG13G2 PDK is
read from `$PDK_ROOT/ihp-sg13g2`. Make `build/` a link to a folder outside the checkout if you like; every
result is rebuilt from the committed files.

The hand-off views of release 1.1 are rebuilt with `make handoff`: both levels of 1.0 from the committed files
to GDS, the ECO on 1.0's routed top, then for each level its GDS, LEF abstract, final netlist, a timing model and
wires at the slow, typ and fast corners, the constraints of each mode, the derated timing reports and the trunk
report, in build/views/ (the block) and build/views/idm_channel/ (the partition, which is 1.0's). `make
handoff-1.0` gives release 1.0's in build/views-1.0/. Each target fails on any file that is missing or empty,
and the integration notes list every file. `make signoff` repeats the whole sign-off of both releases.

The test command, which CI runs, is:

    make ci

It runs the model's self-tests, the sign-off command's lock, design, bench, mutant and coverage checks, the
same checks but coverage on release 1.1's patched sources with the patched model's self-tests, the
partition's flow through global placement and scan stitching with its checks, the floorplan checks of both
levels, the equivalence proof of the partition's stitched netlist, and the early sign-off of both levels, and
ends with a line `ci: N passed, M failed`.

Other targets:

| target | builds |
|---|---|
| `make model` | the test vectors in tests/cases/ from the reference model |
| `make model-test` | the model's self-tests |
| `make bench` | the testbench runs, through the sign-off command |
| `make LEVEL=idm_channel final` | the partition from synthesis to GDS and its timing views |
| `make LEVEL=markhor_idm detail_place` | the top through detailed placement on the partition's views |
| `make LEVEL=markhor_idm final` | the top from synthesis to its merged GDS |
| `make LEVEL=<level> scan-shift` | a scan shift simulation through every chain of the routed netlist |
| `make LEVEL=<level> xprop` | the four-state simulation: no control output unknown after reset |
| `make own-checks` | the SDC, clock, electromigration, IR-share and flat-timing checks, and the squarer's equivalence proof |
| `make squarer-equiv` | the equivalence proof of the squarer, synthesized alone, against its RTL |
| `make LEVEL=<level> floorplan-check` | the floorplan and scan check of a placed level |
| `make LEVEL=<level> trunk-report` | the clock-trunk report of a routed level |
| `make LEVEL=<level> timing-reports` | the derated setup and hold reports of a routed level, both modes at the slow and fast corners |
| `make eco-source` | release 1.1's patched RTL, bench, model and cases under build/release-1.1/markhor_idm/src/ |
| `make eco-final` | release 1.1's top: the ECO on 1.0's routed top, to GDS |
| `make eco-checks` | every own check on release 1.1's top |
| `make eco-region-picture` | the picture of the ECO's region into runs/ |
| `make handoff` | release 1.1's hand-off views in build/views/ |
| `make handoff-1.0` | release 1.0's hand-off views in build/views-1.0/ |
| `make signoff` | both levels of 1.0 and the ECO rebuilt, a whole sign-off run of the partition and of both tops, and every own check of both releases |
| `make run-pictures` | the layout pictures of both levels into runs/ |
| `make equiv-ci` | the equivalence proof of the partition's stitched netlist |
| `make early` | early sign-off of both levels |

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind idm_* wrappers |
| tb/ | the self-checking top-level testbench |
| model/ | the reference model, its self-tests and the vector generator |
| tests/cases/ | test vectors generated by the model |
| constraints/ | SDC of each level and mode |
| flow/ | the layout scripts, one per stage, and the settings of each level |
| scripts/ | the project's own checks and build scripts |
| signoff/ | sign-off configurations and the locked limits |
| eco/ | how changes after release 1.0 are made, and the ECO of release 1.1 (patches, stages, make rules) |
| designs/ | design files of the partition and of release 1.1's top, which point at the patched sources |
| tools/ | everything that names the tools, with their versions |
| runs/ | the table of runs, run records, pictures and report excerpts |
| doc/ | specification, interface, integration notes, review table |
