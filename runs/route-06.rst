route-06: partition clock tree, ECO stages at the top
=====================================================

route-05 signed off at both levels, but the project's own clock report failed in the partition: 0.318 ns of
flop skew at the slow corner on the sign-off extraction, against our bound of 0.3 ns (checks-02). route-06
fixes that in the clock-tree script, and adds two ECO stages after detailed routing for what the new top
layout then showed at sign-off.

Partition flop skew
-------------------

The late flops were those behind the clock gates of the Hadamard stage and of the slice (pair_sum_q,
capture, slot bits), up to 0.23 ns after the mean of all flops. On the placement's wires the tree itself was
balanced to 0.171 ns; the spread came from the step after it. Each SRAM pair's clock buffer sits in its
channel and was hung directly on the tree net that reaches it about 0.5 ns ahead of the flops' mean. That net
was clknet_leaf_1_clk, 490 and 834 um from the two buffers, and it also drives the clock gates of the
Hadamard stage and the slice. The extra 1.3 mm of wire on it made every register behind those gates late:

==============================================  ==============  ======================
flop skew at the slow corner, cts stage         after the tree  after the SRAM hook-up
==============================================  ==============  ======================
route-05: SRAM buffers on the tap               0.171 ns        0.270 ns
route-06: through a buffer beside the tap       0.171 ns        0.171 ns
==============================================  ==============  ======================

The tree itself is the same in both: 557 buffers, eight levels, paths 6 to 8 deep. On the routed partition,
with the flow's wires scaled for the slow corner, the gated groups came in:

==========================================  ==================  ==================
registers (slow corner, mean / latest)      route-05            route-06
==========================================  ==================  ==================
all 3,091 flops                             1.293 / 1.492 ns    1.278 / 1.432 ns
140 behind the Hadamard pair gate           1.414 / 1.492 ns    1.352 / 1.432 ns
4 x 32 behind the capture gates             1.365 to 1.415 ns   1.335 to 1.355 ns
40 behind the writer's port gate            1.356 ns            1.353 ns
==========================================  ==================  ==================

Each tap now drives its SRAM buffers through a buffer of their own, placed beside the tap's driver, so the
branch keeps the load that the tree was balanced for. The buffer and its wire add about 0.45 ns, so the tap is
taken that much earlier (SRAM_TAP_DELAY), which keeps the SRAM clocks about 0.5 ns ahead of the flops' mean as
before (0.797 against 1.278 ns on the routed partition). Hold repair keeps 0.14 ns instead of 0.1 ns on the
placement's estimates, since routing took up to 0.055 ns from the range-profile inputs into the slice.

Before we found the cause we tried the tree builder's own means, with the SRAM hook-up unchanged. None is
kept. The figures are the routed partition's flop skew at the slow corner on the flow's wires scaled for the
corner, on which route-05 reads 0.287 ns (0.318 ns on the sign-off extraction):

=================================================  ==================================================
trial                                              result
=================================================  ==================================================
tree built without looking at timing               1.091 ns, latency +0.3 ns, some flops at 2.6 ns
tree built to 0.08 ns of skew                      0.392 ns, latency +0.26 ns
no skew spent on data paths                        unchanged, 0.287 ns
standing tree evened out after it was built        7 cells changed, 0.285 ns
sinks clustered within 60 um                       0.263 ns, latency +0.3 ns
buffers only, no inverters                         0.228 ns, latency +0.26 ns, but one trunk kept a
                                                   Metal3 jog through four reroutes
buffers only, to 0.1 ns of skew                    0.392 ns
late clock gates moved to earlier tree nets        0.812 ns at the cts stage: the nets that arrive early
                                                   enough are far from the gates
=================================================  ==================================================

Trunk reroute
-------------

The new tree left one trunk (clknet_3_4__f__00281_) with a 3 um Metal3 jog between two Metal5 pieces, where
the router found no room on the trunk layers. Rerouting from the stacks took the same jog every time, because
only narrowed pieces on the trunk layers got a blockage. A piece below the trunk layers that touches no stack
is now blocked too, and the second run routes round it: 0 failing segments at both levels.

ECO stages at the top
---------------------

With the new partition views the top's routing took three nets from partition 3's magnitude pins to the adder
tree along the partition row's north edge, changing layer every few tracks. Sign-off measured 1.07 ns of slew
on the worst (load_slew5281, sg13g2_buf_1 driving 550 um with 29 jogs), where the flow's estimate had been
under 0.54 ns and its own extraction read 0.96 ns. The new stage eco repairs slew and capacitance on the
extracted wires with 20% of each limit kept back and routes only the touched nets; it resized 10 cells.

The flat timing check, now judging the port paths too, then found the removal of rst_n at the core reset
synchronizer in scan shift at -0.003 ns (sign-off: +0.037 ns). The layout stages time the functional mode,
in which the reset pins have no hold check, so this path was never repaired. The new stage eco_shift repairs
hold with the shift mode's constraints on the extracted wires, to 0.04 ns, before eco; it added 69 hold
buffers at the top. Neither stage changes the partition, whose final DEF is the same with and without them.

Results
-------

Sign-off slack and electrical groups (try runs on the route-06 layouts), and the project's clock report on the
sign-off extraction:

===============================  ==================  ==================  ====================
figure                           route-05            route-06            run
===============================  ==================  ==================  ====================
partition flop skew, slow/fast   0.318 / 0.198 ns    0.253 / 0.151 ns    clock report
partition setup / hold           +0.631 / +0.046 ns  +0.337 / +0.061 ns  slack group
top setup / hold                 +0.093 / +0.055 ns  +0.297 / +0.081 ns  slack group
top slew, worst                  within 0.9 ns       within 0.9 ns       electrical group
flat hold, port paths, fast      -0.069 ns (old      +0.095 ns           own flat timing
                                 reference)
trunk report, failing            0 / 0               0 / 0               own trunk report
===============================  ==================  ==================  ====================

The partition's setup dropped because its worst path is the recovery of rst_n at a Hadamard flop, whose
clock now comes earlier; between registers it is +0.796 ns. The whole sign-off of both levels on this build
is signoff-05.
