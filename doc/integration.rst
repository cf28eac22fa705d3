markhor-idm integration notes
=============================

markhor-idm is delivered as one hard macro, markhor_idm, with the four idm_channel partitions already merged into
its layout. These notes are for the chip team that places it next to the transmit sequencer, the range
compressor and the Doppler block. Behaviour, ports and registers are in the specification and the interface
document.

Releases
--------

=========  ========  =============================================================================================
release    commit    what it is
=========  ========  =============================================================================================
1.0        9a23935   both levels signed off (signoff-05, release-1.0); ``make handoff-1.0`` gives its views
1.1        9c843fc   release 1.0 with the lost-block report, made as an ECO on 1.0's routed top; the partition is
                     1.0's; ``make handoff-1.1`` gives its views
1.2        see the   release 1.1 with spare cells at both levels, made as ECOs on 1.0's routed partition and 1.1's
           README    routed top; ``make handoff-1.2`` gives its views
1.3        see the   release 1.2 with the erased-period interrupt, a metal-only change on 1.2's routed top; the
           README    partition is 1.2's; ``make handoff-1.3`` gives its views
2.0        see the   the 150 MHz speed grade of 1.3: the same function and registers, both levels placed and
           README    routed again at 6.6666 ns inside 1.3's top outline and pins; ``make handoff-2.0`` gives its
                     views
2.1        see the   release 2.0 with range-profile ages judged without wrapping at the first bin's transfer at
           README    the pins, and the clock trunks under the whole trunk rule, both levels laid out again at
                     6.6666 ns inside the same outlines and pins; ``make handoff-2.1`` gives its views
2.2        see the   release 2.1 with each range profile's period known from its raise at the pins and the
           README    strobes while its first bin waits, both levels laid out again at 6.6666 ns inside the same
                     outlines and pins; ``make handoff-2.2`` gives its views
2.3        see the   release 2.2 with the rest of a profile that a core reset cut dropped, both levels laid out
           README    again at 6.6666 ns inside the same outlines and pins (the partition byte for byte as 2.2's);
                     ``make handoff`` gives its views
=========  ========  =============================================================================================

Each fix is carried by the releases from the one that made it:

========================================================================  ==========  ==========================
fault                                                                     releases    fixed in
                                                                          with it
========================================================================  ==========  ==========================
the rest of a range profile cut by a core reset is taken for a new        1.0 to 2.2  2.3
profile after the release, and stored as a period after the reset when
it is raised 16 to 24 periods after its own period's strobe
a range profile 16 or more periods late after a long Doppler hold is      1.0 to 2.0  2.1
stored as the newer period with its number, and a first bin that waits
behind others across a strobe is judged a period too old
a profile's period guessed from its number and the previous profile's:    2.1         2.2
after a hold and a pause of the compressor every later profile is
dropped until a core reset, a repeat or a reordered profile that waited
across a hold is stored as the period 16 later, and a first bin that
waited through a core reset as a period after it
a clock trunk's patches at minimum width, and trunk shapes nearer than    1.0 to 2.0  2.1
twice the minimum spacing to other nets (the trunk report judged layer
and width of wire only)
the two clock feeds of the partitions at minimum width                    1.0, 1.1    1.2
========================================================================  ==========  ==========================

What changed for the chip in 2.3:

* A core reset alone no longer lets the rest of a profile that it cut be stored. Each channel keeps through
  such a reset whether a profile was in progress at its pins, and discards the rest that the compressor sends
  after the release, counted in RP_ERRORSN as one dropped profile and one length error. The compressor contract
  now says that a core reset alone must not reset the compressor and that both resets together must
  (interface, contract with the range compressor).
* Registers, ID (version 3), ports, pin order, the top's outline and the partition's outline and pins are 2.2's
  (the sign-off's frozen check against 1.3's top and 1.2's partition). The partition's layout, abstract and
  timing models are 2.2's byte for byte. Every layer of the top is new, and so are its spare clusters and their
  list.
* The flow control is 2.2's: a steady source of one bin every two cycles keeps a block every 2,048 cycles, and
  the erasure latency is 26 cycles.

What changed for the chip in 2.2:

* The compressor contract bounds the raise: a profile's first bin must first be raised at the pins no later
  than the strobe of period q + 16 (an age of 15), and a compressor that falls behind drops what it can no
  longer raise in time. From then the bin may wait at the pins for any time. Each profile is then judged by its
  own period, exactly: a pause of the compressor, a repeat, a profile out of order or one from before a core
  reset no longer upsets later profiles. The strobes' numbers must run on through a core reset (interface,
  contract with the transmit sequencer).
* Registers, ID (version 3), ports, pin order, the top's outline and the partition's outline and pins are 2.1's
  (the sign-off's frozen check against 1.3's top and 1.2's partition). Every layer is new, and so are the spare
  clusters and their lists.
* The flow control is 2.1's: a steady source of one bin every two cycles keeps a block every 2,048 cycles and
  waits about two cycles a block, up to six at a first bin.

What changed for the chip in 2.1:

* The range-profile store judges each profile by its age in whole periods at its first bin's transfer at the
  top's pins, without wrapping (the specification's section on the store). A profile more than eight periods
  old is dropped however long the Doppler block held the channel. rpN_ready is low for a first bin until the
  channel can take it at once, which costs a source that sends every cycle one cycle between profiles; a steady
  source of one bin every two cycles keeps a block every 2,048 cycles (bench, signoff-12).
* Registers, ID (version 3), ports, pin order, the top's outline and the partition's outline and pins are 2.0's
  (the sign-off's frozen check against 1.3's top and 1.2's partition). Every layer is new: both levels were laid
  out again from 2.1's sources, and the spare clusters and their lists are new.
* Every clock trunk meets the whole rule at both levels, spacing included (own trunk reports, 0 failed).


What changed for the chip in 2.0:

* clk runs at 6.6666 ns (150 MHz). ring_clk, the shift clock and every port budget at the top's edges are as
  in 1.3, so inside the block each port group has 0.606 ns less than at 137.5 MHz.
* The function, the registers and ID (version 3) are 1.3's. The top's outline, ports, pins and pin order are
  1.3's shape for shape (the sign-off's frozen check against 1.3's top DEF), and the partition keeps 1.2's
  outline and pins, so the chip's floorplan and the top's abstract outline do not change.
* Every layer is new: both levels were placed and routed again from the RTL, so a 2.0 mask set shares nothing
  with 1.3's. The spare clusters are new too, and the spare-cell lists of the hand-off name them.
* The block draws 111.66 mW on the workload at the typical corner (signoff-11), against 1.3's 101.92 mW, or
  111.19 mW scaled to 150 MHz.

What changed for the chip in 1.1:

* Registers: STATUS bit 5 (block_lost, W1C), IRQ_MASK bit 5 (its mask onto ring_irq), LOST_BLOCKS at 0x18 (RO,
  bits 15:0, saturating) and the version in ID, now 2. In 1.0 an access to 0x18 is answered with status 0x02.
  Software can tell the releases apart by ID bits 15:8.
* Ports, pins, outline, abstract and supply pins are unchanged, and so are the partition's views.
* The block's layout, netlist, wires, timing models and timing reports are new, from the ECO's layout. The
  clock insertion delay and port skew moved by less than 5 ps (the flow's flop arrival at slow is 2.490 ns
  against 2.485 ns); the sign-off figures of 1.1 are in the README.
* Scan chain 16 holds the 23 new flops and is 1,444 flops long; the other chains are as in 1.0.
* 1.0 had no spare cells, and 1.1 has none either, so a later change cannot be made in metal alone.
* The ECO moved 1.0's clock arrivals at the top a little: every flop of clk arrives as late or later, by 1.9 ps
  on average and 21 ps at most at the fast corner, and 5.5 ps on average and 64 ps at most at the slow corner.
  The most moved flops hang on the three feeding nets that took a new leaf buffer, and the mean arrival that
  the port budgets count from moved by 2 ps (fast) and 6 ps (slow). The run record of the ECO has the figures.

What changed for the chip in 1.2:

* Function, registers, ports, pins, outline, abstract and supply pins are those of 1.1. The partition's
  abstract is equal to 1.0's, and it is placed four times into the block as before.
* Spare cells: 28 clusters in each partition (336 spares and 140 tie cells) and 31 at the block level (372
  spares and 155 tie cells), each of two scan flops with reset, two inverters, two nand2, a nor2, an a22oi, an
  o21ai, an xnor2, a mux2 and a buf_2, all at drive 1 but the buffer. Every input is tied (the flops' reset
  high, all else low, the clock too), every output is open, and none is on a scan chain or a clock net, so the
  chains and the clock trees' cells and sinks are those of 1.0 and 1.1. The router moved some neighbouring
  wires, clock leaf nets among them, by about 1 ps of arrival; the timing figures of 1.2 are in the README.
  Each level's spare-cell list (reports/spare_cells.txt in the views, written from the final database by
  eco/spares/spare_list.tcl) gives every spare's cluster, cell and place, and for each cluster the clock points
  for its spare flops. The specification's section on spare cells says how a metal-only fix uses them.

What changed for the chip in 1.3:

* Registers: STATUS bit 6 (period_erased, W1C), set by every erased decision, also once ERASED_COUNT has
  saturated; IRQ_MASK bit 6 (its mask onto ring_irq); the version in ID, now 3. Software can tell the releases
  apart by ID bits 15:8.
* Ports, pins, outline, abstract, supply pins and every cell's place and size are those of 1.2, and the
  partition is 1.2's. Only Via1, Metal2, Via2, Metal3, Via3 and Metal4 change (reports/mask_changes.txt), so a
  mask order needs those six masks alone.
* The block's netlist, wires, timing models and timing reports are new. Chain 17 is two flops longer (1,423);
  the other 18 chains are unchanged.
* Placed cells: 18,720 in each partition (18,244 of logic, 336 spares, 140 ties) and 20,024 at the block level
  (19,497 of logic, 372 spares, 155 ties), 94,904 in all (signoff-07).
* The block's and the partition's layouts, netlists, wires, timing models and reports are new. The spares
  took out decap: 787 decap and fill cells in each partition and 842 at the block level.
* The block's two clock feeds of the partitions are routed again under the clock-trunk rule (0.4 um on Metal4
  and Metal5 at double spacing), which 1.0 and 1.1 missed on them. Their buffers and sinks are unchanged; the
  partitions' clock now arrives 8 to 37 ps later at the slow corner and 7 to 33 ps later at the fast corner
  than in 1.1 (own clock report, signoff-07 against signoff-08), which the block's timing and its timing
  models include.

Views
-----

``make handoff`` builds every hand-off view from a clean checkout and gathers them in build/views/. The block's
own views stand at the top of the folder and are the ones the chip places and times. The views of the
idm_channel partition, which is merged four times into the block's layout, stand in build/views/idm_channel/ for
checks across the hierarchy, such as flat timing. Each level has its layout, abstract and final netlist, a timing
model and extracted wires at each corner, its constraints in each mode, and in reports/ its derated timing and
its clock-trunk report. The target fails, and names the file, if any of them is missing or empty.

The corners are those of the kit's cells: slow at 1.08 V and 125 C, typ at 1.20 V and 25 C, and fast at 1.32 V
and -40 C (the SRAMs' fast view is at -55 C). The wires of every corner come from one extraction with the kit's
nominal rules, whose capacitance is scaled by 1.12 at slow, 1.0 at typ and 0.88 at fast, with the resistance
left nominal. The modes are func, with clk at 137.5 MHz (7.2727 ns) in releases 1.0 to 1.3 and at 150 MHz
(6.6666 ns) in releases 2.0 to 2.3, and shift (scan shift at 25 MHz).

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
     - the block's own spare cells (release 1.2): each spare and tie cell with its cluster and place, and for
       each cluster the clock points for its spare flops; from 1.3 each used spare is marked with the net it
       drives
   * - reports/mask_changes.txt
     - block
     -
     - release 1.3 only: the masks whose drawn geometry differs from 1.2's GDS and those that do not, with the
       area added and removed on each layer, for the mask order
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
     - the partition's spare cells (release 1.2), in the partition's own coordinates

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

The table gives the figures of the delivered release, 2.3, and of 2.2 to 2.0. Power is the average over the testbench's workload run at the
typical corner, and the current is that power drawn from VDD at 1.2 V. The static IR drop is measured with the
supplies ideal at the pins.

=======  ===========  ==========  ===============  ==========================  ==========
release  power of     current     power of each    static IR drop, partition   run
         the block    from VDD    partition        / block level / together
=======  ===========  ==========  ===============  ==========================  ==========
2.3      112.77 mW    94 mA       21.67 mW         0.141% / 0.467% / 0.608%    signoff-14
2.2      113.14 mW    94 mA       21.67 mW         0.141% / 0.466% / 0.607%    signoff-13
2.1      115.00 mW    96 mA       22.23 mW         0.083% / 0.478% / 0.561%    signoff-12
2.0      111.66 mW    93 mA       21.46 mW         0.157% / 0.462% / 0.619%    signoff-11
=======  ===========  ==========  ===============  ==========================  ==========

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

clk is 137.5 MHz (7.2727 ns) in function in releases 1.0 to 1.3 and 150 MHz (6.6666 ns) in releases 2.0 to
2.3, and 25 MHz in scan shift. ring_clk is 25 MHz and asynchronous to clk. Both resets are active low, asserted
asynchronously and released synchronously inside the block, and each must be held for at least 200 ns. A reset
of either domain alone is safe at any time (see the specification's table of resets). In test mode
(test_mode = 1) the reset synchronizers are bypassed.

The chip's clock tree must allow for the block's insertion delay from its clock pins to its registers. The
table gives the mean arrival at the block's own registers, which the port budgets count from, and the largest
distance of a port register from that mean, as the sign-off measured them in the functional mode of the
delivered release, 2.3 (signoff-14). Each partition adds 1.34, 0.85 and 0.57 ns at slow, typ and fast from its
own clk pin (the partition's run of signoff-14), and clk reaches the partitions' clk pins at 1.046 ns (slow)
and 0.455 ns (fast) on average, within 0.059 and 0.040 ns of each other (own clock report, signoff-14). Across
all flops of clk the spread is 0.161 ns at the block's level and 0.240 ns inside a partition at the slow corner
(own clock report, signoff-14). Release 2.2's top had a clk mean arrival of 2.869, 1.792 and 1.185 ns with port
skews of 0.103, 0.051 and 0.028 ns (signoff-13), and release 1.0's figures are in its run record (signoff-05);
2.0's were not recorded, and its timing models are the reference for its insertion delay.

=========  ===================  ==================  =======================  ======================
corner     clk mean arrival     clk port skew       ring_clk mean arrival    ring_clk port skew
=========  ===================  ==================  =======================  ======================
slow       2.683 ns             0.078 ns            1.358 ns                 0.004 ns
typ        1.686 ns             0.045 ns            0.859 ns                 0.003 ns
fast       1.118 ns             0.037 ns            0.574 ns                 0.003 ns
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
4k                  clk        chain 0 of partition k (u_chan0 to u_chan3)           772
4k + 1 to 4k + 3    clk        chains 1 to 3 of partition k                          773
16                  clk        the block's own core logic                            1,444 (1,421 in 1.0)
17                  clk        the block's own core logic                            1,421
18                  ring_clk   the ring domain                                       72
==================  =========  ====================================================  ========

The lengths are those of the scan shift simulation through all 19 chains of the routed netlist (signoff-05 for
1.0, signoff-06 for 1.1). In 2.3 the partition's chains hold 782 and 783 flops, and chains 16 and 17 hold 1,476
and 1,477 (floorplan check and scan shift of signoff-14).

What the chip must check
------------------------

* Fill and density: the block carries no metal fill, and its DRC was run without the density rules.
* The notch: the transmit sequencer placed in the notch must keep the kit's spacing to the block's outline and
  meet its pins on the notch edges; the block's own checks saw no neighbour there.
* Antennas of chip nets that end on the block's pins, since the abstract gives only the pins' own areas.
* The chip grid's drop to the block's supply pins, within what the chip leaves of the supply budget.

Known weaknesses
----------------

* In 2.3's mutant draws (signoff-14) the partition's survivors are 2.2's, and the top's are 2.2's but the
  window's wrap: the resets of erase_valid and of a partition's period_start_q and the scheduler SRAM's read
  enable during a write, which the run record of 2.3 argues, not shown by simulation.
* In 2.2's mutant draw (signoff-13) these survive in the partition: a decoder mutant that ignores row 0's
  erasure-bit validity (row 0's bit is always known before a block's last row is decided within the contract),
  the third slot's block entry loaded on every offer (caught only with profiles of one or two bins behind a
  waiting first bin, which no run has), an equivalent mutant of the block-joining logic (newer stuck at 1 where
  it is ANDed with a kept profile's conditions) and mag_valid's reset; at the top the resets of erase_valid and of a partition's period_start_q, the window's wrap
  in the period control (equivalent with 32 windows) and the scheduler SRAM's read enable during a write. The
  run record of 2.2 gives the
  reasons, which were not shown by simulation.
* Mutants that no test at the ports catches in 1.0: 4 of 30 at the top (9, 21, 24, 30) and 1 of 30 in the partition
  (30), with 2 of 20 control mutants in the partition (100, 102). The run record of the mutant draws argues
  each as not visible at the ports within the contract; that argument was not shown by simulation.
* Thinnest margins of release 1.1 (signoff-06): hold +0.056 ns at the block level and flat hold +0.031 ns, both
  on the scan hop from u_detector.u_floor.mean[21] into tag_diff_a[0]'s scan input at the fast corner, a path of
  1.0's logic; setup +0.294 ns at the block level. The ECO shortened that hop's launching net (a gate it
  replaced stood farther away) and loaded the capture clock's feeding net with a new leaf buffer, which together
  took about 40 ps from it (the ECO's run record).
* Thinnest margins of release 1.0 (signoff-05): hold +0.061 ns in the partition (u_store.u_decoder.rd_addr[4] into the
  SRAM's B_ADDR[4], fast), hold +0.081 ns at the block level (into u_detector.u_floor.square_work_a[16] on its
  scan input, fast), and flat hold +0.033 ns from a partition's decoder address into its SRAM. Setup is
  +0.297 ns at the block level (the channel reset stage into partition 0) and +0.337 ns in the partition (the
  recovery of rst_n).
* The peak supply current was not measured.
* The sign-off's RTL check of the block leaves some compare points of the squarer to 20,000 random cycles
  instead of a proof: 14 of 9,515 in 1.0 (signoff-05), 15 of 9,584 in 1.1, all in
  u_detector.u_floor.u_squarer.cross_product (bits 10 and up in 1.0, 6 to 20 in 1.1). The
  own check squarer-equiv proves the squarer synthesized alone equal to its RTL, but not the squarer's cells
  inside the block's netlist.
* The clock-trunk report judges every shape of a trunk, the router's patches included, and its spacing to
  every other net at twice the minimum (0.42 um on Metal4 and Metal5). A router's patch on the landing of a via
  that stands on the trunk's own pin, below Metal4, passes with that via stack as pin access. Every released top
  from 1.0 to 2.0 fails it, as the pending list details: 1.0 and 1.1 on their two clock feeds of the partitions
  at 0.2 um (the flow took a partition's clock pin for a leaf sink), 1.2 and 1.3 on the landings of 1.1's
  clock-gate outputs 0.23 um from signal wires and three Metal4 landing patches at 0.2 um, 2.0 on one such patch
  and its widened feeds 0.275 um from VDD's via landings. Their partitions pass, and so do both levels of 2.1.
  The hand-offs of 1.0 to 2.0 carry their failing reports; that of 2.1 stops on a failed report.
* Release 1.2 lists its spare flops under the frozen check's except (pattern spare_c*_flop*), since the check
  counts every added flop as a clock-tree sink and register, and is signed off at both levels in signoff-09 and
  release-1.2-09. 1.0 and 1.1 passed every check of the sign-off (signoff-05, signoff-06, release runs), and
  their own checks passed before the trunk report was corrected.
* The decap taken out for the spares is 1.25% of the partition's decap. Round a partition cluster, grown by
  50 um, a window lost 3.2 to 15.1% of its decap and the estimated local droop rose by 2.9% at the median and
  9.5% at worst (cluster c05, beside an SRAM), and at the top by 2.3% and 3.3% (decap-windows-01). The figure
  of 35 to 47% given for release 1.2 holds only for a window about 50 um across. The estimate is a charge
  balance, not a dynamic drop analysis, and it leaves SRAMs and partitions out.
* Release 1.3 is a metal-only change on 1.2's top: it changes Via1, Metal2, Via2, Metal3, Via3 and Metal4 and
  keeps every other mask, Metal1 included, as the mask-change list in the hand-off shows. It uses 10 spares of
  cluster c11 and 4 of c25, which the 1.3 spare-cell list marks. Its two new flops join clknet_leaf_202_clk
  and clknet_leaf_206_clk, which have no free place left under the fanout limit of 8; the spare flops of
  clusters near them must take their clock elsewhere.
* Release 1.3's bench cannot reach a saturated ERASED_COUNT, so the rule that period_erased is set then too is
  checked by the model's own test alone, and a delay of a core cycle or two on bit 6's way to ring_irq would
  pass the bench, because ring_irq may move at the third or fourth ring edge.
* LOST_BLOCKS saturation is not reached by the bench; the model's self-test covers it.
* Releases 1.0 to 2.2 misjudge some range profiles, as the table of fixes gives. Release 2.3 judges every
  profile by its own period for every input that the compressor contract allows, the rest of a profile cut by
  a core reset included. The contract asks the compressor to raise each first bin no later than the strobe of
  period q + 16, and to be reset with both resets; a compressor that raises a first bin later may have it
  stored as a later period's, and one that goes on with a cut profile through both resets has its rest judged
  as a profile of its own.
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
* 2.2's top meets setup by +0.015 ns at the sign-off (signoff-13), on the core reset's recovery path across the
  L to u_dec_slice2, which the flow's extraction put at +0.41 ns. On 2.3's top that path has +1.895 ns and the
  worst setup is +0.291 ns (signoff-14).
* Release 2.0's top failed the locked bench's registers run at 6.6666 ns in signoff-11, when the case spaced its
  sweep of STATUS bit 6 516 cycles apart. The case now spaces it 527 cycles apart, and a whole sign-off of 2.0
  passes at both levels (signoff-2.0-12).
* In both grades the scan_en tree (some 580 buffers and inverters in the partition, up to 17 levels) is held by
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
