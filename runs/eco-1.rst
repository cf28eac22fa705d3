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
