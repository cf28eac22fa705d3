route-05: the clock-trunk rule met at both levels
=================================================

route-05 is route-04 with the trunk pre-routes of the detailed-routing stage reworked. The trunk report,
which lists every wire segment of each trunk net by layer and width, now passes at both levels (final build
of route-05; the first build with the new pre-routes had 133 trunk nets at the top, all passing):

    idm_channel   trunk report: 134 trunk nets, 2028 wire segments, 0 failed
    markhor_idm   trunk report: 159 trunk nets, 1683 wire segments, 0 failed

===========================  ==========  ==========  ==========
failing segments             route-03    route-04    route-05
===========================  ==========  ==========  ==========
partition                    71          71          0
top                          59          45          0
===========================  ==========  ==========  ==========

Causes and fixes, by class of failure:

- Clock-gate CLK pins. The pin of sg13g2_slgcp_1 is 0.305 x 0.44 um. Sites and Metal4 tracks share the
  0.48 um pitch and a row is nine Metal3 pitches tall, so the pin stands at the same offset from the track
  crossings in every orientation, and no Via1 enclosure fits inside it at a crossing. The router discards a
  stack off the crossings and routes the pin narrow. A stack may now stand at a crossing where the cut is inside
  the pin and the via's Metal1 pad reaches past the pin's edge, at the point farthest from the cell's other
  Metal1 and never nearer than its spacing. The antenna diodes' pins take the same rule.
- Stacks the router dropped. Long Metal3 landings of a buffer's input and output stacks, 0.96 um apart, break
  the doubled spacing, and long Metal4 landings let the router shift a stack and join it on Metal3. Crowded
  stacks take square Metal3 landings, and every Metal4 landing is square. Stacks of one net within 4 um of each
  other are joined on Metal4 and Metal5 at trunk width before routing.
- Clock ports. The partition's clk pin was 0.2 um wide, so the trunk narrowed there, and at the top the router
  ran the trunks along the die edge at default width. Clock ports are drawn at trunk width, and each gets a 2 um
  trunk-wide wire into the die.
- SRAM edges. A trunk on the first Metal5 track over an SRAM drops to Metal4 within 0.42 um of the SRAM's
  Metal4 supply pins, and the router narrows it. Metal5 is blocked along the SRAMs' north and south edges while
  routing, and the blockage is removed before the database is saved.
- Supply-strap pads. Beside a few Metal5 via pads the router narrows 0.05 to 0.1 um of a trunk. Such nets are
  routed again from their stacks with a blockage over the narrow piece, for up to three rounds; each level
  needed one.

Both levels route with no marker. In a build of the same sources in a folder of its own, the kit's metal and
via rule tables passed on both GDS; the whole decks are the sign-off runs' drc check.

Two more changes came with this run. The partitions' timing views are now written from the extracted wires
with their capacitance scaled for each corner (1.12 slow, 0.88 fast), as the sign-off command scales them. On
those views dec_ready of partition 0, which crosses the whole die from the decoded-output slice at the east
edge, came out at +0.061 ns after routing, against +0.578 ns before. Long wires across the L move this much
between global routing and extraction, so the top now repairs setup to a 0.2 ns margin.

A first whole run of the sign-off command on this top (signoff-top-02) failed its electrical check at the slow
corner by 6 ps, on three pins of long nets from the west-edge input buffers:

    fail slew/func/slow_1p08V_125C: 3 pins over; worst _16524_/A1 0.9058 ns (at most 0.9)

Repair estimates wires without their coupling, and on those nets the extracted capacitance was 1.7 times the
estimate (0.152 against 0.09 pF on one of them). Repair now keeps 40% of the transition limit back at the top.
That rebuffered nets that hold repair had slowed, and the sample inputs lost their hold margin (-0.054 ns at
smp1_q[6]), so hold is repaired once more after it. The same runs showed ring_clk's port driving 1,000 um of
wire to the tree's first buffer at 0.46 ns against the 0.45 ns clock limit. Moving that buffer to the port
crowded the tree's next nets into the north end of the ring's channel, where one of them could not keep the
trunk's spacing, so instead a clock port whose first buffer stands more than 100 um away gets a sg13g2_buf_16
beside it, and a keep-out 30 um high covers the channel's north end and 20 um to each side. The partition's
settings leave its layout as it was (same GDS).

The next whole run (signoff-top-03, stopped after its electrical check) still found four pins over, up to
1.007 ns. Hold repair had swapped the west edge's input buffers for delay cells, which then drove the same long
wires. The buffers at input ports are now kept as they are through repair (do-not-touch), so hold delay goes in
beside the loads. The sign-off command's electrical, slack and clock checks alone then passed on the rebuilt
top, with setup +0.093 ns at the slow corner (cfg_seed_a2[5] from the register file to partition 0) and hold
+0.055 ns at the fast one (a sample input).

Timing after routing and the flow's own extraction, slow corner for setup and fast for hold (the sign-off
command's extraction adds the cut resistances and reads the top's worst setup lower, see above):

===========  ==============  ==============  =====================================
level        setup (ns)      hold (ns)       flop skew, slow (own clock report)
===========  ==============  ==============  =====================================
idm_channel  +0.482          +0.077          0.318 ns, over the 0.3 ns bound
markhor_idm  +0.536          +0.030          within the bound
===========  ==============  ==============  =====================================

The project's clock report, read on the sign-off command's extraction, which adds the cut resistances, finds
0.318 ns between the earliest flop of the profile table (tail_decided) and the latest of the Hadamard stage
beside the SRAMs at the slow corner, over the 0.3 ns that the project set itself. The check fails and the miss
is on the pending list. The sign-off command's own clock check, which holds registers on port paths within
0.3 ns of the mean arrival, is a separate check.
