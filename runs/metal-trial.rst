metal-trial-04: a metal-only change with the spares of the 1.2 partition
=========================================================================

Release 1.2 gives the partition 28 clusters of spare cells, so that a later fix can be made in metal alone.
This run tries such a fix on the 1.2 partition's final layout, following the specification's section on
metal-only changes, and routes, extracts and times it. It ran as ``make spares-metal-trial`` on commit aaaf812
from the clean build of ``make spares-partition`` that metal-trial-03 (commit 18088a1) used. Runs
metal-trial-01 (commit 6ed4d0a), metal-trial-02 (bce3a77) and metal-trial-03 gave the same figures where they
overlap, and metal-trial-04 wrote the same ``trial.def`` as metal-trial-03, byte for byte. The same target on
the working build at 7deec4b, after the stage took its wire and trunk-rule procs from the feed stage, wrote that
DEF again (sha256 0eea86c3) and passed the same checks. The 1.2 layouts themselves are not changed, because the
trial writes its own in ``build/release-1.2/idm_channel/trial``.

The change
----------

We took cluster c09, the nearest cluster to 164 registers of the store, and wired three of its spares:

=================  ==================================================================================
spare              connections
=================  ==================================================================================
spare_c09_nand0    A from ``u_store.u_table.seen[3]``, B from ``u_store.u_slice.fill[1]``, Y to flop0's D
spare_c09_buf0     A on clknet_5_16__f_clk (the feed that the spare-cell list names for c09), X to
                   flop0's CLK, as a new leaf buffer beside clkbuf_leaf_100_clk
spare_c09_flop0    RESET_B from net7014 (load_slew7018, the nearest rst_n buffer with a free place,
                   50.9 um away), SCE from net7518 (rebuffer7522, 9.1 um), SCD from net3598
                   (rp_ready's output), Q to the SCD pin of ``u_store.u_slice.fill[0]``
=================  ==================================================================================

This exercises every connection that the specification asks of a spare flop: clock, reset, scan enable,
scan chain and data. The flop is stitched into chain 3 between rp_ready and fill[0], which were neighbours on
the chain and share clknet_leaf_100_clk with both data sources. Its output then drives a released pin that
functional mode never reads, so no released register changes its function, and the state of the flop can
still be shifted out. A spare inverter as the only load would have failed the floorplan check, which counts a
spare as used only when its output drives a net, and would have asked for ties on that inverter's input.

The scan-enable tree holds inverter pairs (rebuffer7522 is an inverter), so only nets of scan_en's own
polarity were taken, and the same for the reset.

Eight pins left their tie nets (spare_c09_lo1 keeps 3 loads, spare_c09_lo3 3 and spare_c09_hi0 1). The three
spares and the three tie nets lost their do-not-touch mark. Every cell, fill and decap included, stayed where
it was and kept its size.

Routing
-------

The edits sit inside one incremental global route. Every touched net but the feed had its wire destroyed
before ``-end_incremental``, and the detailed router then went on from the released wires. The stage report
of metal-trial-04::

    route: 0 router markers, 0 markers of the checker, 0 wiring faults, 0 antenna violations
    route: 13 nets with changed wires, 0 pieces of clknet_5_16__f_clk off the trunk rule
    route: 0 wire shapes on Metal1, contacts or the top metals
    route: 64 Via1 cuts on the changed nets, 0 with the Metal1 landing outside a pin
    cells: 0 added, 0 removed, 0 moved, 0 resized

The stage takes every Via1 on the wires of the changed nets, places the via's Metal1 box where the cut stands,
and requires that box to lie inside the Metal1 of one of the net's cell pins. A Metal1 wire shape or a landing
outside a pin stops the stage, so the Metal1 mask is known to be as released before the sign-off runs. To see it
fail, a scratch copy of the stage added a Via1_YY 400 nm east of the new cut on the flop's Q pin after the
route, and stopped with::

    trial: 1 of 65 Via1 cuts land outside a pin, first spare_c09_q (Via1_YY at 170.435 757.26)

The changed nets are the 12 that were edited and net5016, a scan-enable net that the router moved aside. The
feed keeps its wire, because the router joins the spare buffer to it with a via stack and a 30 um branch on
Metal5 at trunk width. With the feed's wire destroyed, as a first attempt did, the router laid the whole feed
again with its own entries into its seven pins and left a piece at the default width on Metal3.

Timing
------

Each figure comes from a session of metal-trial-04 with one mode and one corner, on wires extracted and read
back from SPEF, as the repair stage of 1.2 reads them (no derate and no scaling of capacitance). Because the
stamped layout had not changed, make kept the earlier timing reports, so they were deleted and made again on
the same commit. They came out the same as before:

============================================  ==================  ==================
figure                                        1.2 partition       trial
============================================  ==================  ==================
setup, func, slow                             +0.316 ns           +0.315 ns
setup, func, fast                             +2.200 ns           +2.199 ns
hold, func, slow                              +0.274 ns           +0.274 ns
hold, func, fast                              +0.069 ns           +0.069 ns
setup, shift, slow                            +16.683 ns          +16.683 ns
hold, shift, fast                             +0.069 ns           +0.069 ns
slew, capacitance, fanout violations          0, 0, 0             0, 0, 0
clk flops' arrival, slow                      1.148 to 1.377 ns   1.148 to 1.377 ns
the feed's 48 other flops, mean, slow         1.203 ns            1.227 ns
the feed's 48 other flops, mean, fast         0.512 ns            0.522 ns
fill[0]/SCD hold, fast                        +0.241 ns           +0.108 ns
fill[0]/SCD hold, slow                        +0.680 ns           +0.338 ns
length of scan chain 3                        773                 774
============================================  ==================  ==================

The new flop itself::

    func slow: spare_c09_flop0 clock 1.158 ns, -0.069 ns from the feed's other flops' mean, -0.075 ns from every flop's mean
    func slow: spare_c09_flop0/D setup 5.892 ns, hold 0.699 ns
    func fast: spare_c09_flop0 clock 0.490 ns, -0.032 ns from the feed's other flops' mean, -0.036 ns from every flop's mean
    func fast: spare_c09_flop0/D setup 6.583 ns, hold 0.257 ns
    func fast: spare_c09_flop0/SCD setup 6.599 ns, hold 0.264 ns

The spare buffer drives one flop where each leaf buffer beside it drives eight, so the new flop's clock
arrives early. It stays inside the arrival range of the other flops, and the spread of all clk flops is still
0.229 ns against the 0.3 ns bound. The buffer also loads the feed, whose other 48 flops now arrive 24 ps later
at the slow corner and 10 ps later at the fast one. Because the new flop launches earlier, the hold of the
scan path into fill[0] falls from +0.241 to +0.108 ns at the fast corner, which is still above the ECO hold
margin of 0.04 ns.

Checks
------

The floorplan check of metal-trial-04, with the spare rule, passed on the trial layout::

    PASS scan-chains     4 chains, flops 0: 772, 1: 773, 2: 773, 3: 774
    PASS spare-placement 28 clusters (28 expected from 16705 logic instances), 336 spares, farthest register 180.9 um from a cluster (at most 184.2)
    PASS spare-ties      860 inputs of unused spares on 140 tie cells of their clusters, 3 spares used
    floorplan check of idm_channel in trial.odb: all passed

The sign-off run of metal-trial-04 took the frozen, routing and antenna groups, with the 1.2 partition's final
DEF as the start and ports, pins, pin order, outline, placement and base layers kept, and TopVia1, TopMetal1,
TopVia2 and TopMetal2 held::

    PASS  antenna      1 of 1 items passed, 15 s
    PASS  frozen       10 of 10 items passed, 28 s
    PASS  routing      6 of 6 items passed, 292 s
    figures: wire_length_um=8.7934e+05
    SIGNOFF PARTIAL idm_channel_metal_trial (not signed off): 3 passed; not run: lock, design, ...

Its frozen figures are cells_added=0, cells_removed=0, cells_resized=0, cells_moved=0 and nets_rerouted=13. The
routing check found no open among 18,747 signal nets, no short and no rule violation, with 879,339 um of wire.

The first configuration, used up to metal-trial-03, also held Metal1. The check counts a via under both of its
layers, so every new Via1 counted as a Metal1 change, and metal-trial-03's frozen check failed on four of them::

    FAIL  frozen       10 of 11 items passed, 30 s
            fail layer/Metal1: 4 changes: spare_c09_clk (Via1_YY new at 159.53 768.18), spare_c09_d (Via1_YY new at 164.64 768.6), spare_c09_q (Via1_YY new at 170.035 757.26), u_store.u_table.seen[3] (Via1_YY new at 172.32 799.26)

These are the cuts at the output pins of the buffer, the nand and the flop and at the scan input of
``u_store.u_table.current[2]``, whose net was routed again. Each lands inside the Metal1 of its pin, so the
Metal1 mask was as released and the base layers had not changed. Holding Metal1 rules out every new Via1, which
a metal-only change needs, so Metal1 was taken out of the held layers. The cells stay under base_layers, and the
stage's own counts above cover Metal1 wires and Via1 landings.

=================  ======================  ==================
frozen item        metal-trial-03          metal-trial-04
=================  ======================  ==================
layer/Metal1       fail, 4 new Via1 cuts   not held
layer/TopVia1      pass                    pass
layer/TopMetal1    pass                    pass
layer/TopVia2      pass                    pass
layer/TopMetal2    pass                    pass
six keep items     pass                    pass
=================  ======================  ==================

What failed
-----------

Nothing failed in metal-trial-04. Earlier in the trial:

* The first ``make spares-partition`` of the clean build that metal-trial-03 started from stopped after 1.0's
  eco.odb with "No rule to make target
  'build/release-1.2/stamps/build/idm_channel/reports/scan_chains.txt.md5'". The scan record is a by-product
  of the scan stitching stage with no rule of its own, and make, which had read the folder before that stage
  ran, took it as missing. A second call went through. Commit ee5f256 gives the record a rule of its own, and
  a clean clone's first ``make spares-partition`` then went through.
* The first routing attempt, with the feed's wire destroyed, left the feed off the trunk rule, as said above.

Not checked
-----------

* Equivalence with the RTL. The trial adds a register that the RTL lacks, and no functional change was
  proved.
* Scan shift in simulation, and the stitch record, which still gives chain 3 as 773 flops. The top's chains
  through the partition grow by one flop too.
* The sign-off timing groups, with derate and scaled capacitance, and the top's timing with this partition's
  clock arrivals. The partition's timing views and LEF were not written again.
* The spacing of the new trunk branch. The routing check holds trunk nets to the LEF's spacing, not to the
  rule's double spacing.
* DRC and LVS with the kit's decks, GDS, power and static drop.
