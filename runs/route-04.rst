route-04: partition outline, top IR drop, noise-floor timing and the SRAM corridor
==================================================================================

Both levels were rebuilt from synthesis after three findings of route-03 and its sign-off runs.

Partition outline. The outline was sized from the synthesized cells with every flop at its scan size, and the
routed partition held 54.7% against 52% within 2 points, because placement, the clock tree and hold repair add
cells. Between the synthesized estimate and the routed layout of route-03 the cell area grew by 12%, so the
floorplan now multiplies the estimate by CELL_AREA_GROWTH = 1.12. The core went from 933.12 x 1,402.38 um to
957.12 x 1,436.40 um (die 963.84 x 1,443.96 um), and the routed partition holds 51.9%.

Top IR drop. signoff-top-01 read 1.005% of VDD against the top's 1.0% share, at partition 2 in the middle of
the row. The top is fed only at the ends of its TopMetal2 straps on the outline, and with 2.2 um straps almost
all of the drop built up along them. They are now 8 um wide at the same 75.6 um pitch.

Noise-floor timing. With the wider top (5,057.76 x 2,528.82 um) the first routed top missed setup by 0.184 ns
in the noise floor's mean-square datapath:

    u_detector.u_floor.tag_lag_b[1] -> square_work_b[41]   37 cells, 6.73 ns   slack -0.184 (slow, derated)

The path decoded the operand select from the tag registers, drove the 42-bit operand mux, then two adders and a
shifter. The selects and the carry-in are now registers loaded from the first tag stages, which hold the same
values one cycle earlier, so the cycle behaviour is unchanged (bench 16 of 16, mutants and coverage pass).

SRAM corridor. The decoded outputs of partitions 0 to 2 pass under the scheduler SRAM on their way to the strip
above partition 3, and the via stacks under the top's TopMetal1 straps take horizontal tracks there too. Global
routing overflowed at the SRAM's west edge, once inside the strip, which stops the stage. Each row below is one
run of the top from synthesis:

===========================================  ===================  =========  =========
change                                       overflowing edges    setup      hold
===========================================  ===================  =========  =========
new outline, RTL fix                         47 (1 in the strip)  stopped    stopped
Metal4 and Metal5 keep back 15%              11                   +0.200     +0.077
Metal3 and Metal5 keep back 15%              2                    +0.184     +0.073
SRAM 120 um from the notch, 30% everywhere   4                    +0.109     +0.025
SRAM 120 um and Metal3/Metal5 at 15%         0                    +0.324     +0.048
===========================================  ===================  =========  =========

Setup is at the slow corner and hold at the fast one, after routing and extraction, in ns. The last row is the
setup kept: the SRAM stands 120 um from the notch (was 60), and the horizontal layers keep back 15% of their
capacity in global routing. Detailed routing left no marker in any row.

The worst hold path of the top is the input of the sample pipeline of channel 2, whose flops are clocked about
0.26 ns after the mean arrival that the port budget counts from; hold repair holds 0.1 ns there before
detailed routing, and the routed wires take most of it back. It stays positive, but it is the thinnest margin
of the top.

A run of the ir check alone on this top read 0.239% with 22.9 mW, but that run gave the partitions no power,
since their own sign-off run was of an older layout; the whole run of the top is the figure that counts.
