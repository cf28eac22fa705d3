eco-2: spare cells on release 1.0's partition and release 1.1's top (release 1.2)
=================================================================================

Release 1.2 adds clusters of spare cells to both levels, as the specification's section on spare cells
describes, with every released cell in place and the function of 1.1, and routes the top's two clock feeds of
the partitions again under the trunk rule. This record is of the stages as ``make spares-final`` runs them from
the released routed checkpoints (the build of commit fc22732 in signoff-08, which gave the same DEFs, byte for
byte, as the working build of 0e054e8). The first 1.2 build (c833282, signoff-07) differed only in the feeds.
Each level's stages took under a minute on 8 threads.

Placement
---------

The placement stage counts the start layout's logic instances, finds the cluster centres by k-medians over the
registers and places each cluster in the free rows nearest its centre::

    idm_channel  count: 16705 logic instances, 28 clusters of 12 spares, 336 spares, 3091 registers
                 rows: 949857 um2 outside 5 keep-outs, 33923 um2 a cluster, register distance at most 184.2 um
                 placement: 336 spares and 140 ties in 28 clusters, 787 decap and fill cells taken out,
                 0 cells shifted by legalization, farthest register 180.9 um from a cluster (at most 184.2)
    markhor_idm  count: 18311 logic instances, 31 clusters of 12 spares, 372 spares, 2937 registers
                 rows: 5161806 um2 outside 15 keep-outs, 166510 um2 a cluster, register distance at most 408.1 um
                 placement: 372 spares and 155 ties in 31 clusters, 842 decap and fill cells taken out,
                 0 cells shifted by legalization, farthest register 300.2 um from a cluster (at most 408.1)

No released cell moved, and detailed placement, run with every released cell locked, moved no new cell. The
largest move of a cluster from its k-medians centre was 47 um in the partition, where nine clusters stand in the
two SRAM channels among the read capture flops; each cluster is the nearest to 27 to 172 registers in the
partition and 8 to 165 at the top.

.. image:: idm_channel_1.2_spares.png

.. image:: markhor_idm_1.2_spares.png

The clusters, boxed in red, over the partition (first picture, SRAM strips in green) and the top (second, the
four partitions in blue).

Routing and repair
------------------

=============================  ===============  ===============
route and repair               partition        top
=============================  ===============  ===============
tie nets                       140              155
nets with changed wires        255              284
clock leaf nets among them     10               9 (and 2 feeds)
trunks changed                 0                2 (the feeds)
router markers                 0                0
repair, func and shift         nothing to do    nothing to do
=============================  ===============  ===============

The repair stages read on the extracted wires, before any repair::

    idm_channel  func mode, 0 slew, 0 capacitance and 0 fanout violations, setup 0.315 ns, hold 0.069 ns
                 shift mode, 0 slew, 0 capacitance and 0 fanout violations, setup 16.683 ns, hold 0.069 ns
    markhor_idm  func mode, 0 slew, 0 capacitance and 0 fanout violations, setup 0.526 ns, hold 0.079 ns
                 shift mode, 0 slew, 0 capacitance and 0 fanout violations, setup 12.456 ns, hold 0.079 ns

Clock feeds of the partitions
-----------------------------

The top's route stage also routes the two clock feeds of the partitions again under the trunk rule (review of
release 1.2, S7). Its report::

    route: 0 router violations
    route: 284 nets with changed wires, 2 of them trunks
    route: 2 clock feeds of blocks under the trunk rule, 6 wires widened {clknet_leaf_0_clk Metal5 wire}
           {clknet_leaf_0_clk Metal5 wire} {clknet_leaf_0_clk Metal4 pin} {clknet_leaf_0_clk Metal4 pin}
           {clknet_leaf_1_clk Metal4 pin} {clknet_leaf_1_clk Metal4 pin}
    route: 0 trunk nets off the trunk rule

The router entered each clk pin at 0.2 um, and left two short Metal5 jogs of clknet_leaf_0_clk at 0.2 um inside
its rule-wide wire near x = 969 um. The first run of the stage widened only the pin entries and failed on those
jogs (``route: trunks off the trunk rule: {clknet_leaf_0_clk Metal5}``), so the stage now widens both. The
double spacing costs detours where the feeds pass the top's logic above the partitions:

==================  =======  ======  =======  =======  =======
feed                release  width   Metal3   Metal4   Metal5
==================  =======  ======  =======  =======  =======
clknet_leaf_0_clk   1.1      0.2 um  0        65 um    982 um
clknet_leaf_0_clk   1.2      0.4 um  0        95 um    987 um
clknet_leaf_1_clk   1.1      0.2 um  0.7 um   117 um   985 um
clknet_leaf_1_clk   1.2      0.4 um  0        280 um   990 um
==================  =======  ======  =======  =======  =======

Lengths are the trunk report's sums of wire segments.

The own clock report gives the clock's arrival at the four partitions' clk pins (midway between early and
late, on the sign-off run's wires), before the change in signoff-07 and after it in signoff-08:

=============  ==========================  ==========================
corner         signoff-07 (0.2 um feeds)   signoff-08 (trunk rule)
=============  ==========================  ==========================
slow           1.100 / 1.122 / 1.146 ns    1.108 / 1.138 / 1.183 ns
fast           0.486 / 0.501 / 0.518 ns    0.493 / 0.516 / 0.551 ns
=============  ==========================  ==========================

Each cell gives the earliest, mean and latest pin. The flops of the top itself arrive as before (2.534 to
2.707 ns at slow, 1.096 to 1.209 ns at fast, in both runs).

The wider wire has half the resistance but more capacitance, and the detours add length, so the partitions'
clock comes 8 to 37 ps later at the slow corner and 7 to 33 ps later at the fast one. The repair stages found nothing to repair in either mode (setup +0.526 ns, hold
+0.079 ns on the layout's own timing, as before), and the sign-off's routing, DRC and LVS checks read the
widened wires clean (signoff-08).

The partition's LEF abstract, which the top reads, is the same file as 1.0's: ``cmp
build/idm_channel/views/idm_channel.lef build/release-1.2/idm_channel/views/idm_channel.lef`` reports no
difference in the clean builds of signoff-07 and signoff-08, so the pins, their order and the outline are 1.0's.

Before and after
----------------

Sign-off figures of the released layouts (signoff-05 for 1.0's partition, signoff-06 for 1.1's top) and of the
1.2 layouts (signoff-08):

=============================  ===============  ===============  ===============  ===============
figure                         partition 1.0    partition 1.2    top 1.1          top 1.2
=============================  ===============  ===============  ===============  ===============
setup, derated (worst, slow)   +0.3367 ns       +0.3367 ns       +0.2937 ns       +0.3091 ns
hold, derated (worst, fast)    +0.0610 ns       +0.0609 ns       +0.0556 ns       +0.0556 ns
power, workload at typ         19.565 mW        19.567 mW        101.888 mW       101.904 mW
static IR drop (VDD)           0.132%           0.132%           0.421%           0.421%
wire length                    874,845 um       879,144 um       2,002,490 um     2,006,738 um
placed cells                   18,244           18,720           19,497           20,024
=============================  ===============  ===============  ===============  ===============

The spares draw only leakage and load no released net, so power and static drop hardly move. The top's setup
gained 15 ps because the partitions' clock now arrives a little later on the rerouted feeds. The decap taken
out is 1.25% of the partition's decap area and 0.17% of the top's. The static drop does not see it, and no
dynamic analysis was made. In a window about 50 um across round a partition cluster 35 to 47% of the decap is
gone; grown by 50 um on every side, a cluster's window lost 3.2 to 15.1% (decap-windows-01, which also gives
the estimated rise of the local droop).

Frozen check
------------

Both configurations start the frozen table from the released routed DEF and keep ports, pins, pin order,
outline, placement, clock tree and logic, with nothing under except::

    idm_channel_spares  OPEN frozen 5 of 7 items passed
        fail clock_tree: 56 changes: spare_c00_flop0 (added), spare_c00_flop1 (added), ... and 51 more
        fail logic: 56 changes: spare_c00_flop0 (added), spare_c00_flop1 (added), ... and 51 more
    figures: cells_added=476 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=255

    markhor_idm_spares  OPEN frozen 5 of 7 items passed
        fail clock_tree: 62 changes: spare_c00_flop0 (added), spare_c00_flop1 (added), ... and 57 more
        fail logic: 62 changes: spare_c00_flop0 (added), spare_c00_flop1 (added), ... and 57 more
    figures: cells_added=527 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=284

Ports, pins, pin order, outline and placement pass at both levels. Clock tree and logic fail on the spare flops
and on nothing else: the check counts a flop with a tied clock and an open output as an added clock-tree sink
and an added register, while it takes the spare gates as no change. These items were first kept open as
'tool:' rows, which was a misreading: the check's notes on frozen ECOs say that clock_tree counts an added flop
and that such cells go under except with a reason. Both configurations now list the spare flops there by the
pattern spare_c*_flop*, which matches the 56 and 62 spare flops and no other cell, and the frozen check passes
with every item at both levels (signoff-09, record release-1.2)::

    PASS  frozen       8 of 8 items passed
        note: clock_tree: frozen.except allows 62 changes
        note: logic: frozen.except allows 62 changes

=================  ================  ==========  ================  ==========
goal               partition bound   measured    top bound         measured
=================  ================  ==========  ================  ==========
cells_added        476               476         527               527
cells_moved        0                 0           0                 0
cells_resized      0                 0           0                 0
cells_removed      0                 0           0                 0
nets_rerouted      1,008             255         1,118             284
=================  ================  ==========  ================  ==========

Checks on bad inputs
--------------------

The floorplan check's spare rule was run on a copy of the 1.2 partition with cluster c27 deleted, spare_c00_inv0
moved into the halo of SRAM 0 and spare_c01_nor0's input A taken off its tie; it failed on all three::

    FAIL keep-outs       1 intrusions into 4 halos spare_c00_inv0 in a macro halo
    FAIL spare-placement 27 clusters (28 expected from 16705 logic instances), 324 spares, farthest register
                         209.6 um from a cluster (at most 184.2) 27 clusters, spare_c00_inv0 in a keep-out, ...
    FAIL spare-ties      836 inputs of unused spares on 135 tie cells of their clusters, 0 spares used
                         spare_c01_nor0/A open
    floorplan check of idm_channel in idm_channel.odb: 3 failed

A trial metal-only fix on another copy (cluster c09: nand0 of two writer bits into flop0, whose output drives a
released register's input, flop0's clock from the spare buffer joined to clknet_5_16__f_clk as a new leaf
buffer, its reset from the writer's reset net) left the rule standing::

    PASS spare-placement 28 clusters (28 expected from 16705 logic instances), 336 spares, farthest register
                         180.9 um from a cluster (at most 184.2)
    PASS spare-ties      860 inputs of unused spares on 140 tie cells of their clusters, 3 spares used

That trial checked connections only; it was neither routed nor timed.

What did not work first
-----------------------

* The first placement sent a centre into a region without free rows, and its cells found no stretch within
  120 um. A centre now takes the place that its widest cell finds in doubling distances.
* The first repair stage read hold at -0.141 ns on an SRAM input of the partition, which the final stage times
  at +0.094 ns: the timer had not taken the extracted wires until they were read back from SPEF. Reading both
  modes' SDC in one session also mixed them (-20.8 ns of setup in shift mode at the top). Each mode now runs in
  a session of its own on the read-back wires.
* Tie nets named like their tie cells gave a netlist that the sign-off could not read (a net and a cell of the
  same name). The nets are now spare_cNN_loK and spare_cNN_hiK.
* Told that eco.odb is old, make did not look at its content stamp, and a new eco.odb did not make the final
  layout again. The rules of release 1.2 renew that stamp themselves.
* Routing the top's two clock feeds of the partitions with the trunk rule (review finding S7) was first tried
  with trunk-wide Metal4 stubs drawn from the clk pins before routing: the feed of partitions 2 and 3 came out
  at trunk width, but the router replaced the stubs at partitions 0 and 1 by its own 0.2 um entry, 1.24 um
  long, through four rounds with blockages. The route stage now widens what the router leaves narrow after
  routing, as above.
