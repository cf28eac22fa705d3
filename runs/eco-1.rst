eco-1: ECO lost_blocks on release 1.0's routed top (release 1.1)
================================================================

Release 1.1 adds STATUS.block_lost, IRQ_MASK bit 5, LOST_BLOCKS and ID version 2 to the top's decision unit and
register file, as the specification's release 1.1 ECO describes. The partition is untouched. This record is of
the ECO's stages as ``make eco-final`` runs them from 1.0's routed checkpoint (build of commit 9c843fc, and the
same stages in the clean rebuild signoff-06). Run on 8 threads, the ECO took about a minute from the patched
synthesis to GDS.

Patch
-----

``cones.py`` compared the patched synthesis with 1.0's routed netlist function by function::

    changed sinks 87, new registers 23, removed registers 0, gates 508, patch cells 531, released nets reused 112

The 87 changed sinks are the pins of the 23 new registers, irq_status's input and the inputs of the ring core's
answer register, resp_rdata[15:0] and resp_error. The patch stage then reported::

    patch: 23 registers and 508 gates added, 18 released register inputs moved, 339 gates removed
    placement: 821 decap cells taken out, new cells up to 92.6 um from their starting places
    routes: 1072 nets routed again, trunks with a new flop: clknet_8_17__f_clk clknet_8_18__f_clk clknet_8_24__f_clk

No leaf net of clk with a free place lies within 60 um of the new flops' logic, so the 23 flops went on three new
leaf buffers (8, 8 and 7 flops), each a copy of its nearest leaf buffer's cell on the same feeding net. All 23
went into scan chain 16, which grew from 1,421 to 1,444 flops. The route stage drew the three changed trunks
from 1.0's via stacks and routed the touched nets; after one routing run no piece of a changed trunk broke the
trunk rule. The repair stage inserted 21 buffers on 13 nets for 6 slew and 8 fanout violations (the reset and
scan-enable nets that the new flops joined), and found no setup or hold path to repair at its margins.

.. image:: markhor_idm_1.1_eco_region.png

The new cells, boxed in red, lie between the register file and the decision unit; the large block at the right
is the scheduler SRAM.

What did not work first
-----------------------

* Reuse of 1.0's nets by random signatures alone took two nets whose functions differed from the patch's in a
  few patterns, and the sign-off's equivalence check failed on u_detector.lost_block[1:0] and
  u_ring_core.resp_rdata[4]. Taking the nets from 1.0's synthesis by name did not help either: 1.0's repairs had
  rewired gates under the same net names (net _01136_ was the inverse of its synthesized function after an
  inverter pair was undone). Reuse is now exact, against 1.0's routed netlist, and equivalence passes.
* The first clock hook-up took leaf nets with a free place anywhere on the top, up to 1.7 mm from the flops'
  logic, and ran out after 16 flops; the nets at the leaf level that also feed clock gates drive no flops and
  arrive 0.46 to 0.58 ns early. New leaf buffers replaced both.
* Decap cells taken out one by one nearest to each cell's starting place left gaps too narrow for a flop, and
  detailed placement moved 55 cells up to 424 um. Taking whole stretches of decap wide enough for each cell
  brought the farthest to 93 um.
* The incremental global route took the wire off every trunk whose pins changed, so the route stage draws those
  trunks again from 1.0's via stacks instead of adding one stack to the old wire.

Before and after
----------------

The flow's own final timing (build/.../reports/final_summary.txt, derated, flow extraction):

=====================================  ===============  ===============
figure                                 1.0              1.1
=====================================  ===============  ===============
setup, clk, slow                       +0.550 ns        +0.527 ns
recovery, slow                         +2.231 ns        +2.176 ns
hold, clk, fast                        +0.095 ns        +0.079 ns
flop arrival spread, clk, slow / fast  0.150 / 0.061    0.150 / 0.060
router markers, antennas               0, 0             0, 0
scan chain 16                          1,421 flops      1,444 flops
=====================================  ===============  ===============

The sign-off's figures of both tops (signoff-06, which reproduced signoff-05's figures for 1.0):

=====================================  ===============  ===============
figure                                 1.0              1.1
=====================================  ===============  ===============
setup, derated (worst, slow)           +0.297 ns        +0.294 ns
hold, derated (worst, fast)            +0.081 ns        +0.056 ns
flat hold between registers            +0.033 ns        +0.031 ns
power, workload at typ                 101.7 mW         101.9 mW
static IR drop                         0.421%           0.421%
clk flop skew, slow (own report)       0.171 ns         0.173 ns
placed cells at the top                19,281           19,497
synthesized cells of the top           12,902           13,055
=====================================  ===============  ===============

The new worst hold is a scan hop of 1.0's logic (u_detector.u_floor.mean[21] into tag_diff_a[0]'s scan input),
not an ECO path; why it lost about 25 ps was not traced.

Frozen check
------------

The 1.1 configuration's frozen table starts from 1.0's final DEF and keeps ports, pins, pin order, outline,
placement and clock tree. Its exceptions, written by the patch stage and compared with the committed copy by
the rebuilt check, are the 23 new flops and 3 new leaf buffers (clock tree) and the 339 removed gates
(placement)::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 339 changes
            note: clock_tree: frozen.except allows 26 changes
    figures: cells_added=555 cells_removed=339 cells_resized=0 cells_moved=0 nets_rerouted=1661

==================  ===========  ==========
goal                bound        measured
==================  ===========  ==========
cells_added         2P = 1,062   555
cells_moved         0            0
cells_removed       P = 531      339
nets_rerouted       4P = 2,124   1,661
==================  ===========  ==========

Decap and fill cells are not counted by the frozen check: 821 decap cells were taken out and new decap and fill
placed in the gaps, so the ECO is not metal-only, and 1.0 has no spare cells that would have made it so.

What moved the hold of the scan hop
-----------------------------------

The review of 1.1 asked what took the margin of the hop from u_detector.u_floor.mean[21] into the scan input
of tag_diff_a[0]. We timed that hop on the final layouts of 1.0 and 1.1 (the build of commit 7fec953, which
rebuilds both exactly), one session a corner, with the flow's extracted wires scaled to the corner as the views
are, the derates and uncertainties of the SDC and propagated clocks. Note first that 1.0's worst hold in
signoff-05, +0.081 ns, is another hop (into square_work_a[16]'s scan input): the sign-off has no figure for
this hop in 1.0, so the fall from +0.081 to +0.056 ns is not this hop's own change. On the flow's wires the hop
itself went from +0.132 to +0.0905 ns at the fast corner, the same in both modes:

=========================================  ===========  ===========  ===========
figure at the fast corner (ns)             1.0          1.1          change
=========================================  ===========  ===========  ===========
launch clock at mean[21]/CLK               0.8986       0.9002       +0.0016
capture clock at tag_diff_a[0]/CLK         1.1105       1.1206       +0.0101
data path, CLK to Q to SCD                 0.1853       0.1588       -0.0265
library hold time                          -0.0998      -0.0933      +0.0065
data required time                         0.9520       0.9685       +0.0165
slack                                      +0.1320      +0.0905      -0.0415
=========================================  ===========  ===========  ===========

Four fifths of the loss is in the data path. The patch stage removed the 1.0 gate _13635_, which stood about
157 um east of the flop, from the net mean[21] and put the patch's eco_cell13444 input in its place 36 um away.
The net was routed again at half its length (225 to 112 um, 0.0395 to 0.0213 pF), so the flop's clock-to-output
fell by 26.5 ps, and the sharper edge at the scan input raised the library hold time by 6.5 ps. The rest is the
capture clock: the new leaf buffer eco_clkbuf_leaf_1 hangs on clknet_8_18__f_clk, which also feeds the capture
flop's leaf buffer clkbuf_leaf_138_clk, and took that net from 7 to 8 loads (0.0765 to 0.0936 pF), which
slowed its driver by 5 ps and the leaf buffer by 3 ps. About 2.5 ps more came from trunk nets above it whose
capacitance rose by 2 to 5 fF with the same loads and length, which we read as coupling to wires that the ECO
routed nearby; that was not traced net by net. OpenROAD with its own extraction of both DEFs gave the same
picture (+0.071 to +0.031 ns, which is the flat hold of signoff-06).

The ECO did move 1.0's clock arrivals. Over the 2,842 flops of clk at the top, taking the mean of early and late
arrival as the port budgets do, every flop arrives as late or later in 1.1:

======  ==========  ===============  ================  ============================
corner  max change  mean abs change  flops over 5 ps   mean arrival 1.0 to 1.1
======  ==========  ===============  ================  ============================
fast    +21.2 ps    1.9 ps           168               1.0261 to 1.0279 ns
slow    +64.0 ps    5.5 ps           1,077             2.6086 to 2.6141 ns
======  ==========  ===============  ================  ============================

The flops under the three feeding nets that gained a leaf buffer moved most: clknet_8_24__f_clk (40 flops,
+20.0 ps fast and +61.7 ps slow on average), clknet_8_18__f_clk (56, +9.5 and +30.4 ps) and clknet_8_17__f_clk
(56, +8.4 and +22.7 ps); all others moved +1.3 ps fast and +3.8 ps slow on average. The largest change is on
clknet_leaf_177_clk (warmup_count, warmup_reload and rp_length of the decision unit and register file), +21.1 ps
fast and +64.0 ps slow. The flop skew stayed within the bound (0.173 ns slow, own clock report of signoff-06).
