signoff-01: first whole sign-off of idm_channel
===============================================

The partition of run route-02 (LAGS = 8, routed, GDS merged) went through a whole run of the sign-off command
in 19 minutes with four jobs. Every layout, timing, DRC and LVS check passed: setup +0.607 ns and hold
+0.055 ns over both modes and corners, no router marker, no antenna, static IR drop within the 2.0% share, LVS
clean with the SRAMs as black boxes. The verdict was SIGNOFF FAIL on three items:

- structure: test_mode is an unread input of the partition. It is there for the port list only, because the
  top bypasses the reset synchronizers in test mode, so it is now listed under [[allow]] with that reason.
- mutants: 16 of 30 caught in the draw over all modules (the bar is 26); the control draw passed. The
  partition's magnitudes are seen at the top's ports only through the decisions and the PEAK and FLOOR_MEAN
  registers, and every test case starts its profiles after the erasure bit has arrived, so the erasure-table
  path for a profile that is stored first is never taken. Both need better tests.
- record: runs/signoff.csv had no row yet. The next whole run is made with --record.

The summary lines of the run are in reports/idm_channel_signoff-01.txt. The clock-trunk rule, which the
sign-off command does not check, still fails at the clock gates (route-02).

    figures: setup_slack_ns=0.60724 hold_slack_ns=0.05469 power_mw=19.555 synth_cells=13133
