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

## Targets and results

Both levels are signed off: the partition's whole sign-off run (signoff-04) and the top's (signoff-top-04)
each ended SIGNOFF PASS, with the aging derate, the transition limits and the clock-trunk rule in force, and
the release runs of both levels on the same layouts (release-01) passed too.
Figures come from the runs named in [runs/](runs/README.rst), at LAGS = 8, built from this repository's main
branch. The RTL is frozen ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)).

| target | specification | measured | run |
|---|---|---|---|
| block throughput | at most 2,048 cycles per 1,024 words | 2,048 | bench workload |
| erasure latency | at most 48 cycles | 26 | bench workload |
| placed cells, whole design | about 76,500 | 88,797 routed (4 x 17,405 + 19,177); 81,513 at detailed placement in place-03 | signoff-04, signoff-top-04 |
| partition setup / hold, derated | at least 0 | +0.631 / +0.046 ns | signoff-04 |
| top setup / hold, derated | at least 0 | +0.093 / +0.055 ns | signoff-top-04 |
| flat setup / hold between registers | at least 0 | +0.038 / +0.031 ns | checks-02 |
| maximum transition | 0.9 ns data, 0.45 ns clock | met at both levels | signoff-04, signoff-top-04 |
| static IR drop | 2.0% partition, 1.0% top | 0.098%, 0.415% | signoff-04, signoff-top-04 |
| electromigration of the grid | within the DC limits | worst 0.42 of the limit | checks-02 |
| partition utilization | 52% | 51.9% | signoff-04 |
| top utilization (plan's definition) | 54% | 54.4% | route-05 |
| channels between partitions | at most 30 um | 16.32 um | route-05 |
| strip above partition 3 | at most 70% of its tracks | 36.6% (118 nets on 322 tracks) | route-05 |
| clock trunks on Metal4/Metal5 at 0.4 um | no exception | 0 failing segments at both levels | route-05 |
| mutants caught | 85% of all, 70% of control | 29 of 30 and 18 of 20 (partition), 26 of 30 and 20 of 20 (top) | signoff-04, signoff-top-04 |
| line and branch coverage | 90% | top 100% and 100%, partition 99.5% and 99.4% | signoff-04, signoff-top-04 |
| SIGNOFF PASS at both levels | required | SIGNOFF PASS at both levels | signoff-04, signoff-top-04 |

![routed partition](runs/idm_channel_routed.png)

## What is closed and what is open

Closed: the specification and review table, the bit-exact reference model, the full-size RTL of both levels
(frozen), the twelve-run self-checking testbench, both levels placed, routed and merged to GDS on their
designed floorplans with the clock-trunk rule met, the hand-off views (`make handoff`), equivalence of the
partition's stitched netlist with its RTL, early sign-off of both levels, the scan-shift simulation through all
19 chains and the four-state simulation at both levels, and the project's SDC, IR-share, electromigration and
flat-timing checks.

Open items stand in [signoff/pending](signoff/pending): the project's own clock report, which finds 0.318 ns
of flop skew in the routed partition at the slow corner against the 0.3 ns that the project set itself, and
the locked limits' cell counts, which are twice the requirements' figures (the locked files are kept as they
are). The mutant survivors that no test at the ports can catch are listed with their reasons in
[runs/bench-04.rst](runs/bench-04.rst). The whole design has 88,797 placed cells after routing, 16% above the
plan's estimate of about 76,500, at the smallest LAGS that the plan allows. The thinnest margins are the top's
setup (+0.093 ns, a configuration register to partition 0) and flat setup between registers (+0.038 ns).
Flat timing shows up to -0.069 ns of hold on 25 port paths at the fast corner, because flat the mean clock
arrival that the port budgets count from includes the partitions' flops; each level's own sign-off judges its
ports.

## Using the repository

The project needs these tools on the machine: the sign-off command `signoff`, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
with their versions; OpenROAD and KLayout; Verilator; ImageMagick for the pictures of the run records; and
Python 3 with numpy and pytest. The IHP SG13G2 PDK is
read from `$PDK_ROOT/ihp-sg13g2`. Make `build/` a link to a folder outside the checkout if you like; every
result is rebuilt from the committed files.

The test command, which CI runs, is:

    make ci

It runs the model's self-tests, the sign-off command's lock, design, bench, mutant and coverage checks, the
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
| `make own-checks` | the SDC, clock, electromigration, IR-share and flat-timing checks |
| `make LEVEL=<level> floorplan-check` | the floorplan and scan check of a placed level |
| `make LEVEL=<level> trunk-report` | the clock-trunk report of a routed level |
| `make LEVEL=<level> timing-reports` | the derated setup and hold reports of a routed level, both modes at the slow and fast corners |
| `make handoff` | both levels to GDS and the hand-off views in build/views/ |
| `make signoff` | both levels rebuilt, a whole sign-off run of each, and every own check |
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
| signoff/ | sign-off configurations, the locked limits and the pending list |
| tools/ | everything that names the tools, with their versions |
| runs/ | the table of runs, run records, pictures and report excerpts |
| doc/ | specification, interface, integration notes, review table |
