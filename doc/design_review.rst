markhor-idm design review
=========================

The plan was reviewed before design work by readers who had only the requirements and the plan, and who worked
concrete cases through it. A second reading of the plan and the requirements followed. Each finding below holds
for the plan as it was. The fix is now part of the specification (markhor-idm specification), and the last
column names the test or run that covers it, or says that none has been run yet.

First review
------------

====  ========  ==========================================================  =================================================================  ==========================================
id    severity  failing case                                                fix                                                                covered by
====  ========  ==========================================================  =================================================================  ==========================================
R1    high      Generators reloaded from the seeds every period, so the     Generator runs at index (n - w) mod 512, shadow copy at chip       model self-test (lags 0, 15, 16, 17, 300,
                window never moved: an interferer at lag 300 was never      512 - LAGS, seeds at window 0, one-chip hold at the 511 to 0       511 at LAGS 8, 16, 24); bench run
                seen and only slots 0 to 7 were counted.                    wrap, window counted in the partition.                             lag_sweep
R2    high      rst_n alone released mid-profile stored bins 100 to 255     period_number with the strobe, rp_period on profiles,              bench run core_reset
                as bins 0 to 155 and paired every later profile with the    erase_period on erasure bits, 16-entry table, age window of
                erasure bit of the period two later.                        eight periods, bin count restarting at rp_last.
R3    high      Strip above partition 3 (about 65 um) had to carry about    All partition pins but the decoded output in the west 280 um of    floorplan check at global placement of
                230 wires on about 215 usable tracks.                       the north edge, ring pins at the mouth of the channel between      the top (not run yet)
                                                                            partitions 2 and 3, scheduler SRAM clear of the strip's mouth.
R4    high      A ring reset alone after an odd number of accesses made     Both handshake ends held in reset while either reset is            bench runs ring_reset and resets_together
                the core see a toggle and perform a phantom access; a       asserted, held address and data without reset, not-ready answer
                core reset alone repeated the last ring write.              while the core is in reset.
R5    medium    After a +6 dB noise step with K = 16 the floor never        Forced commit after LIMIT consecutive erased periods, with         model self-test; bench run noise_step
                committed again and every period stayed erased.             status bit and counter.
R6    low       At LAGS 24 slots 0 to 7 were counted twice a sweep; two     Only lags below 512 count in the last window; read-modify-writes   model self-test; bench run scheduler
                detections in one slot in one period added one.             granted as units with forwarding.
R7    low       SRAM read margin taken from the best clock-to-output        Budget restated (0.75 to 0.85 ns left); capture flops near the     derated read path after the clock tree
                (5.25 ns) instead of 5.30 to 5.33 ns at real loads.         DOUT pins; SRAM clocks taken early.                                (not run yet)
R8    low       Trunk stubs below Metal4 would break the trunk rule.        Only via stacks below Metal4; the trunk report fails on any        trunk report on both routed levels (not
                                                                            lower or narrower segment.                                         run yet)
R9    low       The top's single-port SRAM had upright Metal4 supply        Macro grid of TopMetal1 straps over the stripes, via stacks only.  sign-off layout group on the top (not
                stripes and no way onto a TopMetal1/TopMetal2 grid.                                                                            run yet)
R10   low       LAGS chosen from synthesized cells while the target         Count at first synthesis and first placement, set LAGS from the   sizing record in runs/
                counts placed cells would land five steps too high.         measured ratio, derive both outlines again.
====  ========  ==========================================================  =================================================================  ==========================================

Second reading
--------------

====  ========  ==========================================================  =================================================================  ==========================================
id    severity  failing case                                                fix                                                                covered by
====  ========  ==========================================================  =================================================================  ==========================================
S1    high      Core leaves reset in period 5: profiles 4 and 5 are         A profile offered for a later period marks every older period      bench runs core_reset and stalls
                dropped, block 1 never completes, and profile 10 waits      without a profile as missing; rows are judged present, absent or
                for ever for a read of block 1. One late profile hangs      pending bin by bin, absent rows decode as erased, and a block
                the channel the same way.                                   with no stored profile gives no words.
S2    medium    A steady source of one bin every two cycles takes 2,560     The decoder reads bin b as soon as all four rows' copies of bin b  bench run workload (steady source)
                cycles a block when decoding waits for the fourth whole     are written.
                profile.
S3    medium    Halving every count each sweep keeps a steady single-code   Each detection adds WEIGHT (256 by default) and each sweep decays  model self-test; bench run scheduler
                interferer's count at 1, the same as one false alarm.       the count by 1/2^DECAY (1/16), with the margin in the same units.
S4    medium    ring_rst_n falling just before a clock edge clears the      Each reset reaches the other domain through its synchronizer and   bench runs ring_reset and resets_together;
                core-side write strobe asynchronously inside the setup      acts synchronously there; toggles cross through one stage more     crossing check of the sign-off
                window of the register being written.                       than the resets.
S5    medium    The scheduler SRAM starts with random contents, so the      All 256 words are written to zero after every core reset before    bench run scheduler; gate-level runs from
                first hops follow power-up values for up to 32 sweeps.      any other access is granted; STATUS.sched_ready shows the end.     random starts (sign-off)
S6    medium    Window 0 starts with stale taps 1 to LAGS - 1 after a       Window 0 loads its taps from a fixed linear function of the        model self-test at LAGS 24; bench run
                reset, and in every sweep at LAGS 24 (the last window's     seeds (the sequences stepped backwards), whatever LAGS is.         lag_sweep
                copy holds c[496 - k] where c[512 - k] is needed).
====  ========  ==========================================================  =================================================================  ==========================================
