route-03: the top routed, its first sign-off groups and the own checks
======================================================================

Both levels were built from synthesis to merged GDS at LAGS = 8 (``make LEVEL=idm_channel final`` then
``make LEVEL=markhor_idm final``, under a minute together on eight cores).

The top's clock tree balances to the partitions' clk pins, which arrive at 0.75 to 0.95 ns (slow); with the
partitions' own 1.40 ns inside, their flops land near the top's own flops (slow mean 2.21 ns). The scheduler
SRAM's clock buffer is tapped from an early tree net, 0.5 to 0.85 ns ahead of the top's flops: its read path has
1.43 ns of slack and its input hold 0.19 ns. An antenna diode stands beside every partition input that the top
drives and every top gate that a partition drives (776 in all), because the partition's abstract has no
antenna values. Global routing had no overflow in the strip above partition 3; detailed routing left no marker.

The first run of the sign-off command's layout and timing groups on the top failed one check, electrical:
eleven test_mode select pins of the reset-bypass muxes had 1.53 ns of slew against the 0.9 ns limit. The layout
holds test_mode at 0, and repair then left that constant net unbuffered. test_mode is now left free for the one
repair in detailed placement, and the second run passed all 13 checks:

    setup_slack_ns=0.322 hold_slack_ns=0.069 port_skew_ns=0.088 clock_slew_ps=129 router_violations=0

==========================  ==============  ==============
figure                      first run       second run
==========================  ==============  ==============
electrical                  FAIL, 1.531 ns  PASS
worst data slew             1.531 ns        0.837 ns
setup / hold                passed          +0.322 / +0.069 ns
==========================  ==============  ==============

The project's own checks on route-03:

- sdc-check: the derates (cells 1.113 and 0.912, nets 1.05 and 0.95), 0.9 and 0.45 ns transition limits,
  fanout 8, uncertainties and periods are in force at both levels and modes.
- clock-report: flop skew 0.287 ns (partition) and 0.257 ns (top) at the slow corner, within the 0.3 ns bound.
- ir-share and em-check (ir-01): drop 0.125% in the partition and 0.418% at the top, 0.544% in all against
  3%. The worst grid segment carries 0.61 of its DC limit. A wire stub that ends inside a cell's own supply pin,
  where the solver feeds the cell's whole current through one point, reads 1.036 and is reported but not
  judged. The partition's TopMetal1 straps are ideal sources in its own run, so their current is measured at
  neither level (estimate 1.4 mA per strap against about 33 mA allowed).
- flat-timing (flat-01): between registers setup +0.372 ns and hold +0.043 ns in func and shift at both
  corners. Port paths showed up to -0.082 ns of hold there, because in a flat netlist the mean clock arrival that
  the port budgets count from is taken over the partitions' flops too, about 0.25 ns before the top's own
  registers; each level's own sign-off judges its ports.
- trunk-report: 71 failing segments in the partition and 59 at the top, at the clock gates' CLK pins and
  where the router tapers trunk wires near the clk and ring_clk ports and some tree buffers.

Not run on route-03: a whole sign-off of the top (DRC, LVS, power, gate-level simulation, the levels check).
