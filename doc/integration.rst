markhor-idm integration notes
=============================

markhor-idm is delivered as one hard macro, markhor_idm, with the four idm_channel partitions already merged into
its layout. These notes are for the chip team that places it next to the transmit sequencer, the range
compressor and the Doppler block. Behaviour, ports and registers are in the specification and the interface
document.

Releases
--------

Release 2.4 is the release for a chip, at 137.5 MHz and at 150 MHz. It is release 2.3's RTL in one layout of each
level, laid out at 6.6666 ns inside release 1.3's top outline, ports, pins and pin order and 1.2's partition
outline and pins, with a repeater on the partition's SRAM clock tap, and signed off at both clocks: at 137.5 MHz
against the specification's 137.5 MHz limits and at 150 MHz against the grade's (signoff-16; release-137-16 with
--release at 137.5 MHz). ``make handoff`` gives its views at 137.5 MHz and ``make handoff-150mhz`` at 150 MHz;
only the constraints and the timing reports differ. Releases 1.0 to 1.3 (137.5 MHz), 2.0 to 2.2 (150 MHz) and 2.3
(both) carry faults of the table below, with which a chip decodes another period's data or 2.3's partition clocks
its SRAMs with too slow an edge, and 2.4 replaces them. They are not offered, and the build gives no hand-off of
them (the README names the commits at which their hand-offs ran).

========================================================================  ==========  ==========================
fault                                                                     releases    fixed in
                                                                          with it
========================================================================  ==========  ==========================
the partition's SRAM clock net, from its SRAM tap buffer to its two SRAM  2.3 (1.0    2.4
clock buffers, over the constraints' 0.45 ns transition limit of clock    to 2.2 not
paths: 0.58 ns at the slow corner and 0.47 ns at typ, in both modes       measured)
(README, known issues)
the rest of a range profile cut by a core reset is taken for a new        1.0 to 2.2  2.3
profile after the release, and stored as a period after the reset when
it is raised 16 to 24 periods after its own period's strobe
a range profile 16 or more periods late at its transfer at the pins is    1.0 to 2.0  2.1
stored as the newer period with its number (a first bin raised at an
age of 15 just before a strobe and taken after it, or one that waited
through a long Doppler hold), and a first bin that waits behind others
across a strobe is judged a period too old
a profile's period guessed from its number and the previous profile's:    2.1         2.2
after a hold and a pause of the compressor every later profile is
dropped until a core reset, a repeat or a reordered profile that waited
across a hold is stored as the period 16 later, and a first bin that
waited through a core reset as a period after it
a clock trunk's patches at minimum width, and trunk shapes nearer than    1.0 to 2.0  2.1
twice the minimum spacing to other nets
the two clock feeds of the partitions at minimum width                    1.0, 1.1    1.2
========================================================================  ==========  ==========================

What changes for a chip that had release 1.3 at 137.5 MHz, 2.0 to 2.2 at 150 MHz, or 2.3:

* Range profiles. Each profile is judged by its own period, exactly, for every input that the compressor
  contract allows: its age is counted in whole periods at its first bin's transfer at the top's pins, each
  channel counts the strobes while a first bin waits there, and the rest of a profile that a core reset alone
  cut is discarded at the pins and counted in RP_ERRORSN as one dropped profile and one length error. A profile
  more than eight periods old is dropped however long the Doppler block held the channel.
* The compressor contract (interface): a profile's first bin must first be raised at the pins no later than the
  strobe of period q + 16 (an age of 15), and a compressor that falls behind drops what it can no longer raise
  in time; from then the bin may wait at the pins for any time. A core reset alone must not reset the
  compressor, and both resets together, as the specification's Resets table counts them, must. The strobes'
  numbers must run on through a core reset (contract with the transmit sequencer).
* Flow control: rpN_ready is low for a first bin until the channel can take it at once, which costs a source
  that sends every cycle one cycle between profiles. A steady source of one bin every two cycles keeps a block
  every 2,048 cycles, and the erasure latency is 26 cycles, at both clocks (bench, signoff-15).
* Registers, ID (version 3), ports, pin order, the top's outline and the partition's outline and pins are
  1.3's (the sign-off's frozen check against 1.3's top and 1.2's partition), so the chip's floorplan and the
  block's abstract outline do not change.
* The SRAM clock (from 2.3). The partition's SRAM tap buffer at the clock root drives a buf_8 repeater
  (sram_repeater9915) in the channel of the upper SRAM pair, which drives both SRAM clock buffers; every pin of
  the clock network of both levels is within 0.45 ns at every corner in both modes (own clock-slew check,
  signoff-16). The SRAMs' clock comes 0.055 to 0.096 ns later at the slow corner than in 2.3; the read of
  the lowest SRAM into the Hadamard stage loses 0.053 ns (+0.427 ns at 150 MHz), and the partition's worst
  setup and hold, rst_n's recovery and rp_data[3]'s port path, are 2.3's (signoff-16). The partition's layout is 2.3's but for the repeater, the two
  nets that it joins, five signal nets beside them that the router routed again and 26 decap cells that made
  room for it (fill in their place), and its views differ from 2.3's only in the sixth decimal of some load
  indices of the timing models.
* Every layer of the top is new against 2.3's and 1.3's, and every layer of the partition against 1.3's, so a
  2.4 mask set shares nothing with 1.3's. The spare clusters are new, and the spare-cell lists of the hand-off
  name them. Every clock trunk meets the whole trunk rule at both levels, spacing included (own trunk reports,
  0 failed).
* Power, clock insertion delay and scan chain lengths are 2.4's (the tables below).

Views
-----

``make handoff`` builds every hand-off view of release 2.4 at 137.5 MHz from a clean checkout and gathers them
in build/views/, and ``make handoff-150mhz`` those at 150 MHz in build/views-150mhz/. The block's own views
stand at the top of the folder and are the ones the chip places and times. The views of the idm_channel
partition, which is merged four times into the block's layout, stand in its idm_channel/ subfolder for checks
across the hierarchy, such as flat timing. Each level has its layout, abstract and final netlist, a timing
model and extracted wires at each corner, its constraints in each mode, and in reports/ its derated timing, its
clock-trunk report and its spare-cell list. Only the functional constraints and the timing reports differ
between the two folders. The target fails, and names the file, if any of them is missing or empty.

The corners are those of the kit's cells: slow at 1.08 V and 125 C, typ at 1.20 V and 25 C, and fast at 1.32 V
and -40 C (the SRAMs' fast view is at -55 C). The wires of every corner come from one extraction with the kit's
nominal rules, whose capacitance is scaled by 1.12 at slow, 1.0 at typ and 0.88 at fast, with the resistance
left nominal. The modes are func, with clk at 137.5 MHz (7.2727 ns) in build/views/ and at 150 MHz (6.6666 ns)
in build/views-150mhz/, and shift (scan shift at 25 MHz).

.. list-table::
   :header-rows: 1
   :widths: 38 10 14 38

   * - file
     - level
     - corner or mode
     - use
   * - markhor_idm.gds
     - block
     -
     - layout of the block, with the partitions, SRAMs and cells merged in
   * - markhor_idm.lef
     - block
     -
     - abstract for placement and routing: the L outline on the OVERLAP layer, the pins, obstructions over the
       outline only (the notch is free) and the supply pins on TopMetal2
   * - markhor_idm_slow.lib, markhor_idm_typ.lib, markhor_idm_fast.lib
     - block
     - slow, typ, fast
     - timing model for the chip's timing, each corner written in a session of its own
   * - markhor_idm.v
     - block
     -
     - final netlist, with the partitions as instances of idm_channel and without fill and decap cells
   * - markhor_idm_slow.spef, markhor_idm_typ.spef, markhor_idm_fast.spef
     - block
     - slow, typ, fast
     - wires of the block's own nets, for timing it from its netlist
   * - markhor_idm.func.sdc, markhor_idm.shift.sdc
     - block
     - func, shift
     - the block's constraints as the timer holds them on the routed layout
   * - reports/handoff_func_slow_setup.txt, reports/handoff_func_fast_setup.txt,
       reports/handoff_shift_slow_setup.txt, reports/handoff_shift_fast_setup.txt
     - block
     - mode and corner as named
     - the five worst late paths (setup, recovery, maximum delay) of each path group, with slew, capacitance
       and fanout
   * - reports/handoff_func_slow_hold.txt, reports/handoff_func_fast_hold.txt,
       reports/handoff_shift_slow_hold.txt, reports/handoff_shift_fast_hold.txt
     - block
     - mode and corner as named
     - the five worst early paths (hold, removal) of each path group
   * - reports/handoff_func_slow_summary.txt, reports/handoff_func_fast_summary.txt,
       reports/handoff_shift_slow_summary.txt, reports/handoff_shift_fast_summary.txt
     - block
     - mode and corner as named
     - worst slack, total negative slack and failing endpoints of each path group, for setup and hold
   * - reports/trunk_report.txt
     - block
     -
     - clock-trunk report of the routed block
   * - reports/spare_cells.txt
     - block
     -
     - the block's own spare cells: each spare and tie cell with its cluster and place, and for each cluster
       the clock points for its spare flops
   * - idm_channel/idm_channel.gds
     - partition
     -
     - the partition's own layout, the one merged into markhor_idm.gds
   * - idm_channel/idm_channel.lef
     - partition
     -
     - abstract that the block was placed and routed with, supply pins on TopMetal1
   * - idm_channel/idm_channel_slow.lib, idm_channel/idm_channel_typ.lib, idm_channel/idm_channel_fast.lib
     - partition
     - slow, typ, fast
     - timing models that the block was timed with
   * - idm_channel/idm_channel.v
     - partition
     -
     - final netlist of the partition
   * - idm_channel/idm_channel_slow.spef, idm_channel/idm_channel_typ.spef, idm_channel/idm_channel_fast.spef
     - partition
     - slow, typ, fast
     - wires of the partition, for timing it from its netlist, or flat with one copy for each of u_chan0 to
       u_chan3
   * - idm_channel/idm_channel.func.sdc, idm_channel/idm_channel.shift.sdc
     - partition
     - func, shift
     - the partition's constraints as the timer holds them on its routed layout
   * - idm_channel/reports/handoff_func_slow_setup.txt, idm_channel/reports/handoff_func_fast_setup.txt,
       idm_channel/reports/handoff_shift_slow_setup.txt, idm_channel/reports/handoff_shift_fast_setup.txt
     - partition
     - mode and corner as named
     - the five worst late paths of each path group
   * - idm_channel/reports/handoff_func_slow_hold.txt, idm_channel/reports/handoff_func_fast_hold.txt,
       idm_channel/reports/handoff_shift_slow_hold.txt, idm_channel/reports/handoff_shift_fast_hold.txt
     - partition
     - mode and corner as named
     - the five worst early paths of each path group
   * - idm_channel/reports/handoff_func_slow_summary.txt, idm_channel/reports/handoff_func_fast_summary.txt,
       idm_channel/reports/handoff_shift_slow_summary.txt, idm_channel/reports/handoff_shift_fast_summary.txt
     - partition
     - mode and corner as named
     - worst slack, total negative slack and failing endpoints of each path group
   * - idm_channel/reports/trunk_report.txt
     - partition
     -
     - clock-trunk report of the routed partition
   * - idm_channel/reports/spare_cells.txt
     - partition
     -
     - the partition's spare cells, in the partition's own coordinates

Each timing report comes from a session of its own with one corner's views and wires, the final layout and the
mode's constraints, with the clocks propagated on the built tree.

Hand-off timing against the sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off timing reports are the layout tool's timer on the flow's extracted wires, and they read less slack
than the sign-off on register paths. On 1.3's top the read of STATUS bit 8 into u_ring_core.resp_rdata[8]
keeps +0.222 ns in the hand-off report and +0.412 ns at the sign-off (erased-slack-11, the slack check of a new
run on 1.3's top, which reads the path from its own extraction and timer). Timed by the project's timer on the sign-off's own
wires the path keeps +0.240 ns, the figure of 1.3's own flat timing, so the extraction accounts for 0.018 ns
and the timer for the rest: on the same netlist, wires, Liberty and constraints the layout tool's timer gives
each stage of that path 2 to 8% more delay than the sign-off's, most on stages with slow input slews, and the
data path comes out 0.19 ns longer. The clock paths agree within 0.02 ns. On 2.0's partition the same holds
(u_store.u_scale.scaled_q[16] on the build of grade-03: +0.149 ns in the project's timer on the sign-off's wires,
+0.421 ns at the sign-off; the ten worst paths of the released build are compared in the 2.0 record). The hand-off reports are therefore the pessimistic side, and the chip team can take them as a bound.
For hold at ports the sign-off can be the tighter one: its port budgets count from a reference register that it
picks in a session of one corner, and on the 2.0 partition of grade-03 it read +0.010 ns on scan_in[2] where the
hand-off timing read +0.12 ns at worst.

Derates and uncertainties
~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels were closed with the margins of constraints/common.tcl: a clock uncertainty of 0.22 ns for setup and
0.05 ns for hold on every clock, and the aging derate of the automotive grade on top of on-chip variation, with
cell delays at 1.113 late and 0.912 early and nets at 1.05 and 0.95. Every timing model is written from the
functional constraints without their driving cells, on the corner's wires, with test_mode held at 0 and scan_en
left free, so the shift paths are in the model too. The margins reach the models in different ways:

* The setup and hold constraints at the input pins, the minimum pulse width and the minimum period already hold
  the derate. The chip must not derate them again, so the block's instance gets no ``-cell_check`` derate.
* The clock-to-output arcs and the clock latencies (``min_clock_tree_path``, ``max_clock_tree_path``) are
  written without derate. The chip applies the grade's cell derate, 1.113 late and 0.912 early, to the block's
  instance once, as to its own cells. A ``set_timing_derate -cell_delay`` that covers the instance does that,
  as the block's own constraints do for its four partitions.
* No constraint or arc of the models holds the clock uncertainty, and only the minimum period includes the
  0.22 ns. The chip applies its own ``set_clock_uncertainty`` to the clocks that reach clk and ring_clk. The
  paths inside the block were closed with 0.22 ns and 0.05 ns.

The SDC files of each mode describe the block by itself. They set its clocks, the uncertainties and the derates
above, and their port budgets count from registers inside the block (``-reference_pin``). They serve to time the
block from its netlist and wires, and must not be read into the chip's constraints.

Placement
---------

The outline is an L. Its northeast notch (35% of the width, 40% of the height) is left for the transmit
sequencer, which meets the block on the notch edges: period_strobe and period_number come in there and
slot_valid and slot_index go out, with 2.6 ns budgets on both sides. The range compressor should sit on the
west edge (samples 3.3 ns, range profiles 2.9 ns) and the Doppler block may be across the die from the east edge
(decoded outputs 3.6 ns, 20 fF). The register ring and ring_irq are on the south edge, at the mouth of the
channel between partitions 2 and 3, with 16 ns budgets against ring_clk. clk, rst_n, test_mode, scan_en and the
scan chains are on the north edge of the left leg.

Power
-----

The block has one supply, VDD and VSS at 1.2 V typical, on the TopMetal2 straps of its own grid, which are 8 um
wide at a 75.6 um pitch. Every strap ends in a supply pin on the outline: on the west edge, and for the
straps of the southern band also on the east edge, 54 pin shapes of VDD and 53 of VSS. The chip grid must feed VDD and VSS at those
pins, and the block's grid carries the current from there to the partitions, which are joined from TopMetal2
and draw four fifths of it.

The table gives the figures of release 2.4 at both clocks. Power is the average over the testbench's workload
run at the typical corner, and the current is that power drawn from VDD at 1.2 V. The static IR drop is measured with the
supplies ideal at the pins.

=========  ===========  ==========  ===============  ==========================  ==========
clk        power of     current     power of each    static IR drop, partition   run
           the block    from VDD    partition        / block level / together
=========  ===========  ==========  ===============  ==========================  ==========
137.5 MHz  103.68 mW    86 mA       19.86 mW         0.129% / 0.429% / 0.558%    signoff-16
150 MHz    113.08 mW    94 mA       21.67 mW         0.141% / 0.468% / 0.609%    signoff-16
=========  ===========  ==========  ===============  ==========================  ==========

The peak current was not measured, because the sign-off's power is an average over the run and no analysis over
time was made. Static IR drop is shared out as 2.0% inside a partition and 1.0% at the block's own level. The
requirement is 3% in all from the block's pins down, so the chip grid's own drop to the pins comes on top and
is the chip's to budget.

Routing over the block
----------------------

The block uses Metal1 to Metal5 for signals and TopMetal1 and TopMetal2 for its grid. The abstract blocks
every routing layer, Metal1 to TopMetal2, over the whole L, so no chip wire may cross the block; the notch is
free. Chip nets reach the block only at its signal pins, which lie on Metal2 to Metal5 at the outline.

Clocks and resets
-----------------

clk is 137.5 MHz (7.2727 ns) in function, or 150 MHz (6.6666 ns) for the derivative, and 25 MHz in scan
shift. ring_clk is 25 MHz and asynchronous to clk. Both resets are active low, asserted
asynchronously and released synchronously inside the block, and each must be held for at least 200 ns. A reset
of either domain alone is safe at any time (see the specification's table of resets). In test mode
(test_mode = 1) the reset synchronizers are bypassed.

The chip's clock tree must allow for the block's insertion delay from its clock pins to its registers. The
table gives the mean arrival at the block's own registers, which the port budgets count from, and the largest
distance of a port register from that mean, as the sign-off measured them in the functional mode of release
2.4, the same at 137.5 MHz and at 150 MHz (signoff-16). Each partition adds 1.34, 0.85 and 0.57 ns at slow, typ
and fast from its own clk pin (the partition's runs of signoff-16), and clk reaches the partitions' clk pins at
0.705 ns (slow) and 0.344 ns (fast) on average, within 0.110 and 0.084 ns of each other (own clock report,
signoff-16). Across all flops of clk the spread is 0.169 ns at the block's level and 0.241 ns inside a partition
at the slow corner (own clock report, signoff-16). The top of 2.4 is a new layout, and its tree reaches its
registers 0.37 ns earlier than 2.3's at the slow corner.

=========  ===================  ==================  =======================  ======================
corner     clk mean arrival     clk port skew       ring_clk mean arrival    ring_clk port skew
=========  ===================  ==================  =======================  ======================
slow       2.310 ns             0.077 ns            1.434 ns                 0.009 ns
typ        1.458 ns             0.043 ns            0.920 ns                 0.006 ns
fast       0.974 ns             0.026 ns            0.621 ns                 0.005 ns
=========  ===================  ==================  =======================  ======================

Test
----

There are 19 scan chains on scan_in[18:0] and scan_out[18:0]. Shift at 25 MHz with scan_en and test_mode
held at 1; every clock gate opens while scan_en is 1. Each chain shifts from its scan_in pin through its flops
in the order of the stitch record (build/LEVEL/reports/scan_chains.txt, flops listed from scan_in to
scan_out), which follows the placement row by row.

==================  =========  ====================================================  ========
chains              clock      flops                                                 length
==================  =========  ====================================================  ========
4k                  clk        chain 0 of partition k (u_chan0 to u_chan3)           782
4k + 1 to 4k + 3    clk        chains 1 to 3 of partition k                          783
16                  clk        the block's own core logic                            1,476
17                  clk        the block's own core logic                            1,477
18                  ring_clk   the ring domain                                       72
==================  =========  ====================================================  ========

The lengths are those of release 2.4's stitch record, which the scan shift simulation through all 19 chains of
the routed netlist matched (floorplan check and scan shift of signoff-16a, on the build of signoff-16).

What the chip must check
------------------------

* Fill and density: the block carries no metal fill, and its DRC was run without the density rules.
* The notch: the transmit sequencer placed in the notch must keep the kit's spacing to the block's outline and
  meet its pins on the notch edges; the block's own checks saw no neighbour there.
* Antennas of chip nets that end on the block's pins, since the abstract gives only the pins' own areas.
* The chip grid's drop to the block's supply pins, within what the chip leaves of the supply budget.

Known weaknesses
----------------

* In 2.4's mutant draws at both clocks (signoff-16), as in 2.3's, four mutants survive in the partition and
  three at the top: a decoder mutant that ignores row 0's erasure-bit validity, the third
  slot's block entry loaded on every offer, an equivalent mutant of the block-joining logic and mag_valid's
  reset; the resets of erase_valid and of a partition's period_start_q and the scheduler SRAM's read enable
  during a write. The run records of 2.2 and 2.3 argue them; that was not shown by simulation.
* The peak supply current was not measured.
* The sign-off's electrical check does not judge the constraints' transition limit of clock paths (0.45 ns), and
  passed 2.3's partition with its SRAM clock buffers' inputs at 0.58 ns. The own clock-slew check stands in: it
  times the sign-off run's wires and effective constraints with the layout tool's timer, not the sign-off's, and
  reads the cells' Liberty from the kit, where the sign-off reads the flow platform's copy. Both levels of 2.4 pass it at both clocks, the worst clock
  pins at 0.309 ns (partition) and 0.366 ns (top) at the slow corner (signoff-16). The layouts of 1.0 to 2.2 were
  not measured against that limit.
* The partition's SRAM clock now passes a repeater, and its SRAMs are clocked 0.055 to 0.096 ns later than in
  2.3 at the slow corner; the read of the lowest SRAM into the Hadamard stage keeps +0.427 ns at 150 MHz
  (+0.480 ns in 2.3). The repeater stands where the stage's rule puts it, beside the SRAM clock buffer nearest
  the tap, and no other place was tried.
* The sign-off's RTL check of the block leaves some compare points of the squarer to 20,000 random cycles
  instead of a proof: 16 of 9,848 in 2.4 at both clocks (signoff-16), all in
  u_detector.u_floor.u_squarer.cross_product. The own check squarer-equiv proves the squarer synthesized alone
  equal to its RTL, but not the squarer's cells inside the block's netlist.
* The clock-trunk report judges every shape of a trunk, the router's patches included, and its spacing to
  every other net at twice the minimum (0.42 um on Metal4 and Metal5). A router's patch on the landing of a via
  that stands on the trunk's own pin, below Metal4, passes with that via stack as pin access. Both levels of 2.4
  pass it (0 failed), and the hand-off stops on a failed report. The tops of the replaced releases 1.0 to 2.0
  fail it, as the pending list details.
* The bench cannot reach a saturated ERASED_COUNT, so the rule that period_erased is set then too is
  checked by the model's own test alone, and a delay of a core cycle or two on bit 6's way to ring_irq would
  pass the bench, because ring_irq may move at the third or fourth ring edge.
* LOST_BLOCKS saturation is not reached by the bench; the model's self-test covers it.
* Releases 1.0 to 2.2 misjudge some range profiles, as the table of fixes gives. Release 2.4, as 2.3, judges every
  profile by its own period for every input that the compressor contract allows, the rest of a profile cut by
  a core reset included. The contract asks the compressor to raise each first bin no later than the strobe of
  period q + 16, and to be reset with both resets; a compressor that raises a first bin later may have it
  stored as a later period's, and one that goes on with a cut profile through both resets has its rest judged
  as a profile of its own.
* 2.3's bench keeps the compressor contract, so its runs of long Doppler holds, long_hold and hold_past_32, never
  bring a first bin to the pins later than at an age of 15, and they pass on 1.3's RTL too, at 137.5 MHz as at
  150 MHz (oldrtl-137a). The age fault of 1.0 to 2.0 shows in 2.3's bench through late_edge alone, whose first
  bins are raised at an age of 15 before a strobe and transferred seven, four and one cycles before it and,
  on channel 3, two cycles after it, at an age of 16; it fails on 1.3's RTL at both clocks. A first bin
  raised in the very cycle before the strobe is not a run of its own.
* Only a run of both resets together shows that they clear the flag of a profile in progress, and the bench's
  resets_together run cannot: its compressor goes on with a cut profile through both resets, which the
  contract no longer allows, and the rest counts as one drop and one length error whether the flag was cleared
  or not. The run passes on 2.3 as on 2.2. The model's self-test of both resets covers the rule, and the
  flag's reset is by construction the core reset and the ring reset's synchronizer of clk together.
* The runs pause_after_hold, repeat_after_hold and reset_after_hold are timed from the design: their holds start
  10 cycles after a strobe, where the decoder stops two or three bins before the end of a block and a first bin
  then waits at the pins, and reset_after_hold's core reset is released 3 cycles before a strobe. A bench check
  fails each run whose first bin did not wait where the case means it to, so a change of the design's flow
  control shows as a failing run, not as a silent pass. The model's flow control is an estimate (three bins
  between the pins and the SRAM, no limit on queued blocks), and the cases keep their decisions clear of it.
* A profile more than 15 periods old at its transfer counts as 15 periods old. Where such a profile repeats an
  earlier one that is itself more than 15 periods old, the channel takes it for a newer profile dropped as too
  old, as the specification's rule says, and the rows still open in the newest block become absent at once
  instead of at the next newer profile. The profile is dropped and counted either way.
* At both clocks the scan_en tree (some 580 buffers and inverters in the partition, up to 17 levels) is held by
  case analysis in both modes and timed in neither; the tester must give scan_en time to settle.
* The fast-corner views of the kit's SRAMs are at -55 C, the cells' at -40 C; the flow and the sign-off read
  them as the kit gives them.

Contracts
---------

The contracts with the neighbouring blocks are stated in the interface document. The points that most often
go wrong at integration are:

* period_strobe must be in the same cycle as chip 0 at the sample pins, and strobes at least 512 cycles apart,
  with each number the previous one's plus one, modulo 16, through a core reset too.
* Range profiles carry the period number of the chips they came from. A profile's first bin must be raised at
  the pins no later than the strobe of period q + 16, and once raised held until it is taken; a compressor that
  falls behind must drop the profiles it can no longer raise in time rather than send them late. A first bin
  may wait a cycle at rp_ready low until the channel can take it at once. A core reset alone must not reset
  the compressor, whose rest of a cut profile the channel then discards; both resets together must reset it.
* The Doppler block may stall, but a long stall drops profiles, whose rows then decode as erased.
