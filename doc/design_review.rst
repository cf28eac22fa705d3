markhor-idm design review
=========================

The plan was reviewed before design work by readers who had only the requirements and the plan, and who worked
concrete cases through it. A second reading of the plan and the requirements followed. Each finding below holds
for the plan as it was. The fix is now part of the specification (markhor-idm specification), and the last
column names the test or run that covers it, or says that none has been run yet. Every bench run named here
passes on the RTL at LAGS = 8 in the sign-off command's bench check, and every model self-test passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Generators reloaded from the seeds every period, so the window never moved: an interferer at lag 300 was never seen and only slots 0 to 7 were counted.
     - Generator runs at index (n - w) mod 512, shadow copy at chip 512 - LAGS, seeds at window 0, one-chip hold at the 511 to 0 wrap, window counted in the partition.
     - model self-test (lags 0, 15, 16, 17, 300, 511 at LAGS 8, 16, 24); bench run lag_sweep
   * - R2
     - high
     - rst_n alone released mid-profile stored bins 100 to 255 as bins 0 to 155 and paired every later profile with the erasure bit of the period two later.
     - period_number with the strobe, rp_period on profiles, erase_period on erasure bits, 16-entry table, age window of eight periods, bin count restarting at rp_last.
     - bench run core_reset
   * - R3
     - high
     - Strip above partition 3 (about 65 um) had to carry about 230 wires on about 215 usable tracks.
     - All partition pins but the decoded output in the west 280 um of the north edge, ring pins at the mouth of the channel between partitions 2 and 3, scheduler SRAM clear of the strip's mouth.
     - floorplan check of the routed top: 114 nets on 322 tracks (35.4%), signoff-05
   * - R4
     - high
     - A ring reset alone after an odd number of accesses made the core see a toggle and perform a phantom access; a core reset alone repeated the last ring write.
     - Both handshake ends held in reset while either reset is asserted, held address and data without reset, not-ready answer while the core is in reset.
     - bench runs ring_reset and resets_together
   * - R5
     - medium
     - After a +6 dB noise step with K = 16 the floor never committed again and every period stayed erased.
     - Forced commit after LIMIT consecutive erased periods, with status bit and counter.
     - model self-test; bench run noise_step
   * - R6
     - low
     - At LAGS 24 slots 0 to 7 were counted twice a sweep; two detections in one slot in one period added one.
     - Only lags below 512 count in the last window; read-modify-writes granted as units with forwarding.
     - model self-test; bench run scheduler
   * - R7
     - low
     - SRAM read margin taken from the best clock-to-output (5.25 ns) instead of 5.30 to 5.33 ns at real loads.
     - Budget restated (0.75 to 0.85 ns left); capture flops near the DOUT pins; SRAM clocks taken early.
     - derated read path after the partition's tree: +1.26 to +1.34 ns, run route-02; the partition's sign-off passes setup at every corner (signoff-05)
   * - R8
     - low
     - Trunk stubs below Metal4 would break the trunk rule.
     - Only via stacks below Metal4; the trunk report fails on any lower or narrower segment.
     - trunk report: seen to fail on a bad layout; 0 failing segments at both routed levels (signoff-05)
   * - R9
     - low
     - The top's single-port SRAM had upright Metal4 supply stripes and no way onto a TopMetal1/TopMetal2 grid.
     - Macro grid of TopMetal1 straps over the stripes, via stacks only.
     - sign-off macros and grid checks on the routed top: pass (signoff-05)
   * - R10
     - low
     - LAGS chosen from synthesized cells while the target counts placed cells would land five steps too high.
     - Count at first synthesis and first placement, set LAGS from the measured ratio, derive both outlines again.
     - sizing record in runs/ (LAGS 8)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Core leaves reset in period 5: profiles 4 and 5 are dropped, block 1 never completes, and profile 10 waits for ever for a read of block 1. One late profile hangs the channel the same way.
     - A profile offered for a later period marks every older period without a profile as missing; rows are judged present, absent or pending bin by bin, absent rows decode as erased, and a block with no stored profile gives no words.
     - bench runs core_reset and stalls
   * - S2
     - medium
     - A steady source of one bin every two cycles takes 2,560 cycles a block when decoding waits for the fourth whole profile.
     - The decoder reads bin b as soon as all four rows' copies of bin b are written.
     - bench run workload (steady source)
   * - S3
     - medium
     - Halving every count each sweep keeps a steady single-code interferer's count at 1, the same as one false alarm.
     - Each detection adds WEIGHT (256 by default) and each sweep decays the count by 1/2^DECAY (1/16), with the margin in the same units.
     - model self-test; bench run scheduler
   * - S4
     - medium
     - ring_rst_n falling just before a clock edge clears the core-side write strobe asynchronously inside the setup window of the register being written.
     - Each reset reaches the other domain through its synchronizer and acts synchronously there; toggles cross through one stage more than the resets.
     - bench runs ring_reset and resets_together; crossing check of the sign-off
   * - S5
     - medium
     - The scheduler SRAM starts with random contents, so the first hops follow power-up values for up to 32 sweeps.
     - All 256 words are written to zero after every core reset before any other access is granted; STATUS.sched_ready shows the end.
     - bench run scheduler; gate-level runs from random starts (sign-off)
   * - S6
     - medium
     - Window 0 starts with stale taps 1 to LAGS - 1 after a reset, and in every sweep at LAGS 24 (the last window's copy holds c[496 - k] where c[512 - k] is needed).
     - Window 0 loads its taps from a fixed linear function of the seeds (the sequences stepped backwards), whatever LAGS is.
     - model self-test at LAGS 24; bench run lag_sweep

Review of release 1.1
---------------------

The lost-block report and its ECO plan were reviewed by a reader who had no part in them and had the
requirements, the updated specification and interface, and the ECO plan. The reader worked the cases through
them and measured the released layout where the plan depended on it. Each finding holds for the plan as it was
then.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The plan added no clock cell and hung new flops on leaf nets with a free place, or else on clk nets that also feed clock gates. Near the register file and the decision unit no ungated leaf net with a free place lies within 150 um, and the gate-feeding nets there drive no flops and arrive 0.46 to 0.58 ns ahead of the register file's leaves at the slow corner, past the 0.3 ns bound.
     - New flops go on new leaf buffers of the same cell, fed from the net that feeds the nearest leaf buffer, at the same level of the tree; the buffers are listed in the frozen exceptions and count in cells_added. The gate-feeding fallback is gone.
     - ECO run eco-1: three leaf buffers, flop skew 0.150 ns slow (flow report) and the own clock report of release-1.1; sign-off electrical (fanout 8) and frozen
   * - E2
     - medium
     - nets_rerouted at most 3P was not derived: the sign-off counts every net whose wire differs, the removed gates' nets and the nets that the router touched beside the patch among them, about 1,523 against 1,434 on the first ECO layout.
     - The bound is 4P: each patch cell's output net and up to three nets that it takes from 1.0 or that a gate it replaces gave up.
     - goals of the 1.1 configuration (eco-1)
   * - E3
     - medium
     - Reuse of released nets by random signatures alone can take a near-constant net (a saturation compare, a tie) or a net whose function differs in few patterns. The first ECO layout did so twice, and the equivalence check failed on lost_block and resp_rdata[4].
     - A net is reused only where its signature has at least 64 ones and 64 zeros, both cones rest on the same registers, macros and ports (at most 16), and they agree on every assignment of those; the released side is 1.0's routed netlist, a gate's output before a buffer's or delay cell's.
     - sign-off equivalence check of the 1.1 layout (eco-1)
   * - E4
     - medium
     - The rule "extends it to m + 1 if the decision before was period 4j + m - 1, erased" counts block 1 in the specification's own example, where period 4 was clean and periods 5 to 7 erased.
     - The rule extends a run that stands at m; a run stands at m only when the last m decisions were periods 4j to 4j + m - 1, all erased.
     - bench run noise_step of release 1.1 (rows 1 to 3 erased after a clean row 0, rows 0 to 2, all but row 2, a skipped period number) and core_reset (the specification's example)
   * - E5
     - medium
     - ring_irq after a ring reset alone or a core reset was not stated, and the rise after a mask write was loosely worded.
     - The reset table and the interface now give ring_irq after each reset, and the rise counts from the later of the bit and its mask.
     - bench runs registers (ring_irq through IRQ_MASK bit 5, raised by the mask write, dropped by the W1C write and the mask) and core_reset (ring resets inside and after a lost block, first access after each reset) of release 1.1
   * - E6
     - low
     - LOST_BLOCKS saturation needs about 134 million cycles at the ports, and the specification did not say that the bit is still set once the count has saturated.
     - Stated. The bench has no way to preset the count and does not reach saturation.
     - model self-test of saturation; a one-off bench of 65,537 lost blocks read 65,535 (9.5 minutes, not kept in the bench); not in the sign-off's bench
   * - E7
     - low
     - "The chain flop nearest to it" could pick a ring-domain flop of chain 18, the order of flops sharing an insertion point was not given, and the integration notes kept the 1.0 chain lengths.
     - Only chains 16 and 17 are searched, the order is stated, and the integration notes give 1,444 for chain 16.
     - scan shift through all 19 chains on the 1.1 netlist (release-1.1)
   * - E8
     - low
     - How the new flops' reset and scan enable are hooked up under the fanout limit of 8 was not stated.
     - They join 1.0's nets of the same function and the repair stage buffers those nets to the limit.
     - sign-off electrical and recovery/removal slack of the 1.1 layout
   * - E9
     - low
     - "Written while period 6 runs" is loose when periods have gaps: a write after chip 511 applies from period 7.
     - The example says "before chip 511 of period 6".
     - none beyond the documents

Review of release 1.2
---------------------

The spare-cell plan was reviewed by a reader who had no part in it and had the requirements, the spare-cell
section of the specification and the ECO's scripts. The reader worked concrete cases through it on the first
1.2 layouts (a gate and a flop added from cluster c09 of the partition and from c21 at the top, tie loads, decap
against the grid, the count and distance rule against the free rows) and measured the layouts where the plan
depended on them. Count, mix, ties, keep-outs, the distance rule, the decap taken out (1.25% of the partition's
decap, 0.17% of the top's; static drop unchanged at 0.132%) and the goals were recomputed and held. Each
finding holds for the plan as it was then.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The spare-cell list named, for a spare flop's clock, any leaf net of clk with a free place. In the partition clusters c00 and c01 got the SRAM clock net of SRAM 0 and 1 (97 um from c01), which arrives at 0.80 ns at the slow corner against the flops' 1.15 to 1.38 ns (spread 0.58 ns against the 0.3 ns bound); at the top nine clusters got the feed of partitions 0 and 1, which arrives 1.33 ns (slow) and 0.63 ns (fast) before the flops.
     - The list offers only leaf nets that drive flops alone and come from the clk port through buffers alone, and the specification says why the others do not serve.
     - spare-cell lists of signoff-07 (no SRAM or partition net named)
   * - S2
     - medium
     - The list ignored how many places a net had: nets with one free place were named for up to nine clusters, and joining both flops of c14 to its named net gave a fanout of 9. Only 13 (partition) and 15 (top) ungated flop leaf nets have a free place, and most clusters lay over 150 um from theirs.
     - The default is now the cluster's spare buffer as a new leaf buffer on the net that feeds the nearest leaf buffer (median 30 um and 21 um away); a leaf net is offered only with two free places and used only within 60 um. The list gives both, with the free places.
     - spare-cell lists of signoff-07; a trial hook-up of c09 on a copy of the partition, where the floorplan check passes (eco-2)
   * - S3
     - medium
     - The frozen check of both configurations fails on clock_tree and logic, each with the spare flops as added cells (56 and 62), while the specification keeps nothing under except. The reader showed that the sign-off's help gives an except list of spares as its example and says that an added flop goes under except, and proposed to list the spare flops there.
     - The reader was right. The help's "signoff needs no entry" for spares is about the other checks, and its notes on frozen ECOs put an added flop under except with a reason. Both 1.2 configurations list the spare flops under except by the pattern spare_c*_flop* (56 and 62 flops, no other cell), the specification says why, and the 'tool:' rows are gone. Kept open as 'tool:' rows until then.
     - frozen check of signoff-09: 8 of 8 items at both levels; release-1.2-09
   * - S4
     - medium
     - The floorplan check would fail on the first metal-only fix: a used spare's pins are on logic nets and its output drives one, a tie may lose its last load, a stitched spare flop upset the chain count, and the do-not-touch mark stopped the first disconnect.
     - The check counts a spare whose output drives a net as used and leaves its pins to the fix, allows a tie without loads, counts a stitched spare as a chain member, and the specification's procedure clears do-not-touch on what it edits.
     - trial hook-up of c09 (nand2, flop, buffer as leaf buffer) on a copy of the 1.2 partition: floorplan check passes (eco-2)
   * - S5
     - low
     - "Weighted k-medians" had no weights: each register counts once, and a cluster serves 27 to 172 registers in the partition and 8 to 165 at the top, fewest spares a register in the densest groups.
     - The specification says what the placement does and gives the spread; the placement report prints each cluster's register count.
     - placement reports of eco-2
   * - S6
     - low
     - "The clock trees stay exactly as released" did not hold for wires: the router rewired 10 leaf nets in the partition and 9 at the top (about 1 ps of arrival).
     - Reworded: cells, places and sinks stay; the route stage lists the clock leaf nets that it changed.
     - route reports of eco-2
   * - S7
     - low, from 1.0
     - The nets from the top's last clock buffers into the partitions' clk pins (clknet_leaf_0_clk, clknet_leaf_1_clk) load no register, latch or SRAM and so are trunks, but the flow and the trunk report took a partition's clock pin for a leaf sink: both run about 1,050 um on Metal4 and Metal5 at 0.2 um, not 0.4 um, in 1.0, 1.1 and 1.2.
     - The trunk report now counts them as trunks (32 failed segments at 1.0 and 1.1, which stay as released). A first attempt in the 1.2 ECO, trunk-wide stubs drawn from the clk pins before routing, failed: the router replaced the stubs at partitions 0 and 1 by its own 0.2 um entry, 1.24 um long. The 1.2 route stage now takes both feeds' wires away, routes them again under the trunk rule on Metal4 and Metal5, and writes the pieces that the router left at 0.2 um (its entry into each clk pin, which equals the pin's 0.4 um width once widened, and two short jogs inside the rule-wide wire at top) at the rule's width. The feeds' cells and sinks stay; the partitions' clock arrives 8 to 37 ps later at the slow corner.
     - own trunk report of 1.2 (0 failed at both levels, signoff-08); sign-off routing, DRC and LVS of the 1.2 top; eco-2

Review of release 1.3
---------------------

The erased-period interrupt and its metal-only change on 1.2's routed top were reviewed by a reader who had no
part in them and had the requirements, the release 1.3 section of the specification, the interface, the stage
settings and scripts in eco/erased_irq, and the built 1.3 layout with its reports. The reader worked the cases
below through the routed netlists of 1.2 and 1.3, and timed the 1.3 layout and 1.2's layout in timing sessions
with the hand-off's constraints and each corner's scaled wires. Each finding holds for the change as it was
then.

These cases hold. A W1C write of STATUS bit 6 in the cycle of an erased decision leaves the bit set: the
gates of c11 (inv0, oai0, nand0) give erased_status_next = (decided and decided_erased) or (bit 6 and not
(write of STATUS with reg_wdata[6])), which an evaluation of the whole cone of the 1.3 netlist over all 13 of
its inputs confirms with the kit's cell functions. The tapped nets carry what the stage settings say. In 1.2's
netlist eco_net01387 is the nand of reg_write, reg_strobe and address 0x08, and _04326_ is the nand of
u_detector.decided and u_detector.decided_erased, straight from the two flops. The mask's next state, the D
input of irq_status (all five masked terms) and read data bits 6 and 8 at all 128 addresses match the RTL in
the same way, and 1.2's bits 6 and 8 read 0 at ID, STATUS and IRQ_MASK, so the ID reads version 3. Both new
flops take their reset from net8457, which buffers the mux of u_reset_ctrl.core_stage_n and rst_n under
test_mode, that is core_reset_n. It shares the buffer net4055 with the reset of irq_status, and no ring reset
reaches it. The new flops' own paths meet with room at every corner and mode: setup at the slow corner leaves
2.449 ns at least (into spare_c11_flop0/D), hold at the fast corner 0.192 ns at least (cfg_seed_a1[7] into
spare_c11_flop0/SCD, the same in func and shift), 0.242 and 0.253 ns on the other two new scan hops where 1.2's
single hop had 0.194 ns, and removal 0.636 ns at least. The hand-off reports list none of these paths, but
their summaries count every endpoint and show none failing. Chain 17 runs cfg_seed_a1[7], spare_c11_flop0,
spare_c11_flop1, u_ring_core.resp_rdata[21] in the netlist as in the record, and both new SCE pins sit on
net7080, eight inverters from scan_en. u_detector.erased_limit[5] has no shape from Via4 up in 1.2's DEF and is
routed again on Metal2 to Metal4 alone (196 um against 194 um), while u_ring_core.reg_addr[2] has two Metal5
wires and four Via4 cuts. Both a22oi outputs lie under a Metal2 wire of those nets. The 39 rerouted nets are
exactly the 14 new nets, 15 nets of 1.2, 9 tie nets and the released net. eco_net01385, net8457 and both clock
leaf nets now have 8 loads, the library's limit, and the final electrical report lists no violator. The
sign-off's bench, gate-level simulation, slack, DRC and LVS checks of 1.3 were not among the runs read for
this review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - medium
     - Read data bits 6 and 8 now leave the read mux (eco_cell13738 and eco_cell13775, at y = 1,686 and 1,720 um) for c25 (about y = 1,810 um) and come back to the hold gates near y = 1,600 um. eco_net03681 grew from 2 um to 165 um, and erased_read6 and erased_read8 are 241 um and 155 um long. At the slow corner in func mode the setup slack into u_ring_core.resp_rdata[8] fell from 0.990 to 0.222 ns and into resp_rdata[6] from 1.001 to 0.329 ns. The 0.222 ns path is now the block's worst clk setup path, where 1.2 had 0.247 ns on another one. The specification places c25 beside the read data and gives no timing for these paths.
     - The specification's timing paragraph of release 1.3 now gives both slacks, names the read of bit 8 as the block's worst clk setup path at the slow corner, and tells a later change to the read data to take its spares between the read mux and the response register.
     - build/release-1.3/markhor_idm/reports/handoff_func_slow_summary.txt (setup clk 0.222 ns, 0 failing); a timing session on the 1.2 and 1.3 layouts (the slacks above)
   * - R2
     - medium
     - The specification holds Via4 to TopMetal2 in 1.3 and explains how c11's a22oi was avoided, but it does not say what a later metal-only fix does when a connection needs a held layer. The default clock hook-up of a spare flop, the spare buffer as a new leaf buffer on a trunk-wide branch, always needs Via4 and Metal5. Near the register file clknet_leaf_202_clk and clknet_leaf_206_clk are now full, and the nearest leaf net with two free places (clknet_leaf_208_clk) is 218 um from c11, so the next flop there cannot be clocked within 1.3's six masks.
     - The specification's mask plan of release 1.3 now states the choice: the fix takes other spares, or it opens the fewest layers (Via4 and Metal5 first), takes them off the held layers of its frozen table and onto the allowed masks of its mask-change list, and lists the change of mask plan in its record. It names the next flop near c11 as such a case.
     - The route stage fails on a released net with a shape on a held layer, and the assembly found the held layers unchanged (26,034 shapes, build/release-1.3/markhor_idm/reports/erased_route.txt). The mask-change list passes with six masks and fails on a copy with one Metal5 box more (build/release-1.3/fault/markhor_idm/mask_changes.txt names Metal5).
   * - R3
     - low
     - The new flops join leaf nets with one free place, 86 um and 143 um from their leaf buffers. The 1.2 rule in the specification allows a leaf net only within 60 um with two free places, and otherwise asks for the spare buffer. The timing holds: the flops arrive at 2.657 and 2.665 ns at the slow corner (mean of early and late), inside the 2.539 to 2.702 ns of the block's 2,867 flops, with the spread at 0.163 ns as in 1.2. Flops that share the two leaves arrive up to 47 ps later (u_ring_core.reg_strobe from 2.618 to 2.665 ns), and the clock transition at the new flops is 0.158 and 0.180 ns. The general rule still forbids what 1.3 did.
     - The rule in the specification's section on metal-only changes now allows a leaf net with one free place at any distance when the spare buffer's branch would need a held layer, provided the fix measures arrival, flop skew and hold on its routed layout, and the release 1.3 section gives those figures.
     - build/release-1.3/markhor_idm/reports/final_summary.txt (clk skew 0.150 ns slow, 0.060 ns fast); a timing session on the 1.3 layout (all hold at or above 0.192 ns); build/release-1.3/markhor_idm/reports/spare_cells.txt (no place left on either leaf)
   * - R4
     - low
     - The scan-shift check measures each chain's length, and the equivalence check compares only with scan_en at 0. A stitch record with spare_c11_flop0 and spare_c11_flop1 swapped, or placed after another member of chain 17, would pass both at 1,423 flops, and the test patterns would load the wrong flops.
     - The scan-shift check now also follows every hop of each recorded chain in the netlist, from a member's scan input back through buffers, delay cells and inverters to the member before it, and fails a record in the wrong order.
     - make erased-scan-shift (19 chains pass, hops included, on 1.3; also on 1.0, 1.1 and 1.2); make erased-scan-fault (a record with the two new flops swapped fails on chain 17's hop)
   * - R5
     - low
     - In the mask-change list the per-layer column reads "no" for Via1, Via2 and Via3, whose masks change (0.935, 4.431 and 2.635 um2 added), because the router's vias are instances and the column counts only the top's own shapes. Read alone, the table would order three masks too few.
     - The column is now "changed", taken from the drawn area added and removed on each layer, so the via layers read "yes" as the summary line does.
     - build/release-1.3/markhor_idm/reports/mask_changes.txt (Via1, Metal2, Via2, Metal3, Via3 and Metal4 changed in the summary and the table)

Review of release 2.0
---------------------

The 150 MHz speed grade was reviewed by a reader who had no part in its plan and had the requirements, the
grade's constraints, settings and stage scripts, the level settings and flow scripts, the specification, the
records of 1.0 to 1.3 and the first 2.0 build with its reports. The reader worked the cases below on that build
in timing sessions of the reader's own: the partition alone and the top on the partition's views at the slow and
fast corners, and the top flat with its four partitions, each on wires scaled as the sign-off scales them. Each
finding holds for the first build; the fix column says what the later builds changed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R2.0-1
     - high
     - Flat timing of the top with its four partitions, in sessions of the reviewer's own, failed hold at nine endpoints at the fast corner, worst rp2_last into u_rp_slice2.spare_data[0] at -0.035 ns (-0.042 ns at slow). With the partitions flat, the port budget's reference pin was taken among the partitions' flops (u_chan3's profile buffer) in place of the top's own, so the west-edge inputs launched earlier. The same paths passed at +0.034 ns on the partitions' views.
     - The project's flat timing check holds the budgets to the top's own registers (scripts/flat_reference.tcl), which the reviewer's sessions did not. The check is part of release 2.0's own checks at both corners and both modes.
     - own flat timing of signoff-11 (see the record)
   * - R2.0-2
     - medium
     - The first build's slacks came from the final stage, which times the nominal wires: on the wires scaled as the sign-off scales them the top kept +0.036 ns of setup (flow +0.298 ns), on u_dec_slice2.in_ready into u_chan2/dec_ready through five buf_2 stages, and the sign-off gave +0.051 ns. The hand-off timing script read the 137.5 MHz constraints by name.
     - The grade's hand-off timing and constraints scripts read the grade's constraints. The top's setup is repaired on the routed layout to 0.5 ns on the flow's wires, and the grade's wire values take the LEF's cut resistances, so that the flow's extraction matches the sign-off's (specification, The 150 MHz speed grade).
     - hand-off timing and sign-off of signoff-11
   * - R2.0-3
     - none
     - Holds. In the partition rst_n drives 515 RESET_B pins, not 3,000 (the other flops have no reset), through 123 buffers, and the worst recovery path has 14 cells (2.37 ns): +0.284 ns at slow with the 3.22 ns budget. At the top chan_stage_n[0] reaches u_chan0/rst_n in 2.11 ns, +0.868 ns on the view and +0.871 ns flat.
     - none
     - reviewer's sessions on the first build; recovery at sign-off in signoff-11
   * - R2.0-4
     - none
     - Holds. The two-port SRAM's clock-to-output at its routed load is 5.296 ns, 5.894 ns derated, and the read into u_hadamard.g_capture[0] keeps +0.542 ns with the SRAM clocks 0.50 ns ahead of the flops' mean; without the advance it would keep about 0.04 ns. The scheduler SRAM's read keeps +0.903 ns.
     - none; the 0.5 ns advance carries nearly all of the read margin and stays a setting
     - reviewer's sessions on the first build
   * - R2.0-5
     - none
     - Holds for setup. Inside the top each port group keeps 0.606 ns less than at 137.5 MHz (samples 3.147 ns, range profiles 3.547 ns, decoded outputs 2.847 ns, notch ports 3.847 ns, scan 3.227 ns); the worst setup slacks were +0.306 ns (dec1_ready) and more. Hold on the west-edge ports is R2.0-1.
     - none
     - reviewer's sessions on the first build
   * - R2.0-6
     - low
     - The partition's fast view is a fast view (dec_valid's clock-to-output 0.825 ns against 2.103 ns slow), and the partition's port hold as the top sees it is +0.226 ns at least. The kit's fast SRAM views are at -55 C while the cells are at -40 C.
     - The -55 C SRAM view is the kit's and is listed in the integration notes.
     - views_fast.log of the build
   * - R2.0-7
     - none
     - Holds. The erasure latency is 18 + LAGS = 26 cycles, 173.3 ns at 6.6666 ns against the 48-cycle goal (320 ns); the grade changes only the time of a cycle. The stages were not traced in the RTL by the reviewer; the workload run, which reads ERASE_LATENCY, passes at 6.6666 ns.
     - none
     - bench of signoff-11 (bench_erasure_latency_cycles 26)
   * - R2.0-8
     - medium
     - The partition's sign-off bench failed the registers run at 6.6666 ns: the W1C sweep of STATUS bit 6 was laid out for 7.2727 ns against the 40 ns ring clock, none of its 22 writes met the event, and the coverage check stopped on the same run.
     - The case and bench are locked in this job. The partition's configuration takes its six runs as in 1.2; the top lists the registers run and the checks that it stops as open items, and an own check runs the case with a spacing of 517 cycles (specification, The registers run of the locked bench).
     - r20-sweep-check (passes), r20-sweep-fault (fails as it must); open at the top
   * - R2.0-9
     - low
     - Shift holds: scan hold +0.103 ns at the top and +0.078 ns in the partition at the fast corner, shift setup +17 ns at least. The scan_en tree (578 buffers and inverters in the partition, up to 17 levels) is held by case analysis in both modes and is timed nowhere; its delay was estimated at under 4 ns and not timed.
     - Listed as a weakness, as it was in 1.x.
     - not run
   * - R2.0-10
     - none
     - Holds by estimate: 1.3's drop scaled by 150/137.5 gives 0.144% in the partition, 0.459% at the top and 0.603% in all.
     - none
     - ir of signoff-11

The reader did not time the scan_en tree, did not run shift mode or the typical corner flat, and estimated IR
without a run.
