release-2.1: range-profile ages and the whole trunk rule
========================================================

Release 2.1 is release 2.0 with range-profile ages judged in whole periods at the first bin's transfer at the
top's pins, and with its clock trunks under the whole trunk rule, both levels laid out again from 2.1's sources
by the grade's flow (the specification's section on release 2.1). The figures come from builds of clean clones
of the project, made with ``make signoff``, and from the project's own build where a row says so.

The fault
---------

With dec0_ready low for 20 periods from the strobe of period 6 and every period's profile sent in order, 1.3's
RTL (and so 2.0's) takes the first bin of period 5 in period 26, at an age of 21 that reads 5 in four bits, and
stores periods 5 to 20 as periods 21 to 36. The run long_hold of 2.1's bench fails there on the first decoded word
of the wrong rows (rtl-1.3-runs)::

    fail run/test=long_hold: BENCH FAIL dec0 at 104533000: entry 2 word 0 (bin 0 tx 0): 089b0fd3 last 0,
        expected 0ee5035c last 0
    fail run/test=late_edge: BENCH FAIL dec2 at 111452000: entry 2 word 0 (bin 0 tx 0): e313fbb0 last 0,
        expected ee5efe4b last 0
    fail run/test=hold_past_32: BENCH FAIL dec0 at 159961000: entry 2 word 0 (bin 0 tx 0): f2a1053f last 0,
        expected 12c7eb24 last 0

On 2.1's RTL the three runs pass with 2,048 cycles a block and an erasure latency of 26 cycles as before
(signoff-12, and the partition's bench check on the project's build for hold_past_32). In late_edge the bench's
first-bin monitor gives the transfers of period 5's first bins against the strobe of period 21, at an age of 15::

    edge: channel 0 profile 5, first bin transferred in cycle 11945, strobe in cycle 11952 (-7)
    edge: channel 1 profile 5, first bin transferred in cycle 11948, strobe in cycle 11952 (-4)
    edge: channel 2 profile 5, first bin transferred in cycle 11951, strobe in cycle 11952 (-1)
    edge: channel 3 profile 5, first bin transferred in cycle 11954, strobe in cycle 11952 (2)

On 1.3's RTL the run stops at 20 errors before that summary, on the first decoded words of channel 2.

The mend (eco/stale_profiles/rtl.patch) first took a period to follow the previous profile's after any period
start at which the input was held. Ordinary flow control holds the input at a period start now and then, so a compressor that then
paused for 16 periods had every later profile dropped until a core reset. The rule now needs four held period starts, which only a hold that can leave the compressor 16
periods behind gives; the model counts them the same way, and its self-test fails a model that counts one.

Runs
----

============== ========== ====================================================================================
run            commit     result
============== ========== ====================================================================================
bench-2.0-12   0c4a9b1    --only bench on 2.0's top with the lock's registers case spaced 527 cycles: 16 of 17
                          items, the registers run passes at 6.6666 ns; the one failure was the pending row
                          with nothing under it, which 0c4a9b1 removes
trunk-21       ed51093    the new trunk report on every released layout (project build): partitions 0 failed;
                          tops 1.0 80, 1.1 91, 1.2 11, 1.3 15, 2.0 6 failed shapes
slack-21a      f215b81    --only slack,electrical,clocks on the first 2.1 build (project build): partition
                          passes (setup +0.508, hold +0.131 ns); top fails electrical, 6 pins over 0.9 ns,
                          worst u_adder_tree.near_a[73]/D at 0.935 ns behind a buf_1 that the routed setup
                          repair left on a 0.55 mm wire
slack-21b      29083ac    the same on the build with the limits repaired again after the setup repair: top
                          passes (setup +0.236, hold +0.111 ns); the partition is byte for byte unchanged
ci-21a         29083ac    .ci/run on a clean clone with a bare PATH and no HOME: 26 passed, 0 failed, 1,223 s
signoff-12     29083ac    make signoff SIGNOFF_FLAGS=--record on a clean clone, lock in force: 84 min, SIGNOFF
                          PASS at both levels (31 and 32 checks), every own check of 2.1 passes
mut26-12       d4abc0c    hold_past_32 and long_hold on 2.1's RTL with signoff-12's surviving mutant 26 (the
                          carry into the age's bits 15:5 stuck at 0) planted by hand: hold_past_32 fails,
                          long_hold passes; hold_past_32 passes on 2.1's RTL and fails on 1.3's
release-2.1-12 07cf306    --release of both configurations on the build of signoff-12 brought to 07cf306
                          (both DEFs unchanged): see below
ci-21b         1e70a70    .ci/run on a clean clone with a bare PATH and no HOME: 26 passed, 0 failed, 1,115 s
============== ========== ====================================================================================

signoff-12
----------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 29083ac with an empty build folder ran in 84 minutes.
It built 1.0 to 1.3 and both 2.1 levels, ran the whole sign-off of each 2.1 configuration with the lock check
in force, then every own check of 2.1 and its runs on 1.3's RTL (make exit 0). Both 2.1 DEFs of the clone equal
the project's build (md5 cbb2cd6d for the partition, bba960b0 for the top). The runs wrote their figures into
runs/signoff.csv (07cf306).

idm_channel_stale_profiles (reports/idm_channel_stale_profiles_signoff-12.txt)::

    PASS  frozen       4 of 4 items passed, 64 s
    PASS  slack        42 of 42 items passed, 129 s
    PASS  bench        11 of 11 items passed, 209 s
    PASS  mutants      2 of 2 items passed, 588 s
    PASS  faults       1 of 1 items passed, 58 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS idm_channel_stale_profiles: 31 passed; not applicable: rebuilt, levels, record

markhor_idm_stale_profiles (reports/markhor_idm_stale_profiles_signoff-12.txt)::

    PASS  bench        16 of 16 items passed, 78 s
    PASS  slack        48 of 48 items passed, 135 s
    PASS  frozen       4 of 4 items passed, 151 s
    PASS  mutants      2 of 2 items passed, 2534 s
    SIGNOFF PASS markhor_idm_stale_profiles: 32 passed; not applicable: rebuilt, record

=====================================  ===================  ===================  =============================
figure                                 idm_channel          markhor_idm          2.0 (signoff-11)
=====================================  ===================  ===================  =============================
setup, slow corner                     +0.508 ns            +0.236 ns            +0.211 / +0.243 ns
worst path                             rst_n into           u_chan0/dec_data[6]
                                       u_hadamard.          into u_dec_slice0.
                                       phase[2] (recovery)  out_data[7]
register setup                         +0.615 ns            +0.236 ns
hold, fast corner                      +0.131 ns            +0.111 ns            +0.099 / +0.099 ns
clock skew (sign-off)                  0.210 ns             0.173 ns             0.192 / 0.187 ns
static IR drop                         0.083%               0.478% (VDD)         0.157% / 0.462%
power, workload at typ                 22.23 mW             115.00 mW            21.46 / 111.66 mW
cells placed                           18,699               20,995               18,178 / 20,590
registers (synthesis)                  3,154                2,951
utilization                            53.8%                46.9% (sign-off)     53.1% / 46.9%
mutants, all / control                 93.3% / 85%          90% / 100%           96.7% / 90% (partition)
coverage, lines / branches             100% / 100%          100% / 100%
=====================================  ===================  ===================  =============================

Own checks (reports/own_checks-2.1_signoff-12.txt): frames equal 1.2's partition and 1.3's top (195 and 453
pins) and the frame fault fails; the ten faults carried onto 2.1's sources equal the committed ones; trunk
reports 0 failed at both levels (169 and 155 trunk nets, narrowest spacing 0.440 and 0.420 um) and the trunk
fault fails on the added wire's spacing alone; floorplan checks pass with 27 and 31 spare clusters (28 and 32 by
the rule, within one) and the floorplan fault fails two clusters short; scan shift passes 4 and 19 chains;
x-propagation passes on RTL and netlist at both levels; the SDC, clock (flop skew 0.212 / 0.090 ns in the
partition, 0.173 / 0.073 ns at the top, slow / fast), EM and IR-share (0.561% of 3%) checks pass; flat timing
setup +0.285 ns, hold +0.094 ns (fast); the squarer's proof passes; long_hold and late_edge fail on 1.3's RTL.

Surviving mutants
~~~~~~~~~~~~~~~~~

Both mutant checks pass their bars, and these mutants survive signoff-12's draw. Mutant 26 gets the run
hold_past_32 (mut26-12); 29, 97 and 102 are argued here, not shown by simulation.

- partition 26: high_up stuck at 0, the carry into the age's bits 15:5. Only ages of 32 and more use those bits,
  and long_hold stays under 32. hold_past_32 catches it (mut26-12).
- partition 29: the age's saturation at 65,535 periods stuck off. No run can last 65,535 periods (some 224 ms at
  150 MHz).
- partition 97 (control): the load of the third slot's block entry on every offer. The entry is read only for a
  first bin in the third slot, and another first bin is offered before that one leaves only with profiles of one
  or two bins, which no run has behind a waiting first bin.
- partition 102 (control): newer stuck at 1 in same_block. same_block matters only through a kept profile, and
  a kept profile is newer, so the mutant is equivalent.
- partition 100 (control), top 10, 21 and 25: u_corr.mag_valid, u_detector.erase_valid and a partition's
  period_start_q never reset, and the single-port SRAM's read enable held during a write. They lie in logic that
  2.1 did not change and were not analysed in this release.

release-2.1-12
--------------

The clone of signoff-12 was brought to 07cf306, which adds hold_past_32 and the record of signoff-12; both DEFs
stayed the same (md5 cbb2cd6d and bba960b0). Each configuration then ran with --release, every check with the
release bars and the record compared, and make r21-own-checks stale-runs-on-1.3 ran again on those runs. It
took 49 minutes, and everything passed.

idm_channel_stale_profiles (reports/idm_channel_stale_profiles_release-2.1-12.txt)::

    PASS  bench        12 of 12 items passed, 133 s
    PASS  mutants      2 of 2 items passed, 431 s
            note: survivor 29 (all): ...idm_profile_table.sv:189: '!high_down' stuck at 1, in the logic of
            u_store.u_table.age_full
    PASS  faults       1 of 1 items passed, 50 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS idm_channel_stale_profiles: 32 passed; not applicable: rebuilt, levels

markhor_idm_stale_profiles (reports/markhor_idm_stale_profiles_release-2.1-12.txt)::

    PASS  bench        16 of 16 items passed, 140 s
    PASS  mutants      2 of 2 items passed, 1406 s
    PASS  faults       10 of 10 items passed, 137 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS markhor_idm_stale_profiles: 33 passed; not applicable: rebuilt

The partition's mutants came to 96.7% of all and 85% of the control mutants; mutant 26 is caught, and 29, 97,
100 and 102 survive as in signoff-12. Flat timing, clock skew, EM, IR share and the SDC check gave the figures of
signoff-12 again.
