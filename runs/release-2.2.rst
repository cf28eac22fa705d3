release-2.2: range-profile periods
==================================

Release 2.2 is release 2.1 with each range profile's period known from the raise of its first bin at the top's
pins and the strobes while that bin waits there, both levels laid out again from 2.2's sources by the grade's
flow (the specification's section on release 2.2). The figures come from builds of clean clones of the project,
made with ``make signoff``, and from the project's own build where a row says so.

The fault
---------

Release 2.1 took a profile's period from its 4-bit number and the previous profile's: the latest period with
the number, or the first one after the previous profile's when the input had been held at four period starts or
the previous profile was too old. The three new runs of 2.2's bench give inputs within the contract where that
guess goes wrong, and each fails on 2.1's RTL (runs-on-2.1, ``make periods-runs-on-2.1``)::

    fail run/test=pause_after_hold: BENCH FAIL ring at 151051000: record 2 (read 0x12, tag 0): data 0000000d,
        expected 00000000 or 00000000 under ffffffff
    fail run/test=repeat_after_hold: BENCH FAIL dec2 at 116445000: entry 2 word 0 (bin 0 tx 0): 1024ffb4 last 0,
        expected 06190eb9 last 0
    fail run/test=reset_after_hold: BENCH FAIL dec0 at 110732000: entry 2 word 0 (bin 0 tx 0): 002fed04 last 0,
        expected fb1cfbbe last 0

In pause_after_hold, channel 2's compressor pauses from period 53 to 71 after a hold of dec2_ready; 2.1 took the
profile of period 72 for period 56's, dropped it as too old and every later one after it (RP_ERRORS2 read 13,
two of five blocks). In repeat_after_hold a repeat of period 36 (channel 1) and period 36's profile sent after
37's (channel 2) are raised young and wait at the pins across an 18-period hold; 2.1 stored them as period 52's.
In reset_after_hold the first bin of period 53, raised before a core reset in period 68, is taken one cycle
after the strobe of period 69, whose number it carries; 2.1 stored it as period 69's.

The inputs were first drawn up under 2.1's contract and are kept within 2.2's: a compressor that raises a first bin
later than the strobe of period q + 16 is outside the contract, so the runs' compressors skip such profiles, the
core reset of reset_after_hold comes in period 68 rather than 73 (a first bin waits at the pins only as the
second profile of a block, which with the hold from period 54 is period 53's, and for 2.1 to fail the strobe
after the reset must carry 53's number), and repeat_after_hold holds dec2_ready as well as dec1_ready, so that
the reordered profile on channel 2 waits across the hold.

The mend
--------

The compressor raises a first bin at an age of 15 at most, so at its raise the profile's period is the latest
with its number. Each top range-profile slice counts the strobes while the first bin waits at its pins, up to
16, and passes a bin more than 15 periods old at its transfer on with the number cp + 1, which the partition
reads as an age of 15. The partition's table takes every age as (cp - rp_period) mod 16 again, with the previous
newer profile's age counted to 16. The model judges each profile by the period the case generator gives it, and
refuses a case where the specification's counted rule would disagree.

The first version compared the pin's rp_period with the count in one cycle; the top then met setup through that
input by only +0.084 ns in the flow's report, and the waiting bin's number now comes from a register (+0.493 ns
in the flow's clk group).

Layout
------

The first 2.2 builds met three misses, each mended in the grade's flow for 2.2 and each leaving 2.0's and 2.1's
layouts byte for byte as they were (DEF md5 d2036083/d3add049 and cbb2cd6d/bba960b0 after each change):

- Trunk report of the top: 2 failed shapes, a 0.95 um Metal3 jog of clknet_10_23__f_clk at its driver's pin,
  which lies off the Metal4 tracks::

      FAIL layer: wire on Metal3 0.200 um wide, (2050.955 1467.380) to (2052.100 1467.580), next to clkbuf_10_23__f_clk/X
      FAIL layer: via Via3_XY off the trunk layers away from the net's pins, at (2051.855 1467.335), ...

  flow/grade_150mhz/trunk_stacks.tcl moves the Via3 onto the pin's stack and joins it to the trunk with Metal4
  of the trunk's rule. The sign-off's routing check then failed Min_Area on Metal3 at the stack (so-routing)::

      fail rules/Min_Area/Metal3: 1 in .../violations.txt: clknet_10_23__f_clk at 2051.055 1467.480 um

  and the step now leaves a landing patch of the layer's minimum area, with which the routing check passes on
  that layout (jog-routing). The released 2.2 layouts have no such jog.
- Floorplan check, spare rule, at both levels: k-medians left one register of the partition 204.1 um from every
  cluster (at most 187.6) and one of the top 396.7 um (at most 395.5). The grade's detailed placement now moves
  the nearest centre towards a register that is farther than 5 um inside the reach; the partition needed eight
  moves (176.4 um after legalization), the top none. The floorplan fault, which took two clusters out, left
  2.2's top within the count's tolerance and had to take out enough to be one beyond it (three on 2.2's top).
- Electrical check of the partition in the first whole run (signoff-13a): three pins over 0.9 ns at the slow
  corner, worst remap9088/A2 at 0.9328 ns. The partition now repairs the routed limits against 0.9 ns / 1.12
  too, as 2.1's top does after its setup repair (ch-elec: electrical and slack pass).

Runs
----

============== ========== ====================================================================================
run            commit     result
============== ========== ====================================================================================
b1             8c5b6f4    --only lock,design,bench of both 2.2 configurations (project build): 15 of 15 and 16
                          of 16 items, the twelve partition runs and the top's runs pass; block_cycles 2048,
                          erasure latency 26 cycles
runs-on-2.1    8c5b6f4    make periods-runs-on-2.1: the three new runs fail on 2.1's RTL (lines above)
wait-fault     8c5b6f4    reset_after_hold with its WAIT event's raised-before cycle set to 4096 in a scratch
                          copy of the vectors: the bench fails it ("raised in cycle 4284, not before cycle
                          4096"), as it must
trunk-22a      5d64197    trunk report of the first 2.2 top: 2 failed shapes (above)
so-routing     d533308    --only routing on the top with the jog taken out: Min_Area/Metal3 fails (above)
floorplan-22a  d533308    floorplan checks: spare rule fails at both levels (above)
jog-routing    d76c4fc    --only routing on a scratch build with 8c5b6f4's detailed placement, which has the jog,
                          and the landing patch: PASS (6 of 6 items); trunk report 0 failed
signoff-13a    d76c4fc    make signoff on a clean clone: partition SIGNOFF FAIL on electrical (above); the top
                          ran on that partition until it was stopped, every check so far passing
ch-elec        c570ed4    --only electrical,slack on the partition with the limits repaired again: PASS,
                          setup +0.231 ns, hold +0.068 ns
top-elec       c570ed4    --only electrical,slack,clocks on the top: PASS, setup +0.015 ns (the core reset's
                          recovery into u_dec_slice2.out_valid across the L), hold +0.105 ns
signoff-13     c570ed4    make signoff SIGNOFF_FLAGS=--record on a clean clone: see below
mut20-13       9352a5c    stalls extended with first bins raised 14 or 15 periods late that wait across 1 to 3
                          strobes: fails with the top's mutant 20 planted by hand (dec1, entry 11 word 0:
                          18e3f9b6 against 0eaaf66a) and on 2.1's RTL, passes on 2.2's; b2: lock, design and
                          bench of both configurations pass (15 of 15, 16 of 16)
ci-22a         1f4f26b    .ci/run on a clean clone with a bare PATH and no HOME: 32 passed, 0 failed, 1,148 s
ci-22b         9352a5c    the same: 32 passed, 0 failed, 1,286 s
release-2.2-13 9352a5c    --release of both configurations on the clone of signoff-13 brought to 9352a5c: see
                          below
============== ========== ====================================================================================

signoff-13
----------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of c570ed4 with an empty build folder ran in 76 minutes.
It built 1.0 to 1.3 and both 2.2 levels, ran the whole sign-off of each 2.2 configuration with the lock check
in force, then every own check of 2.2 and its runs on 2.1's RTL. Both 2.2 DEFs of the clone equal the project's
build (md5 c9c64b6d for the partition, 369cc18d for the top). The runs wrote their figures into runs/signoff.csv
(692de94). The partition passed; the top failed its mutant check alone, so make exited 2.

idm_channel_profile_periods (reports/idm_channel_profile_periods_signoff-13.txt)::

    PASS  bench        15 of 15 items passed, 82 s
    PASS  slack        42 of 42 items passed, 119 s
    PASS  mutants      2 of 2 items passed, 552 s
    PASS  faults       1 of 1 items passed, 52 s
    SIGNOFF PASS idm_channel_profile_periods: 31 passed; not applicable: rebuilt, levels, record

markhor_idm_profile_periods (reports/markhor_idm_profile_periods_signoff-13.txt)::

    PASS  slack        48 of 48 items passed, 161 s
    PASS  faults       10 of 10 items passed, 127 s
    FAIL  mutants      1 of 2 items passed, 2476 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL markhor_idm_profile_periods (not signed off): 31 passed; failed: mutants

=====================================  ===================  ===================  =============================
figure                                 idm_channel          markhor_idm          2.1 (signoff-12)
=====================================  ===================  ===================  =============================
setup, slow corner                     +0.231 ns            +0.015 ns            +0.508 / +0.236 ns
worst path                             rst_n into           core reset's stage
                                       u_hadamard.          into u_dec_slice2.
                                       capture_use[1]       out_valid, across
                                       (recovery)           the L (recovery)
register setup                         +0.480 ns
hold, fast corner                      +0.068 ns            +0.105 ns            +0.131 / +0.111 ns
clock skew (sign-off)                  0.240 ns             0.200 ns             0.210 / 0.173 ns
static IR drop                         0.141%               0.466% (VDD)         0.083% / 0.478%
power, workload at typ                 21.67 mW             113.14 mW            22.23 / 115.00 mW
cells placed                           18,827               21,199               18,699 / 20,995
registers (synthesis)                  3,131                3,007                3,154 / 2,951
utilization                            53.6%                47.0% (sign-off)     53.8% / 46.9%
mutants, all / control                 96.7% / 85%          83.3% / 100%         93.3% / 85%, 90% / 100%
=====================================  ===================  ===================  =============================

The top's setup path is the core reset from u_reset_ctrl.core_stage_n to the decoded-output slice of channel 2,
about 25 buffers across the L, which the flow's extraction put at +0.41 ns; it passes with +0.015 ns. The
partition's hold (+0.068 ns) is thinner than 2.1's, and the flat timing gives setup +0.060 ns and hold +0.080 ns
(fast). The partition has 23 registers fewer than 2.1's (the held-start count, the 16-bit age and the previous
number) and the top 56 more (a number, a wait flag, a registered number and a count of five bits in each of the
four slices).

Own checks (reports/own_checks-2.2_signoff-13.txt): frames equal 1.2's partition and 1.3's top (195 and 453
pins) and the frame fault fails; the ten faults carried onto 2.2's sources equal the committed ones; trunk
reports 0 failed at both levels (124 and 139 trunk nets, narrowest spacing 0.420 um) and the trunk fault fails
on the added wire's spacing alone; floorplan checks pass with 27 and 32 spare clusters (28 and 32 by the rule,
within one; farthest register 176.9 and 329.6 um, reach 184.2 and 401.6 um) and the floorplan fault fails with
three clusters out; scan shift passes 4 and 19 chains; x-propagation passes on RTL and netlist at both levels;
the SDC, clock (flop skew 0.240 / 0.179 ns in the partition, 0.200 / 0.074 ns at the top, slow / fast), EM (no
layer over its limit) and IR-share (0.607% of 3%) checks pass; flat timing passes; the squarer's proof passes;
the three new runs fail on 2.1's RTL.

Surviving mutants
~~~~~~~~~~~~~~~~~

The partition's draw passes its bars (29 of 30, 17 of 20); the top's caught 25 of 30. Survivor 20 of the top
lay in 2.2's new logic and got a better test: the run stalls now has first bins raised 14 or 15 periods late that
wait across one to three strobes, and with the mutant planted by hand stalls fails on channel 1 (dec1, entry 11
word 0: 18e3f9b6 against 0eaaf66a). The others are argued here, not shown by simulation.

- top 20: bit 1 of channel 1's copy of the current period number stuck at 1 in the top's range-profile slice.
  It matters only for a first bin that waits across strobes with its age crossing 15, which no run had before.
- top 14: the window's wrap in the period control stuck off. With LAGS = 16 there are 32 windows, and the
  five-bit window count wraps at the same period by itself; only sweep_start after the first sweep is lost, and
  a partition starting window 0 from its shadow gets the same chips, except after a cut period, which is outside
  the contract.
- top 10 and 22: u_detector.erase_valid and a partition's period_start_q without their resets. Each is loaded
  every cycle from a register that the reset clears (launch_valid, the period control's period_start), so it is
  cleared one clock edge into a reset of at least 200 ns.
- top 25: the scheduler SRAM's read enable held during a write, in logic that 2.2 did not change, not analysed.
- partition 28: row 0's erasure-bit validity ignored in the decoder's wait. Row 0's bit comes 26 cycles after
  its period's end, and a block decodes only once its later rows are decided, which needs a later profile.
- partition 96 (control): the load of the third slot's block entry on every offer, as 2.1's 97: read only for a
  first bin in the third slot, which needs profiles of one or two bins behind a waiting first bin.
- partition 103 (control): newer stuck at 1 in same_block, equivalent as in 2.1 (102).
- partition 100 (control): u_corr.mag_valid never reset, logic that 2.2 did not change, not analysed.

release-2.2-13
--------------

The clone of signoff-13 was brought to 9352a5c, which extends stalls and adds the record of signoff-13. make
r22-final rebuilt both levels from the regenerated sources with the same DEFs (md5 c9c64b6d and 369cc18d). Each
configuration then ran with --release, every check with the release bars and the record compared, and make
r22-checks and periods-runs-on-2.1 ran again. It took 48 minutes, and everything passed (exit 0).

idm_channel_profile_periods (reports/idm_channel_profile_periods_release-2.2-13.txt)::

    PASS  bench        15 of 15 items passed, 224 s
    PASS  mutants      2 of 2 items passed, 421 s
    PASS  faults       1 of 1 items passed, 47 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS idm_channel_profile_periods: 32 passed; not applicable: rebuilt, levels

markhor_idm_profile_periods (reports/markhor_idm_profile_periods_release-2.2-13.txt)::

    PASS  bench        16 of 16 items passed, 59 s
    PASS  drc          3 of 3 items passed, 1264 s
    PASS  mutants      2 of 2 items passed, 1430 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       10 of 10 items passed, 128 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS markhor_idm_profile_periods: 33 passed; not applicable: rebuilt

The top's draw caught 26 of 30 (86.7%) and 20 of 20 control mutants; mutant 20 is caught, and 10, 14, 22 and
25 survive. The partition's draw is that of signoff-13 (96.7% / 85%, survivors 28, 96, 100 and 103). The own
checks (reports/own_checks-2.2_release-2.2-13.txt) gave the figures of signoff-13 again.

What was not run: the top's whole run without the release bars after stalls was extended (the --release run
runs every check); signoff-2.1, signoff-2.0 and signoff-1.x, whose layouts rebuild byte for byte.

