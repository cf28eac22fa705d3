route-01: partition clock tree, routing and the trunk rule
==========================================================

This was the first run of idm_channel past detailed placement, at LAGS = 16, through the clock tree, global and
detailed routing, fill and the GDS. Several settings were decided on the way.

The stock tree gave 710 ps of skew and -0.111 ns of hold at the inputs, so the tree is now bounded at 0.15 ns
of skew. With the bound alone the SRAM clocks were balanced with the flops, which left -0.617 ns of hold at the
SRAM write inputs while the read path had +0.628 ns. The SRAMs are therefore clocked from an earlier point of
the tree, one buffer for each pair, about 0.45 ns ahead of the flops' mean arrival. Hold repair left six slew
misses, so repair_design runs after it, and hold is repaired again after global routing, where it had fallen
to +0.043 ns.

============================  ===========  ===========
figure                        before       after
============================  ===========  ===========
flop skew, slow corner        710 ps       155 ps
hold, inputs                  -0.111 ns    +0.100 ns
SRAM write-input hold         -0.617 ns    met
SRAM read-path slack          +0.628 ns    +1.27 ns
============================  ===========  ===========

Final figures: setup +0.650 ns, hold +0.067 ns, no router markers, no antenna violation. A partial sign-off run
on this layout (placement, macros, grid, routing, antenna, corners, parasitics, slack, clocks, electrical, sdc,
constrained, drc, lvs) passed every item, with setup +0.637 ns, hold +0.068 ns and clock slew 104 ps. DRC ran
without the density rules.

The trunk rule is not met. The router tapers a wide trunk wire to the default width near its pins and enters
pins with a short jog on Metal2 or Metal3. A via stack to Metal4 drawn at each trunk pin before routing, which
the router keeps, took the failing segments from 2,446 to 73:

    156 trunk nets, 2624 wire segments, 73 failed

62 of the 73 are at the CLK pins of the 27 clock gates (sg13g2_slgcp_1), whose pin has no Via1 position on the
track grid, 10 at nine buffer pins and one at the clk port. The trunk report was also run once on a copy of the
routed DEF with one Metal5 segment of clknet_0_clk moved to Metal3, and it failed there as it should. Still to
try: other track offsets on Metal2 and Metal4, and a via stack at the clock gates drawn with the net locked.
