markhor-idm integration notes
=============================

markhor-idm is delivered as one hard macro, markhor_idm, with the four idm_channel partitions already merged into
its layout. These notes are for the chip team that places it next to the transmit sequencer, the range
compressor and the Doppler block. Behaviour, ports and registers are in the specification and the interface
document.

Views
-----

``make handoff`` builds every hand-off view from a clean checkout and gathers them in build/views/:

=============================  =========================================================================
view                           contents
=============================  =========================================================================
markhor_idm.gds                layout with the partitions' and SRAMs' cells merged
markhor_idm.lef                abstract: the L outline on the OVERLAP layer, pins, obstructions over the
                               outline only (the notch is free), supply pins on TopMetal2
markhor_idm_CORNER.lib         timing model for each corner (slow, typ, fast), each written in a session
                               of its own
markhor_idm.v                  final netlist (partitions as instances of idm_channel)
idm_channel.v                  the partition's final netlist
markhor_idm.spef               parasitics of the top, and idm_channel.spef of the partition, one
                               extraction each, used at every corner
markhor_idm.func.sdc           constraints of the functional mode as the timer holds them on the routed
                               top, and markhor_idm.shift.sdc of scan shift
reports/                       final setup and hold paths, timing summary and trunk report of each level
=============================  =========================================================================

The timing models include the aging derate of the automotive grade: cell delays 1.113 late and 0.912 early,
nets 1.05 and 0.95, on top of which the chip applies nothing further for this block.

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

The block's grid uses TopMetal1 and TopMetal2. The chip grid must feed VDD and VSS at the ends of the
TopMetal2 straps on the outline, which are the supply pins: every strap ends in a pin on the west edge, and
the straps of the southern band also on the east edge. The block's static IR drop is within 1.0% at its own level and 2.0% inside
each partition, so the chip grid's own drop to those points must stay within its share of the supply budget
that the chip allots. Signals use Metal1 to Metal5 only, and nothing of the block is above TopMetal2.

Clocks and resets
-----------------

clk is 137.5 MHz in function and 25 MHz in scan shift. ring_clk is 25 MHz and asynchronous to clk. Both
resets are active low, asserted asynchronously and released synchronously inside the block, and each must be
held for at least 200 ns. A reset of either domain alone is safe at any time (see the specification's table of
resets). In test mode (test_mode = 1) the reset synchronizers are bypassed.

Test
----

There are 19 scan chains on scan_in[18:0] and scan_out[18:0]: chains 0 to 15 run through the partitions
(4k + j is chain j of partition k), 16 and 17 through the top's core logic, and 18 through the ring domain.
Shift at 25 MHz with scan_en and test_mode held at 1. Every clock gate opens while scan_en is 1.

Contracts
---------

The contracts with the neighbouring blocks are stated in the interface document. The points that most often
go wrong at integration are:

* period_strobe must be in the same cycle as chip 0 at the sample pins, and strobes at least 512 cycles apart.
* Range profiles carry the period number of the chips they came from, come in period order and finish within
  eight periods of their period's end.
* The Doppler block may stall, but a long stall drops profiles, whose rows then decode as erased.
