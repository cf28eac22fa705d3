signoff-top-01: first whole sign-off of markhor_idm
===================================================

A whole run of the sign-off command on the top of route-03 (with the bench of bench-02) took about an hour
with six jobs and ended SIGNOFF FAIL (the summary lines are in reports/markhor_idm_signoff-01.txt). 28 checks
passed, among them DRC, LVS, routing, gate-level simulation of all twelve runs from random starts, the mutant
draws, coverage, crossings and slack in both modes at every corner (setup +0.322 ns, hold +0.069 ns, power
100.9 mW). The levels check is open because the partition's own run is OPEN. One check failed:

    FAIL  ir  1 of 2 items passed
          fail drop/VDD: 1.0053 % (at most 1), 12.1 mV at u_chan2 (2392.98, 708.955)

The top's share of the IR budget is 1.0%. The run counts each partition's power from the partition's own
sign-off run, and the worst point is inside partition 2, in the middle of the row and farthest from the feed
points at the ends of the TopMetal2 straps on the outline. The earlier run of the ir check alone (ir-01) had
read 0.418%, before the partition's own run was there to give its power. The fix is more TopMetal2 straps over
the partition row or feed points along the south edge; it has not been made yet.

The run was made with --record, so runs/signoff.csv now holds the top's figures too.
