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

The design is **not signed off**: no whole `signoff` run has been made yet, and the clock-trunk rule is missed
at the partition's clock-gate pins. Figures come from the runs named (see [runs/](runs/README.rst)), at LAGS = 8.

| target | specification | measured | run |
|---|---|---|---|
| block throughput | at most 2,048 cycles per 1,024 words | 2,048 | bench workload |
| erasure latency | at most 48 cycles | 26 | bench workload |
| placed cells, whole design | about 76,500 | 81,823 (4 x 16,201 + 17,019) | place-02 |
| partition setup slack, slow corner, derated | at least 0 | +0.849 ns placed, +0.401 ns routed | place-02, route-02 |
| partition hold slack, derated | at least 0 | +0.054 ns routed (fast corner) | route-02 |
| top setup slack, slow corner, derated | at least 0 | +0.508 ns placed, ideal clocks | place-02 |
| partition utilization | 52% | 53.6% | place-02 |
| top utilization (plan's definition) | 54% | 54.2% | place-02 |
| channels between partitions | at most 30 um | 16.32 um | place-02 |
| strip above partition 3 | at most 70% of its tracks | 36.0% | place-02 |
| router markers, partition | 0 | 0 | route-02 |
| clock trunks on Metal4/Metal5 at 0.4 um | no exception | 73 segments fail (partition) | route-02 |
| static IR drop | 2.0% partition, 1.0% top | not run | |
| SIGNOFF PASS at both levels | required | not run | |

## What is closed and what is open

Closed: the specification and review table, the bit-exact reference model, the full-size RTL of both levels,
the ten-run self-checking testbench (all runs pass in the sign-off command's bench check), both levels
synthesized and placed on their designed floorplans within the timing target, the partition routed to GDS,
equivalence of the partition's stitched netlist with its RTL, and early sign-off of both levels.

Open items stand in [signoff/pending](signoff/pending) with their figures. The main ones are the clock-trunk
rule at the clock-gate pins, the top's clock tree and routing, the power and IR-drop checks, and the whole
sign-off runs.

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
| scripts/ | the project's own checks and helpers |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| tools/ | everything that names the tools, with their versions |
| runs/ | the table of runs, run records, pictures and report excerpts |
| doc/ | specification, interface, integration notes, review table |
