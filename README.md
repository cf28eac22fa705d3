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

The design is **not signed off**. The partition's second whole sign-off run ended SIGNOFF OPEN with 27 checks
passing and only its mutant draw open, which the later bench (bench-03) now catches; the top has passed the
sign-off command's layout and timing groups, and the clock-trunk rule and the routed partition's utilization
are missed, as is the top's IR-drop share by 0.005 points. Figures come from the runs named in [runs/](runs/README.rst), at
LAGS = 8, on commit-level sources of this repository's main branch.

| target | specification | measured | run |
|---|---|---|---|
| block throughput | at most 2,048 cycles per 1,024 words | 2,048 | bench workload |
| erasure latency | at most 48 cycles | 26 | bench workload |
| placed cells, whole design | about 76,500 | 81,513 (4 x 16,201 + 16,709) at detailed placement | place-03 |
| partition setup / hold, derated | at least 0 | +0.607 / +0.055 ns | signoff-01 |
| top setup / hold, derated | at least 0 | +0.322 / +0.069 ns | topsignoff-01 |
| flat setup / hold between registers | at least 0 | +0.372 / +0.043 ns | flat-01 |
| maximum transition | 0.9 ns data, 0.45 ns clock | met at both levels | signoff-01, topsignoff-01 |
| static IR drop | 2.0% partition, 1.0% top | 0.125%, 1.005% (open) | signoff-02, signoff-top-01 |
| electromigration of the grid | within the DC limits | worst 0.61 of the limit | ir-01 |
| partition utilization | 52% | 53.6% | place-03 |
| top utilization (plan's definition) | 54% | 54.3% | route-03 |
| channels between partitions | at most 30 um | 16.32 um | route-03 |
| strip above partition 3 | at most 70% of its tracks | 36% | route-03 |
| router markers | 0 | 0 at both levels | route-03 |
| clock trunks on Metal4/Metal5 at 0.4 um | no exception | 71 (partition) and 59 (top) segments fail | route-03 |
| mutants caught | 26 of 30 and 14 of 20 | top 26 and 19; partition 28 and 17 | bench-02, bench-03 |
| line and branch coverage | 90% | 100% (top) | bench-02 |
| SIGNOFF PASS at both levels | required | partition OPEN (mutants, since caught by bench-03); top FAIL: 28 checks pass, IR fails, levels open | signoff-02, signoff-top-01 |

![routed partition](runs/idm_channel_routed.png)

## What is closed and what is open

Closed: the specification and review table, the bit-exact reference model, the full-size RTL of both levels,
the twelve-run self-checking testbench, both levels placed, routed and merged to GDS on their designed
floorplans, equivalence of the partition's stitched netlist with its RTL, early sign-off of both levels, the
scan-shift simulation through all 19 chains and the four-state simulation at both levels, and the project's
SDC, clock, IR-share, electromigration and flat-timing checks.

Open items stand in [signoff/pending](signoff/pending) with their figures: the clock-trunk rule at the clock
gates and tapered pin wires, the routed partition's utilization (54.7% against 52% within 2 points) and the
top's static IR drop (1.005% against 1.0%). A repeat of the partition's sign-off with the current bench is
still to be run. RTL
freeze is not declared yet.

## Using the repository

The project needs these tools on the machine: the sign-off command `signoff`, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
with their versions; OpenROAD and KLayout; Verilator; and Python 3 with numpy and pytest. The IHP SG13G2 PDK is
read from `$PDK_ROOT/ihp-sg13g2`. Make `build/` a link to a folder outside the checkout if you like; every
result is rebuilt from the committed files.

The test command, which CI runs, is:

    make ci

It runs the model's self-tests, the sign-off command's lock, design, bench and mutant checks, the partition's
flow through global placement and scan stitching with its checks, the floorplan checks of both levels, the
equivalence proof of the partition's stitched netlist, and the early sign-off of both levels, and ends with a
line `ci: N passed, M failed`.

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
| `make LEVEL=idm_channel trunk-report` | the clock-trunk report of the routed partition |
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
