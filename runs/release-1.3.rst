release-1.3: sign-off of the erased-period interrupt
====================================================

Release 1.3 is release 1.2 with STATUS bit 6 (period_erased), IRQ_MASK bit 6 and ID version 3, made in metal
alone on 1.2's routed top (run record eco-3). Its partition is 1.2's. The record rests on runs on one build of
the project's checkout, whose 1.0, 1.1 and 1.2 layouts were made with ``make build-releases`` and whose 1.2
DEFs and GDS equal those of signoff-08 byte for byte (sha256 5ebe5113 and 5a6bd535 for the DEFs, 7f5c3015 and
e9244474 for the GDS). The 1.3 top was made there by ``make erased-final`` from the committed stages.

top-1.3-09
----------

A whole run of signoff/markhor_idm_erased_irq.toml with ``--record``, at commit bb4dde6, on the 1.3 top with the
1.2 partition's views and the partition's run of signoff-09. It passed every check in about 3,900 s on 8 threads
(reports/markhor_idm_erased_irq_top-1.3-09.txt)::

    PASS  equiv        6 of 6 items passed, 581 s
    PASS  frozen       14 of 14 items passed, 687 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  drc          3 of 3 items passed, 3868 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 121 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS markhor_idm_erased_irq: 32 passed; not applicable: rebuilt, record

======================  ================  ===============
figure                  1.2 (signoff-09)  1.3
======================  ================  ===============
setup slack             +0.309 ns         +0.309 ns
hold slack              +0.056 ns         +0.056 ns
power, workload at typ  101.90 mW         101.92 mW
wire length             2,006,740 um      2,009,360 um
timed endpoints         17,325            17,337
cells added             527 (spares)      0
nets rerouted           284               39 (bound 39)
======================  ================  ===============

The frozen check held the ports, pins, pin order, outline, placement, base layers and clock tree, with the two
new flops as its only clock-tree change, and the layers Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2 unchanged. The equivalence check proved the routed netlist equal to the synthesis of the 1.3 RTL,
and the five faults of the new logic each failed the registers run of the bench.

During this run, at 16:39 by the build's clock, a ``make handoff`` on the same build rebuilt the 1.2
partition's DEF, database, wires and timing views in place from synthesis with 1.0's flow, because of two
make rules (fixed in 57ce06a). By then the run's timing, power and equivalence checks had finished. The
partition's LEF and GDS kept their content (the LEF equals 1.0's byte for byte, as the 1.2 abstract does, and
the GDS was not rewritten), and the checks that ran later (LVS, routing, mutants, IR, DRC, levels, faults,
goals) read the partition as a black box or through its own run. The partition was then built again from its
stages (both 1.2 DEFs and GDS back to signoff-08's sha256) before any later run, and the release run below
repeats every check on that build.

release-1.3-09
--------------

A whole run of the same configuration with ``--release``, at commit 46c0e9f, on the build after the partition
was made again, on 14 threads. Every check passed, and the record check found the run's 17 figures within 2%
of those that top-1.3-09 wrote (reports/markhor_idm_erased_irq_release-1.3-09.txt)::

    PASS  frozen       14 of 14 items passed, 159 s
    PASS  drc          3 of 3 items passed, 1146 s
    PASS  routing      6 of 6 items passed, 2203 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 80 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS markhor_idm_erased_irq: 33 passed; not applicable: rebuilt

A first release run, started just after the partition was made again, was stopped after 3 minutes: its gatesim
check failed the registers and scheduler runs because ``make erased-checks`` had written the 1.3 sources anew
while the runs read them (a test case of the released sources, ID version 1, was read in that moment). Nothing
else ran in the build during the second run.

Own checks
----------

``make erased-checks`` on the same build, after the partition was built again (reports/own_checks-1.3_top-1.3-09.txt),
ran every own check of 1.3 and passed:

=========================  ==========================================================================================
check                      result on 1.3
=========================  ==========================================================================================
trunk report               134 trunk nets, 1,697 segments, 0 failed
floorplan check            all items pass; spare-ties: 924 inputs of unused spares on their ties, 14 spares used
floorplan check, bad copy  fails, as it must, on a copy with spare_c11_nor0's output open (used by its inputs)
scan shift                 19 chains pass, every hop as the record has it; chain 17 is 1,423 flops
scan shift, bad record     fails, as it must, on a record with the two new flops swapped
four-state simulation      RTL and routed netlist: 15 outputs known after reset from X, 0 unknown
SDC check                  both levels and modes pass
clock report               top clk flop skew 0.173 ns (func) and 0.113 ns (shift), partition 0.253 ns, bound 0.3 ns
EM                         every layer of VDD and VSS within its DC limit
IR share                   partition 0.132% (2.0%), top 0.421% (1.0%), 0.553% in all (3%)
flat timing                func slow setup +0.240 ns, func fast hold +0.031 ns, shift passes at both corners
squarer proof              proved
spare-cell list            31 clusters, 372 spares, 14 used, each marked with the net it drives
mask-change list           Metal2, Via1, Via2, Metal3, Via3 and Metal4 change; fails, as it must, on a copy with one
                           Metal5 box more
=========================  ==========================================================================================

On a copy of this build ``make handoff`` gave 1.3's views with 1.2's partition, both spare-cell lists and the
mask-change list, and ``make handoff-1.2`` 1.2's, with both 1.2 DEFs and GDS unchanged (sha256).

signoff-10: make signoff on a clean checkout
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of main beside the lock folder (so the lock check is in
force), with build/ a link to an empty folder, pinned to 10 cores (CPUS=0-9), 8 threads for each sign-off run.
Two earlier clean clones showed two faults of the make rules, fixed before this run:

- clean-1.3-a, clone of 7435b78: every layout of 1.0 to 1.3 was built (the 1.2 DEFs and GDS with the sha256
  above, the 1.3 DEF and GDS 0473d854 and 9faba03c, as in the project's build), and the 1.2 partition gave
  SIGNOFF PASS, but build-releases made neither 1.3's patched sources nor their synthesis, which the 1.3 layout
  does not need. The 1.3 top's run failed on the missing design files, bench and files.synth and was stopped.
  Commit 2c169b1 has build-releases make them.
- clean-1.3-b, clone of 2c169b1: SIGNOFF PASS for the 1.2 partition (30 checks) and the 1.3 top (32 checks),
  with the figures of top-1.3-09; then the own checks stopped at the partition's SDC check (ORD-2008), which
  reads the 1.2 partition's synthesized netlist through a link that only the 1.2 checks made. Commit 063c339
  has the 1.3 checks make it; ``make erased-checks`` on that build then passed every check.

signoff-10, on a clone of 063c339, ended with exit 0 after 5,159 s
(reports/idm_channel_spares_signoff-10.txt, reports/markhor_idm_erased_irq_signoff-10.txt)::

    PASS  lock         1 of 1 items passed, 1 s
    PASS  frozen       14 of 14 items passed
            note: clock_tree: frozen.except allows 2 changes
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS markhor_idm_erased_irq: 32 passed; not applicable: rebuilt, record

===================================  ===================  ==========================================
configuration                        verdict              main figures
===================================  ===================  ==========================================
idm_channel_spares (1.2 partition)   SIGNOFF PASS, 30     setup +0.337 ns, hold +0.061 ns,
                                     passed, lock in      19.57 mW, frozen 8 of 8
                                     force
markhor_idm_erased_irq (1.3 top)     SIGNOFF PASS, 32     setup +0.309 ns, hold +0.056 ns, 101.92 mW,
                                     passed, lock in      frozen 14 of 14, goals 8 of 8 (39 nets
                                     force                rerouted), faults 5 of 5
===================================  ===================  ==========================================

The record check reads N/A in both, since ``--record`` writes the figures instead of comparing them; the rows
that it wrote into the clone's runs/signoff.csv equal the committed ones, so the file did not change. Every
layout equals that of the project's build byte for byte (sha256 of the 1.0, 1.1, 1.2 and 1.3 DEFs and GDS).
Every own check of 1.3 passed as in the table above, the three bad copies failing as they must
(reports/own_checks-1.3_signoff-10.txt).

Hand-off from a clean checkout
------------------------------

On the build of clean-1.3-b, at 063c339: ``make handoff`` wrote 51 files into build/views (both levels' GDS,
LEF, netlist, Liberty and SPEF at three corners, SDC of each mode, timing and trunk reports, both spare-cell
lists and the mask-change list), ``make handoff-1.2`` 50 into build/views-1.2 (no mask-change list),
``make handoff-1.1`` and ``handoff-1.0`` 48 each; every target ended with exit 0 (the trunk reports of the
1.0 and 1.1 tops fail on the two clock feeds as released, 32 segments, and go with the views, as the pending
list says). The 1.0,
1.1, 1.2 and 1.3 DEFs and GDS were unchanged after them (sha256). The worst clk setup path of 1.3's hand-off
reports is +0.222 ns at the slow corner, as in eco-3.

The partition's timing views that the 1.3 top reads are written one corner to a session (the views target of the
Makefile), so the fast view carries the fast corner's delays: in the 1.2 partition's views (equal byte for byte
in the project's build and in signoff-10's), the clock-to-output arcs of the outputs run from 0.750 to 1.603 ns
in the fast view, 1.176 to 2.532 ns in the typical one and 1.922 to 4.114 ns in the slow one (cell_rise tables
of the rising_edge arcs, read from the Liberty files).

erased-slack-11
---------------

``signoff run signoff/markhor_idm_erased_irq.toml --only slack`` on a build of 8dd38b0's 1.x layouts (byte for
byte those of signoff-10) gave setup +0.309 ns and hold +0.056 ns as before. Its setup report names the read of
STATUS bit 8 into u_ring_core.resp_rdata[8] at +0.412 ns, where the hand-off timing gives +0.222 ns and the own
flat timing +0.240 ns. Timed by the project's timer on the sign-off run's extracted wires the path keeps
+0.240 ns: the launch clock is 0.017 ns later and the data path 0.19 ns longer than at the sign-off, with every
stage 2 to 8% slower on the same wires. The difference is the timer's delay calculation, not the extraction
(integration notes, Hand-off timing against the sign-off's).


Summary from the README of release 1.3
--------------------------------------

The summary that the README gave for this release until release 2.0, as it stood:

::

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

