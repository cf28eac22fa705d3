release-2.4
===========

Release 2.4 is release 2.3 with a repeater on the partition's SRAM clock tap (the specification's section on
release 2.4). Its RTL, bench, faults and design files are 2.3's.

The miss
--------

Release 2.3's partition took its four SRAMs' clock from the tree's root net through the SRAM tap buffer
sram_tap_buffer7575, which stands beside the root buffer at the north-west corner (92, 1433 um), and drove both
SRAM clock buffers, sram_clock_buffer7573 at (483, 174) and sram_clock_buffer7574 at (481, 522), over one net,
sram_tap7537. The router took it down the west edge on Metal4 to y = 487 um, east along the north edge of the
second SRAM on Metal5 to the east side of the stack, down, and west again along the lowest channel: 3.0 mm of
trunk wire, 0.37 pF, for one buf_8. In the flow's own extraction its far pin read 0.48 ns at the slow corner, over
the 0.45 ns limit of clock paths that the constraints set (set_max_transition -clock_path 0.45), and the flow's
final electrical report of 2.3 listed it; the sign-off's extraction reads 1.21 times more on that net.

The sign-off's electrical check passed the partition. A run of its parasitics and electrical checks on 2.3
(probe-23) shows why: its slew item judges every pin against the data limit of 0.9 ns and Liberty's limits, and
names rebuffer4313/A at 0.6597 ns as the worst, while its own effective constraints hold the clock-path limit::

    pass slew/func/slow_1p08V_125C: 0 pins over; worst rebuffer4313/A 0.6597 ns (at most 0.9)
    set_max_transition -clock_path 0.450000 [get_clocks {clk}]

The own clock-slew check (scripts/clock_slew_check.tcl) reads the level's final layout with the netlist, wires
and effective constraints of its sign-off run, one session for each mode and corner, and lists every pin over
any transition limit. On 2.3's partition it fails the four items of each configuration, and nothing else
(slewfault-1 at 150 MHz, slewfault-137 at 137.5 MHz)::

    FAIL slew/func/slow_1p08V_125C: 2 pins over; worst sram_clock_buffer7573/A 0.5819 ns (at most 0.4500),
        sram_clock_buffer7574/A 0.5422 ns (at most 0.4500); 2 are over the SDC's limit on clock paths
    FAIL slew/func/typ_1p20V_25C: 1 pins over; worst sram_clock_buffer7573/A 0.4702 ns (at most 0.4500); 1 are
        over the SDC's limit on clock paths
    FAIL slew/shift/slow_1p08V_125C: (as func)
    FAIL slew/shift/typ_1p20V_25C: (as func)
    PASS slew/func/fast_1p32V_m40C: 0 pins over
    clock-slew fault: the check fails release 2.3's partition on its SRAM clock buffers, as it must

The mend
--------

The routed repair stage of 2.4 (eco/clock_slew/eco.tcl) runs 2.3's and then puts a buf_8 beside the SRAM clock
buffer nearest the tap's driver on each SRAM tap net with a pin over 0.30 ns (flow's wires, slow), which takes
all the net's loads. In the partition's stage log (build-24b)::

    clock slew: 2 clock pins over 0.30 ns at the slow corner on the flow's wires
      before: sram_clock_buffer7573/A 0.476 ns, on the SRAM tap net sram_tap7537
      before: sram_clock_buffer7574/A 0.448 ns, on the SRAM tap net sram_tap7537
    clock slew: sram_repeater9915 on sram_tap7537 beside sram_clock_buffer7574, which is 1297 um from the tap's
        driver sram_tap_buffer7575
    clock slew: sram_repeater9915 placed at (481.44 514.08), 26 decap cells taken out round the repeaters
    clock slew: 0 touched nets off the trunk rule after 3 routing runs
    clock slew: sram_clock_buffer7573/A ^ 0.13:0.20 v 0.13:0.18
    clock slew: sram_clock_buffer7574/A ^ 0.07:0.15 v 0.06:0.14
    clock slew: sram_repeater9915/A ^ 0.17:0.24 v 0.17:0.22
    clock slew: sram_clock_buffer7573/X slow arrival 1.084 ns, 0.988 before
    clock slew: sram_clock_buffer7574/X slow arrival 1.014 ns, 0.959 before

The first trial (trial-24a) left a Metal4 piece of the repeater's net at minimum width just north of an SRAM's
edge after four routing runs; the stage then took the routing stage's Metal5 blockages along the SRAMs' north
and south edges, and routed clean in three runs (trial-24b). Against 2.3's partition DEF, the repeater is the one
new cell, 26 decap cells gave way to fill, and seven nets changed: the two clock nets and five signal nets
beside them that the router routed again. The flow's final slacks of the partition stayed within 4 ps of 2.3's
(setup +0.321 ns, hold +0.130 ns on the flow's wires). At the sign-off the later SRAM clock shows on the read of
u_store.u_sram0 into u_store.u_hadamard.g_capture[0].capture[26], the partition's worst path between registers:
+0.4798 ns on 2.3 (probe-23) and +0.4265 ns on 2.4 (probe-24) at 150 MHz, with rst_n's recovery still the worst
path (+0.2313 and +0.2315 ns).

At the top the stage found six clock pins at 0.354 to 0.381 ns on the flow's wires, over the stage's target but
under the limit and on no SRAM tap net, and stopped (build-24a). It now repeats only SRAM tap nets and stops only
on a clock pin over the constraints' own limit; the clock-slew check judges the rest on the sign-off's wires. The
partition's timing models changed in the sixth decimal of a few load indices, synthesis gave the top another
netlist from them, and the top was laid out anew (DEF md5 fc33319c).

Runs
----

Runs marked (tree) ran on the project's working tree with the content that ad30e61 then committed.

============== ========== ====================================================================================
run            commit     result
============== ========== ====================================================================================
probe-23       d1ca28b    --only parasitics,electrical of idm_channel_cut_profiles on the project build: the
                          slew items pass against 0.9 ns, the SRAM clock buffers' inputs unjudged (above)
trial-24a      (tree)     the repeater stage on a copy of 2.3's routed partition: 0.19 / 0.15 ns at the SRAM
                          clock buffers, but a Metal4 piece off the trunk rule after four routing runs
trial-24b      (tree)     the same with the routing stage's SRAM-edge blockages: 0 nets off the rule after three
                          runs, 0 markers, the flow's final electrical report empty
build-24a      (tree)     make r24-final on the project build: partition DEF md5 fbba4fc0; the top's stage
                          stopped on six clock pins at 0.354 to 0.381 ns (flow's wires) on no SRAM tap net
build-24b      (tree)     make r24-final r24-views with the stage as committed: top DEF md5 fc33319c
probe-24       (tree)     --only parasitics,electrical,slack,routing,antenna,drc,lvs of idm_channel_clock_slew
                          on build-24b: all pass, setup +0.2315 ns, hold +0.068 ns
probe-24t      (tree)     --only parasitics,electrical,slack,clocks of markhor_idm_clock_slew on build-24b: all
                          pass
slewcheck-24   (tree)     make clock-slew-check on probe-24 and probe-24t: 12 items pass at each level, worst
                          clock pins 0.3093 ns (partition) and 0.3660 ns (top), slow
slewfault-1    (tree)     make clock-slew-fault: fails 2.3's partition on the four items, as it must
slewfault-137  253baf0    the check on a run of idm_channel_cut_profiles_137mhz's parasitics and electrical
                          checks: the same four failures with the same figures
handoff-24     253baf0    make handoff and handoff-150mhz on the project build: 50 files each, exit 0, clk at
                          7.2727 and 6.6666 ns in the func SDCs; worst clk setup in the hand-off reports +0.675 /
                          +0.816 ns (top / partition) at 137.5 MHz and +0.260 / +0.210 ns at 150 MHz, the
                          partition's reset recovery +0.384 and +0.088 ns; GDS and timing models equal between
                          the folders
ci-24a         688068d    .ci/run on a clean clone with a bare PATH and no HOME: 45 passed, 0 failed, 2,557 s
signoff-16a    688068d    make signoff SIGNOFF_FLAGS=--record on a clean clone: no whole run ran, since the
                          Makefile set the configuration lists before the include that defines them; the own
                          checks that read the runs failed, the clock-free checks, clock-slew-fault and the runs
                          on the replaced releases' RTL passed (25 min)
signoff-16     253baf0    make signoff SIGNOFF_FLAGS=--record on the clone of signoff-16a brought to 253baf0:
                          see below
release-137-16 ffce28e    --release of both 137.5 MHz configurations: see below
ci-24b         ffce28e    .ci/run on a clean clone with a bare PATH and no HOME, on CPUs 0 to 6 beside
                          release-137-16: 45 passed, 0 failed, 2,385 s
============== ========== ====================================================================================

signoff-16
----------

``make signoff SIGNOFF_FLAGS=--record`` on the clean clone of signoff-16a, brought to 253baf0 (which only makes
the Makefile read the configuration lists when the recipe runs), ran in 201 minutes and exited 0. The build that
signoff-16a had made in the clone's empty build folder was taken as it stood: 1.0 to 1.3, both 2.3 levels (DEF
md5 c9c64b6d and 5751b6e9) and both 2.4 levels (fbba4fc0 and fc33319c, as in the project's build). It ran the
whole sign-off of each 2.4 configuration at 137.5 MHz and then at 150 MHz with the lock check in force, then
every own check of 2.4 at 150 MHz (r24-all-checks: the clock-free checks with their checks on bad copies, the
own checks on the 150 MHz runs, the clock-slew check, clock-slew-fault and the run of a cut profile on 2.2's
RTL), the own checks and the clock-slew check on the 137.5 MHz runs, and the runs of the replaced releases'
faults on their RTL at 137.5 MHz. The runs wrote their figures into runs/signoff.csv (ffce28e).

======================================  =======================  =======================  ======================
configuration                           verdict                  setup / hold             power
======================================  =======================  =======================  ======================
idm_channel_clock_slew_137mhz           SIGNOFF PASS, 31         +0.528 / +0.068 ns       19.86 mW
markhor_idm_clock_slew_137mhz           SIGNOFF PASS, 32         +0.812 / +0.106 ns       103.68 mW
idm_channel_clock_slew                  SIGNOFF PASS, 31         +0.232 / +0.068 ns       21.67 mW
markhor_idm_clock_slew                  SIGNOFF PASS, 32         +0.206 / +0.106 ns       113.08 mW
======================================  =======================  =======================  ======================

Report excerpts: reports/idm_channel_clock_slew_137mhz_signoff-16.txt, markhor_idm_clock_slew_137mhz_signoff-16.txt,
idm_channel_clock_slew_signoff-16.txt and markhor_idm_clock_slew_signoff-16.txt. The partition's figures are 2.3's
within a picosecond but for its read of the lowest SRAM (+0.427 ns at 150 MHz, +0.480 ns in 2.3). The top's setup
path is u_chan0's dec_last into u_dec_slice0.out_data[0] (+0.812 / +0.206 ns) and its hold a scan hop into
u_detector.warmup_length[5] (+0.106 ns, fast). The mutant draws have 2.3's survivors (partition 28, 96, 100 and
103; top 10, 23 and 26), argued in the records of 2.2 and 2.3. The sign-off's RTL check of the top leaves 16 of
9,848 compare points, all in the squarer's cross product, to 20,000 random cycles.

Own checks (reports/own_checks-2.4_signoff-16.txt and own_checks-2.4-137mhz_signoff-16.txt):

- clock-slew check: every item passes at both levels, both clocks, both modes and the three corners. Worst
  clock pins at the slow corner: clkbuf_2_3__f__00281_/A 0.3093 ns and the repeater's input 0.2689 ns in the
  partition, clkbuf_4_1_0_clk/A 0.3660 ns at the top; clock-slew-fault fails 2.3's partition as it must;
- clock reports: flop skew 0.241 / 0.176 ns in the partition and 0.169 / 0.072 ns at the top (slow / fast);
  the partitions' clk pins at 0.705 ns (slow), within 0.110 ns;
- no layer of either grid over its current limit; IR share 0.141% and 0.468%, 0.609% of 3% at 150 MHz, and
  0.129%, 0.429% and 0.558% at 137.5 MHz;
- flat timing: setup +0.239 ns at 150 MHz and +0.773 ns at 137.5 MHz (slow), hold +0.075 ns (fast, the write
  data of u_chan0's sram1; 2.3's was +0.080 ns on a write address into an SRAM);
- the squarer's proof, the SDC checks at each clock, the trunk reports (0 failed of 125 and 180 trunk nets), the
  floorplan and scan-shift checks, X propagation, the spare lists and each check on its bad copy pass; the runs
  of the faults fail on the replaced releases' RTL as they must.

release-137-16
--------------

A clean clone of ffce28e, whose runs/signoff.csv holds signoff-16's figures, with its build folder linked to
the build of signoff-16 (DEFs unchanged), ran both 137.5 MHz configurations with --release, the partition first,
each into a folder of its own under build/signoff-release/, on CPUs 8 to 14 beside ci-24b (77 minutes). Both
pass, with the record check within its bars (reports/idm_channel_clock_slew_137mhz_release-137-16.txt and
markhor_idm_clock_slew_137mhz_release-137-16.txt)::

    PASS  mutants      2 of 2 items passed, 616 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS idm_channel_clock_slew_137mhz: 32 passed; not applicable: rebuilt, levels

    PASS  mutants      2 of 2 items passed, 2730 s
    PASS  faults       11 of 11 items passed, 272 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS markhor_idm_clock_slew_137mhz: 33 passed; not applicable: rebuilt

The own checks were not run again after these runs; those of signoff-16 stand. The 150 MHz configurations were
not run with --release: their whole runs in signoff-16 pass, and their record rows are in runs/signoff.csv.
