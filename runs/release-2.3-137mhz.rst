release-2.3 at 137.5 MHz
========================

Release 2.3's layouts, laid out at 6.6666 ns by the grade's flow, signed off at 137.5 MHz against the
specification's 137.5 MHz limits, so that the product at 137.5 MHz has the range-profile mends of 2.1 to 2.3
(the specification's section on release 2.3, At 137.5 MHz). No stage was run again: the partition's DEF md5 is
c9c64b6d and the top's 5751b6e9 in every build below, as in signoff-14.

The faults at 137.5 MHz
-----------------------

Release 1.3 was the 137.5 MHz product, and it carries the range-profile faults of the README's table. 2.3's
runs of those faults were run with the 137.5 MHz bench on the RTL of releases that have them (``make
r23-137mhz-runs-on-old-rtl``). On 1.3's RTL late_edge, repeat_after_hold, reset_after_hold and cut_by_reset
fail; on 2.1's RTL pause_after_hold, repeat_after_hold and reset_after_hold; on 2.2's cut_by_reset. For
example, on 1.3's RTL (run oldrtl-137b)::

    fail run/test=late_edge: BENCH FAIL dec2 at 121584000: entry 2 word 0 (bin 0 tx 0): e313fbb0 last 0,
        expected ee5efe4b last 0
    fail run/test=cut_by_reset: BENCH FAIL ring at 88851000: record 0 (read 0x12, tag 0): data 00000000,
        expected 00000001 or 00000001 under ffffffff

The first version of the check (oldrtl-137a) also listed long_hold and hold_past_32 for 1.3's RTL, as 2.1's
check does with 2.1's bench, and failed::

    FAIL runs on 1.3 at 137.5 MHz: long_hold did not fail on 1.3's RTL with a bench verdict
    runs on 1.3 at 137.5 MHz: late_edge fails on 1.3's RTL, as it must
    FAIL runs on 1.3 at 137.5 MHz: hold_past_32 did not fail on 1.3's RTL with a bench verdict

Both runs pass on 1.3's RTL with 2.3's bench at 150 MHz too (oldrtl-150a), and fail there with 2.1's bench
(oldrtl-21a), each with a scratch configuration written by scripts/runs_on_rtl.py. Since 2.2 the bench's compressor keeps the contract: it
raises no first bin past an age of 15 and drops the profiles that it can no longer raise in time, so a long
Doppler hold no longer brings a profile to the pins 16 or more periods late. The age fault of 1.0 to 2.0 then
shows only at the edge that late_edge drives, a first bin raised at an age of 15 and transferred after the
strobe. The check lists the runs that fail; the two runs are kept in the bench, and the integration notes list
the weakness.

Runs
----

Runs marked (tree) ran on the project's working tree with the content that 9a67586 then committed.

============== ========== ====================================================================================
run            commit     result
============== ========== ====================================================================================
bench-137      (tree)     --only lock,design,bench of both 137.5 MHz configurations: 15 of 15 and 16 of 16 runs
                          pass at 7.2727 ns, a block every 2,048 cycles, erasure latency 26 cycles
oldrtl-137a    (tree)     the first runs-on-old-RTL check: fails on long_hold and hold_past_32 (above)
oldrtl-150a    (tree)     long_hold, late_edge and hold_past_32 of 2.3's bench at 6.6666 ns on 1.3's RTL: only
                          late_edge fails
oldrtl-21a     (tree)     the same runs of 2.1's bench at 6.6666 ns on 1.3's RTL: all three fail
oldrtl-137b    (tree)     the check as committed: 8 runs fail on the RTL that they must fail on, exit 0
timing-137a    (tree)     --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions of both
                          configurations on the project build: all pass, setup +0.527 / +0.897 ns, hold +0.068 /
                          +0.102 ns
ci-23c         9a67586    .ci/run on a clean clone with a bare PATH and no HOME, on CPUs 8 to 14 beside
                          signoff-15: 41 passed, 0 failed, 1,600 s
signoff-15     9a67586    make signoff SIGNOFF_FLAGS=--record on a clean clone: see below
handoff-137    9a67586    make handoff on the project build: 50 files in build/views, exit 0, clk at 7.2727 ns
                          in both func SDCs; worst clk setup in the hand-off reports +0.763 ns (top) and
                          +0.820 ns (partition), slow corner, and the partition's reset recovery +0.384 ns
handoff-150    9a67586    make handoff-150mhz on the project build: 50 files in build/views-150mhz, exit 0;
                          worst clk setup +0.292 ns (top) and +0.214 ns (partition), as handoff-23; GDS and
                          timing models equal those of build/views
release-137-15 aaca380    --release of both 137.5 MHz configurations on the clone of signoff-15: see below
ci-23d         aaca380    .ci/run on a clean clone: 41 passed, 0 failed, 1,898 s
ci-23e         892a1c4    .ci/run on a clean clone with a bare PATH and no HOME: 41 passed, 0 failed, 2,115 s
============== ========== ====================================================================================

signoff-15
----------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 9a67586 with an empty build folder ran in 165 minutes
and exited 0. It built 1.0 to 1.3 and both 2.3 levels (DEF md5 c9c64b6d and 5751b6e9, as in the project's
build), ran the whole sign-off of each 2.3 configuration at 137.5 MHz and then at 150 MHz with the lock check in
force, then every own check of 2.3 at both clocks, its runs of the replaced releases' faults on their RTL at
137.5 MHz and its run of a cut profile on 2.2's RTL. The runs wrote their figures into runs/signoff.csv
(aaca380); those of the 150 MHz configurations came out as signoff-14's.

======================================  =======================  =======================  ======================
configuration                           verdict                  setup / hold             power
======================================  =======================  =======================  ======================
idm_channel_cut_profiles_137mhz         SIGNOFF PASS, 31         +0.527 / +0.068 ns       19.86 mW
markhor_idm_cut_profiles_137mhz         SIGNOFF PASS, 32         +0.897 / +0.102 ns       103.40 mW
idm_channel_cut_profiles                SIGNOFF PASS, 31         +0.231 / +0.068 ns       21.67 mW
markhor_idm_cut_profiles                SIGNOFF PASS, 32         +0.291 / +0.102 ns       112.77 mW
======================================  =======================  =======================  ======================

At 137.5 MHz (reports/idm_channel_cut_profiles_137mhz_signoff-15.txt and
reports/markhor_idm_cut_profiles_137mhz_signoff-15.txt)::

    PASS  bench        15 of 15 items passed, 296 s
    PASS  slack        42 of 42 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 449 s
    SIGNOFF PASS idm_channel_cut_profiles_137mhz: 31 passed; not applicable: rebuilt, levels, record

    PASS  bench        16 of 16 items passed, 110 s
    PASS  slack        48 of 48 items passed, 112 s
    PASS  frozen       4 of 4 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 2198 s
    PASS  faults       11 of 11 items passed, 202 s
    SIGNOFF PASS markhor_idm_cut_profiles_137mhz: 32 passed; not applicable: rebuilt, record

The partition's worst setup path is the recovery of rst_n into u_store.u_hadamard.capture_use[1] (+0.527 ns
against its port budget of 3.53 ns) and the top's is u_chan0's decoded data into u_dec_slice0.out_data[12]
(+0.897 ns), the same paths as at 150 MHz. Hold is the same to the picosecond: rp_data[3] into the partition's
slice (+0.068 ns) and a scan hop into u_detector.u_floor.peak[21] at the top (+0.102 ns), both fast. Clock skew
(0.240 and 0.160 ns), the clk mean arrival (2.683, 1.686 and 1.118 ns) and the port skew (0.078, 0.045 and
0.037 ns) equal the 150 MHz run's. The mutant draws are those of 150 MHz, with the same survivors (partition 28,
96, 100 and 103; top 10, 23 and 26), argued in the records of 2.2 and 2.3. The sign-off's RTL check of the top
leaves 15 of 9,848 compare points, all in the squarer's cross product, to 20,000 random cycles at both clocks.

Own checks at 137.5 MHz (reports/own_checks-2.3-137mhz_signoff-15.txt): the SDC check reads clk at 7.2727 ns
in both levels' functional constraints; the clock reports give a flop skew of 0.240 / 0.179 ns in the
partition and 0.161 / 0.090 ns at the top (slow / fast); no layer of either grid is over its current limit;
the IR share is 0.129% and 0.428%, 0.557% of 3% in all; the flat timing gives setup +0.767 ns at the slow
corner (on a port path; +0.913 ns between registers) and hold +0.080 ns at the fast corner; the squarer's
proof passes; and the eight runs fail on the replaced releases' RTL as they must. The checks that do not depend
on the clock (frames, carried faults, trunk reports, floorplan, scan shift, X propagation, spare lists, with
their checks on bad copies) passed in the same run, as r23-checks.

release-137-15
--------------

The clone of signoff-15 was brought to aaca380, whose runs/signoff.csv holds signoff-15's figures, and both
137.5 MHz configurations were run with --release, the partition first (51 minutes with the checks after them).
The DEFs were unchanged (md5 c9c64b6d and 5751b6e9). Both pass, with the record check within its bars
(reports/idm_channel_cut_profiles_137mhz_release-137-15.txt and
markhor_idm_cut_profiles_137mhz_release-137-15.txt)::

    PASS  mutants      2 of 2 items passed, 480 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS idm_channel_cut_profiles_137mhz: 32 passed; not applicable: rebuilt, levels

    PASS  mutants      2 of 2 items passed, 1652 s
    PASS  faults       11 of 11 items passed, 160 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS markhor_idm_cut_profiles_137mhz: 33 passed; not applicable: rebuilt

``make r23-137mhz-checks`` (every own check of 2.3 at 137.5 MHz, the runs on the replaced releases' RTL among
them) and ``make cut-runs-on-2.2`` passed again after them, exit 0.

CI on aaca380 (ci-23d, a clean clone, bare PATH, no HOME, CPUs 8 to 14 beside this run): 41 passed, 0 failed in
1,898 s.
