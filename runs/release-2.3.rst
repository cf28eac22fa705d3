release-2.3: profiles cut by a core reset
=========================================

Release 2.3 is release 2.2 with the rest of a range profile that a core reset cut dropped, both levels laid out
again from 2.3's sources by the grade's flow (the specification's section on release 2.3). The figures come from
a build of a clean clone of the project, made with ``make signoff``, and from the project's own build where a
row says so.

The fault
---------

A core reset alone cuts a profile whose bins are passing the top's pins, and the compressor, which is not reset,
sends the rest after the release. Release 2.2 took the first bin after the release for a profile's first bin and
judged it by (cp - rp_period) mod 16 and the strobes while it waited. The contract bounds only the raise of a
profile's own first bin, so the rest may come at any time, and when it was raised 16 to 24 periods after its
profile's strobe its age wrapped below the strobes since the reset. The new run cut_by_reset is the input of the
specification's example: channel 2 is cut after bin 93 of period 52 by a core reset in period 63 and sends bins
94 to 255 from period 69. On 2.2's RTL it fails (runs-on-2.2, ``make cut-runs-on-2.2``)::

    fail run/test=cut_by_reset: BENCH FAIL ring at 81491000: record 0 (read 0x12, tag 0): data 00000000,
        expected 00000001 or 00000001 under ffffffff
    BENCH FAIL dec2 at 92807000: entry 2 word 0 (bin 0 tx 0): 0ee81481 last 0, expected 1ad6ff74 last 0

2.2 counts no drop while the rest goes in, since it takes the rest for period 68's profile (age 1), and block
68-71 of channel 2 decodes row 0 from period 52's bins 94 to 255 (0ee81481 is that decode). At the end both
releases read RP_ERRORS2 = 0x101: 2.2 counts the rest's length error and the drop of period 68's own profile,
2.3 the rest's drop and length error. The read while the rest goes in and the decoded block tell them apart.

The mend
--------

Each range-profile slice of the top keeps a flag of a profile in progress at its pins, which only both resets
together clear (keep_reset_n, from the core reset and a new reset synchronizer of ring_rst_n on clk). After a
core reset alone a bin at the pins with the flag set is the rest of a cut profile: the slice takes it and every
bin up to rp_last and discards them, and pulses a drop and a length error into RP_ERRORSN. The partition never
sees the rest. The top has 18 registers more than 2.2's (four flags, four discard states, eight pulse flops and
the synchronizer's two stages); the partition's RTL and netlist are 2.2's.

The model cuts a profile in progress at a core reset alone and drops its rest. The bench's CUT event fails the
run unless the cut and the rest's raise happened as the case means. Each of its checks was seen failing on a bad
variant of the case (scratch copies of the vectors, 2.3's RTL)::

    cut: channel 2 had not taken bins 0 to 93 of a profile of rp_period 4, without its last, at the reset in
        cycle 9080                                    (pause after bin 59)
    cut: channel 2 rest raised in cycle 11028, not after the strobe in cycle 11440      (rest from period 67)
    cut: channel 2 rest of rp_period 4 is not younger than the 4 strobes since the release
    cut: channel 2 rest sent with rp_period 5, not the cut profile's 4

Layout
------

The partition came out of the grade's flow byte for byte as 2.2's (netlist, DEF md5 c9c64b6d, GDS, abstract and
timing models). The first 2.3 top failed its trunk report on five shapes at clkbuf_0__00371_/A (trunk-23a)::

    FAIL layer: patch on Metal3 0.200 um wide, (2711.085 1820.600) to (2711.605 1820.800), next to clkbuf_0__00371_/A
    FAIL width: wire on Metal4 0.200 um wide, (2710.940 1820.600) to (2711.140 1820.980), next to clkbuf_0__00371_/A
    FAIL layer: wire on Metal2 0.200 um wide, (2710.940 1819.760) to (2711.140 1820.800), next to clkbuf_0__00371_/A

After the trunk repair routed u_regfile.cfg_limit[2] again, 0.23 um from the trunk on Metal4, the router's
detailed routing had moved the trunk's access to that pin onto a 0.84 um Metal2 jog to a stacked Via2 and Via3.
The trunk stack step now moves both vias onto the pin's stack with Metal2 and Metal3 landing patches of
0.72 um by 0.2 um, removes the old Metal3 patch and gives the Metal4 stub the trunk's rule (773df8f). The nearest
other Metal3 was 0.64 um from the new patch and the nearest Metal4 0.66 um from the widened wire. The top then
reported 0 failed of 150 trunk nets and 0 router markers, and the sign-off's routing check passed on it
(so-top-23). 2.2's layouts have no such jog and rebuilt unchanged (DEF md5 c9c64b6d and 369cc18d).

Runs
----

Runs marked (tree) ran on the project's working tree with the content that 773df8f and 6431f21 then committed.

============== ========== ====================================================================================
run            commit     result
============== ========== ====================================================================================
b23            (tree)     the bench of 2.3 on the project build before commit: the twelve runs of each
                          configuration pass; cut_by_reset fails on 2.2's RTL; model self-tests 56 passed
trunk-23a      (tree)     trunk report of the first 2.3 top: 5 failed shapes (above)
so-top-23      (tree)     --only of every layout and timing group of the top on the project build: routing 6 of
                          6, slack 48 of 48, crossings 9 of 9 (the new reset entry among them), frozen 4 of 4;
                          power and IR need the partition's run and failed for that alone
mut-23         (tree)     --only coverage,mutants,gatesim,faults of the top on the project build: mutants 27 of
                          30 and 20 of 20, 11 of 11 faults (cut_forgotten caught by cut_by_reset), coverage
                          100% / 100%, gatesim 24 of 24
runs-on-2.2    6431f21    make cut-runs-on-2.2: cut_by_reset fails on 2.2's RTL (lines above)
ci-23a         6431f21    .ci/run on a clean clone with a bare PATH and no HOME, on CPUs 8 to 14 beside
                          signoff-14: 38 passed, 0 failed, 1,592 s
signoff-14     6431f21    make signoff SIGNOFF_FLAGS=--record on a clean clone: see below
ci-23b         3cbbbb9    .ci/run on a clean clone with a bare PATH and no HOME: 38 passed, 0 failed, 1,486 s
handoff-23     1463f00    make handoff on the project build: 50 files in build/views, exit 0; worst clk setup in
                          the hand-off reports +0.292 ns (top) and +0.214 ns (partition), slow corner
============== ========== ====================================================================================

signoff-14
----------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 6431f21 with an empty build folder ran in 81 minutes
and exited 0. It built 1.0 to 1.3 and both 2.3 levels, ran the whole sign-off of each 2.3 configuration with the
lock check in force, then every own check of 2.3 and its run on 2.2's RTL. Both 2.3 DEFs and GDS files of the
clone equal the project's build (DEF md5 c9c64b6d and 5751b6e9). The runs wrote their figures into
runs/signoff.csv (1463f00).

idm_channel_cut_profiles (reports/idm_channel_cut_profiles_signoff-14.txt)::

    PASS  bench        15 of 15 items passed, 60 s
    PASS  slack        42 of 42 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 501 s
    PASS  faults       1 of 1 items passed, 54 s
    SIGNOFF PASS idm_channel_cut_profiles: 31 passed; not applicable: rebuilt, levels, record

markhor_idm_cut_profiles (reports/markhor_idm_cut_profiles_signoff-14.txt)::

    PASS  bench        16 of 16 items passed, 146 s
    PASS  crossings    9 of 9 items passed, 87 s
    PASS  slack        48 of 48 items passed, 214 s
    PASS  mutants      2 of 2 items passed, 2443 s
    PASS  faults       11 of 11 items passed, 136 s
    SIGNOFF PASS markhor_idm_cut_profiles: 32 passed; not applicable: rebuilt, record

=====================================  ===================  ===================  =============================
figure                                 idm_channel          markhor_idm          2.2 (signoff-13)
=====================================  ===================  ===================  =============================
setup, slow corner                     +0.231 ns            +0.291 ns            +0.231 / +0.015 ns
worst path                             rst_n into           u_chan0's dec_data
                                       u_hadamard.          into u_dec_slice0.
                                       capture_use[1]       out_data[12]
                                       (recovery)
hold, fast corner                      +0.068 ns            +0.102 ns            +0.068 / +0.105 ns
clock skew (sign-off)                  0.240 ns             0.160 ns             0.240 / 0.200 ns
static IR drop                         0.141%               0.467% (VDD)         0.141% / 0.466%
power, workload at typ                 21.67 mW             112.77 mW            21.67 / 113.14 mW
cells placed                           18,827               20,942               18,827 / 21,199
registers (synthesis)                  3,131                3,025                3,131 / 3,007
utilization                            53.6%                47.0% (sign-off)     53.6% / 47.0%
mutants, all / control                 96.7% / 85%          90% / 100%           96.7% / 85%, 83.3% / 100%
=====================================  ===================  ===================  =============================

The top's core reset recovery across the L into the decoded-output slices, 2.2's thinnest path at +0.015 ns, has
+1.895 ns on this layout (u_dec_slice0.out_valid); the top's worst setup path is now channel 0's decoded data
into its output slice. The flat timing gives setup +0.307 ns
(slow) and hold +0.080 ns (fast, a partition's write address into its SRAM).

Own checks (reports/own_checks-2.3_signoff-14.txt): frames equal 1.2's partition and 1.3's top (195 and 453
pins) and the frame fault fails; the ten faults carried onto 2.3's sources equal the committed ones; trunk
reports 0 failed at both levels (124 and 150 trunk nets, narrowest spacing 0.420 um) and the trunk fault fails
on the added wire's spacing alone; floorplan checks pass with 27 and 32 spare clusters (28 and 32 by the rule,
within one; farthest register 176.9 and 273.1 um, reach 184.2 and 401.6 um) and the floorplan fault fails;
scan shift passes 4 and 19 chains; x-propagation passes on RTL and netlist at both levels; the SDC, clock (flop
skew 0.240 / 0.179 ns in the partition, 0.161 / 0.090 ns at the top, slow / fast), EM (no layer over its limit)
and IR-share (0.608% of 3%) checks pass; flat timing passes; the squarer's proof passes; cut_by_reset fails on
2.2's RTL.

Surviving mutants
~~~~~~~~~~~~~~~~~

Both draws pass their bars: the partition's is 2.2's (29 of 30, 17 of 20, survivors 28, 96, 100 and 103, argued
in the record of 2.2), and the top's caught 27 of 30 and 20 of 20. The top's survivors are 2.2's 10, 22 and 25
under new numbers, none in 2.3's new logic; they are argued here, not shown by simulation.

- top 10 and 23: u_detector.erase_valid and a partition's period_start_q without their resets. Each is loaded
  every cycle from a register that the reset clears, so it is cleared one clock edge into a reset of at least
  200 ns.
- top 26: the scheduler SRAM's read enable held during a write. The scheduler loads read_word from the SRAM's
  output only in the cycle after a read, so a read during a write changes nothing that it takes; this was read
  from the RTL, not simulated.

No run shows that both resets together clear the flag of a profile in progress. resets_together's compressor
goes on with a cut profile through both resets, which the contract no longer allows, and its rest counts one
drop and one length error whether the flag was cleared or not; the run passes on 2.3 as on 2.2. The model's
self-test of both resets covers the rule. A mutant that leaves the flag's reset out would survive, and none was
drawn.

release-2.3-14
--------------

The clone of signoff-14 was brought to 1463f00, which adds the record of signoff-14. make r23-final r23-views
rebuilt nothing (DEF md5 c9c64b6d and 5751b6e9). Each configuration then ran with --release, every check with
the release bars and the record compared, and make r23-checks and cut-runs-on-2.2 ran again. It took 51
minutes, and everything passed (exit 0).

idm_channel_cut_profiles (reports/idm_channel_cut_profiles_release-2.3-14.txt)::

    PASS  bench        15 of 15 items passed, 164 s
    PASS  mutants      2 of 2 items passed, 464 s
    PASS  faults       1 of 1 items passed, 53 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS idm_channel_cut_profiles: 32 passed; not applicable: rebuilt, levels

markhor_idm_cut_profiles (reports/markhor_idm_cut_profiles_release-2.3-14.txt)::

    PASS  bench        16 of 16 items passed, 68 s
    PASS  drc          3 of 3 items passed, 1216 s
    PASS  mutants      2 of 2 items passed, 1597 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       11 of 11 items passed, 156 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS markhor_idm_cut_profiles: 33 passed; not applicable: rebuilt

Both draws are those of signoff-14 (96.7% / 85% and 90% / 100%, the same survivors). The own checks
(reports/own_checks-2.3_release-2.3-14.txt) gave the figures of signoff-14 again; the trunk reports of the levels were
up to date from signoff-14 and were not run again, while the trunk fault was.

What was not run: signoff-2.2, signoff-2.1, signoff-2.0 and signoff-1.x, whose layouts rebuild byte for byte.
