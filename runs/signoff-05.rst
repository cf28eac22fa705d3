signoff-05: clean rebuild and whole sign-off of both levels
============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of main at commit 1923df6, with build/ a link to
an empty folder, from 09:35:19 to 10:35:17 (3,599 s, exit 0). It rebuilt both levels from the RTL to GDS on the
route-06 flow, ran a whole sign-off of each level and then every own check. Every part passed.

Parts and times
---------------

=================================================  ===================  =========  ==========================
part                                               started              time       result
=================================================  ===================  =========  ==========================
idm_channel, synthesis to GDS and views            09:35:19             36 s       built
markhor_idm, synthesis to GDS                      09:35:55             48 s       built
sign-off of idm_channel (-j 8)                     09:36:43             677 s      SIGNOFF PASS, 29 checks
sign-off of markhor_idm (-j 8)                     09:48:02             2,753 s    SIGNOFF PASS, 30 checks
trunk report, floorplan check, scan shift, xprop   10:33:55             8 s        all pass at both levels
own checks (SDC, clock, EM, IR share, flat)        10:34:03             74 s       all pass
=================================================  ===================  =========  ==========================

The sign-off runs its checks side by side. In the top's run the DRC ended last, 2,753 s after the start,
after IR (2,463 s) and the routing check (1,849 s).

Verdict lines::

    SIGNOFF PASS idm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS markhor_idm: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check wrote its 15 figures to runs/signoff.csv, as --record does, instead of comparing them.

Figures against route-05
------------------------

The route-05 column is signoff-04 (partition) and signoff-top-04 (top), the figures of runs/signoff.csv before
this run.

==========================================  ===================  ===================  ========  =====================
figure                                      route-05             signoff-05           change    reason
==========================================  ===================  ===================  ========  =====================
partition setup slack, slow                 +0.631 ns            +0.337 ns            -47%      1
partition hold slack, fast                  +0.046 ns            +0.061 ns            +33%      1
partition cell area                         328,348 um2          337,264 um2          +2.7%     2
partition power, typ                        19.28 mW             19.56 mW             +1.5%
partition wire length                       867,765 um           874,845 um           +0.8%
partition static IR drop                    0.098%               0.132%               +35%      3
partition placed cells                      17,405               18,244               +4.8%     2
top setup slack, slow                       +0.093 ns            +0.297 ns            +219%     4
top hold slack, fast                        +0.055 ns            +0.081 ns            +46%      5
top cell area                               334,407 um2          336,254 um2          +0.6%
top power, typ                              100.6 mW             101.7 mW             +1.1%
top synthesized cells                       12,947               12,902               -0.3%
top wire length                             1,954,863 um         1,952,240 um         -0.1%
top static IR drop                          0.415%               0.421%               +1.4%
top placed cells                            19,177               19,281               +0.5%
whole design, placed cells                  88,797               92,257               +3.9%     2
==========================================  ===================  ===================  ========  =====================

1. The partition's worst setup path is the recovery of rst_n at u_store.u_hadamard.capture_use[1], whose clock
   now arrives earlier, since the branch behind the Hadamard stage's gates no longer carries the SRAM buffers'
   wire (route-06). Between registers setup is +0.796 ns. Hold is now set by u_store.u_decoder.rd_addr[4] into
   SRAM 1's B_ADDR[4], with hold repaired to 0.14 ns instead of 0.1 ns.
2. The buffers that join the SRAM buffers to the tree, and the larger hold margin, which adds hold buffers.
3. The worst point is now beside the clock's root buffer in the north-west corner, where the buffer that feeds
   the SRAM clocks stands and draws its current (VDD 1.58 mV at (96.8, 1436.5)).
4. The top was placed and routed anew on the partition's new views. The former worst path (cfg_seed_a2[5] into
   partition 0) no longer binds; the worst is now the channel reset stage into partition 0's rst_n.
5. The ECO stage for scan-shift hold added 69 hold buffers (route-06); the worst hold is now a scan input in
   the noise floor.

Own checks
----------

Summary lines are in runs/reports/own_checks-03.txt.

- Trunk report: 0 failing segments (partition 135 trunk nets, top 132).
- Floorplan check: all pass. Partition 52.5% (target 52 within 2), top 54.4% (54 within 2), channels
  16.32 um, strip 114 nets on 322 tracks (35.4%, at most 70%).
- Scan shift through all 19 chains and the four-state simulation of both levels: pass.
- SDC check of both levels and modes: pass.
- Clock report: flop skew 0.253 ns (slow) and 0.151 ns (fast) in the partition, 0.171 and 0.112 ns at the top,
  0.011 and 0.006 ns on ring_clk, against 0.3 ns.
- Electromigration: worst 0.230 of the DC limit (top, VSS Metal1), 0.139 in the partition.
- IR share: 0.132% + 0.421% = 0.553% of 3%.
- Flat timing, both modes at slow and fast: pass. Worst setup +0.319 ns between registers at slow,
  u_reset_ctrl.chan_stage_n[0] to u_chan0/u_store.u_hadamard.capture_use[1]; worst hold +0.033 ns between
  registers at fast, u_chan3/u_store.u_decoder.rd_addr[0] into u_chan3/u_store.u_sram0; port paths +0.514 ns
  setup (dec2_ready into u_dec_slice2) and +0.095 ns hold (rp1_data[31] into u_rp_slice1).

Not checked
-----------

The DRC ran with the kit's deck as configured in signoff/, without the density rules, since the block carries
no fill. The peak supply current was not measured.
