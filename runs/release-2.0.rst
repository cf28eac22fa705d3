release-2.0: sign-off of the 150 MHz speed grade
================================================

Release 2.0 is 1.3's function at clk = 6.6666 ns, both levels placed and routed again from 1.3's sources inside
1.3's top outline and pins and 1.2's partition outline and pins (the specification's section on the 150 MHz
speed grade, and grade-150 for the closure). Every figure here comes from a build of a clean clone of the
project, made with ``make signoff``.

signoff-11
----------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 3bf0daa beside the lock folder, with an empty build
folder, ran in 82 minutes. It built 1.0 to 1.3 and both 2.0 levels, ran the whole sign-off of each 2.0
configuration with the lock check in force, and then every own check of 2.0. The 1.x DEFs and GDS of the clone
equal those of the project's own build, and both 2.0 DEFs too (sha256 7a030965 for the partition, 4b7b7134 for
the top). The runs wrote their rows into runs/signoff.csv, committed with 73c0ebc.

idm_channel_150mhz (reports/idm_channel_150mhz_signoff-11.txt)::

    PASS  frozen       4 of 4 items passed, 57 s
    PASS  slack        42 of 42 items passed, 99 s
    PASS  bench        9 of 9 items passed, 139 s
    PASS  mutants      2 of 2 items passed, 517 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS idm_channel_150mhz: 30 passed; not applicable: rebuilt, levels, faults, record

markhor_idm_150mhz (reports/markhor_idm_150mhz_signoff-11.txt)::

    OPEN  bench        15 of 16 items passed, 95 s
    PASS  frozen       4 of 4 items passed, 153 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  faults       2 of 10 items passed, 172 s
    SIGNOFF OPEN markhor_idm_150mhz (not signed off): 27 passed; open: bench, coverage, mutants, gatesim, faults; not applicable: rebuilt, record

The top is open on the registers run of the locked bench, which cannot pass at 6.6666 ns (the specification's
section on the registers run), and on the checks that stop on it: gatesim (synth and final of that run),
coverage and mutants (both stop with an error before they measure), and faults. Of the ten faults, the two that
name noise_step were caught as they must be. Five of the eight that name the registers run were caught by
another run (erased_status_bit and erased_sticky by workload, lost_irq_mask and erased_irq_mask by decoder,
erased_ring_reset by core_reset); their entries now name those runs (73c0ebc). The other three
(lost_w1c_wins, lost_irq_sync, erased_w1c_wins) are caught only by the registers run and stay open.

=====================================  ===================  ====================  =============================
figure                                 idm_channel          markhor_idm           1.3 (signoff-10)
=====================================  ===================  ====================  =============================
setup, slow corner                     +0.211 ns            +0.243 ns             +0.337 / +0.309 ns at 7.2727
worst path                             rst_n into           u_chan0/dec_data[17] 
                                       u_hadamard.          into u_dec_slice0.
                                       capture_use[2]       out_data[18]
                                       (recovery)
register setup                         +0.549 ns            +0.243 ns
hold, fast corner                      +0.099 ns            +0.099 ns             +0.061 / +0.056 ns
clock skew (sign-off)                  0.192 ns             0.187 ns
static IR drop                         0.157%               0.462% (VDD)          0.553% in all at 137.5 MHz
power, workload at typ                 21.46 mW             111.66 mW             19.57 / 101.92 mW
cells placed                           18,178               20,590
utilization                            53.1%                46.9% (sign-off)
DRC, LVS, routing, antenna             pass                 pass
=====================================  ===================  ====================  =============================

Power against 1.3 scaled to 150 MHz (101.92 mW x 150 / 137.5 = 111.19 mW): the top draws 111.66 mW, 0.47 mW
(0.4%) more. Its own cells draw 111.66 - 4 x 21.46 = 25.8 mW against 23.64 x 1.091 = 25.8 mW scaled, and each
partition draws 21.46 mW against 19.57 x 1.091 = 21.35 mW, so the excess is the partitions' 0.11 mW each. Their
cell area is 1.2's within 0.01% (344,504 against 344,478 um2); the run's breakdown gives 3.56 mW of clock power
in each partition, and 1.2's breakdown was not kept, so the 0.11 mW is not traced to one cause.

Frequency. The sign-off's setup slack at 6.6666 ns implies a period of 6.455 ns (154.9 MHz) for the partition,
set by the reset recovery from rst_n into the Hadamard stage's capture registers (the 3.22 ns input budget and
a buffer tree of some 2.4 ns to its 515 reset pins, as the review read it on the first build), and 6.424 ns (155.7 MHz) for the top, set by the decoded data of
partition 0 crossing the L to its slice at the east edge. A next grade needs both moved: a registered copy of
the reset inside the partition ahead of its tree (one register, described in the specification, and no cycle
count of the bench may change), and a faster crossing of the L for the decoded outputs of partitions 0 and 1
(stronger repeaters on Metal5, or the slices nearer the partitions with the pins kept). At 160 MHz (6.25 ns)
each port group also loses another 0.42 ns.

Own checks of signoff-11
~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ==========================================================================
check                       result
==========================  ==========================================================================
frames                      both frames equal the released DEFs (195 and 453 pins); a frame with clk
                            moved one track fails, as it must
carried faults              the five lost-block faults as carried onto 1.3's sources are current
trunk report                0 failed at both levels (138 and 130 trunk nets)
floorplan, spare rule       both pass: 27 clusters (27 expected), 31 (31 expected), farthest register
                            179.5 and 389.6 um (at most 187.6 and 408.1); a top two clusters short
                            fails, as it must
bit 6 sweep                 517 cycles at 6.6666 ns passes (4 of 22 writes read set); the locked 516
                            fails, as the sign-off's bench does
scan shift                  4 and 19 chains pass, every hop as recorded
x-propagation               both levels pass, RTL and netlist
clock report                flop skew 0.192 / 0.145 ns (partition, slow / fast), 0.187 / 0.124 ns
                            (top), ring_clk 0.007 / 0.004 ns, bound 0.3 ns
electromigration            no layer over its limit at either level
IR share                    0.157% of 2.0% in the partition, 0.462% of 1.0% at the top
flat timing                 func: setup +0.303 ns (slow), hold +0.244 ns (slow) and +0.085 ns (fast);
                            shift: setup +12.9 ns, hold +0.085 ns; no failing endpoint
squarer proof               proved in 1 s
SDC check                   failed in signoff-11: it wanted clk at 7.2727 ns, the 137.5 MHz figure; the
                            grade's make gives it 6.6666 ns since 73c0ebc (own-checks-11 below)
spare-cell lists            27 clusters, 324 spares, 135 ties; 31 clusters, 372 spares, 155 ties
==========================  ==========================================================================

own-checks-11: ``make r20-own-checks`` again on the build of signoff-11 at 73c0ebc, so that the SDC check reads
the grade's periods (reports/own_checks-2.0_signoff-11.txt).

Project timing against the sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ten worst setup endpoints of clk at the slow corner in func mode, in the project's timer on the hand-off's
wires (the flow's extraction scaled by 1.12), in the project's timer on the sign-off's own extraction, and at
the sign-off (its report names the worst five per group; a dash where it names none).

===================================================  ========  ==============  =========
endpoint                                             hand-off  sign-off wires  sign-off
===================================================  ========  ==============  =========
partition u_store.u_hadamard.pair_diff_q[1][16]      +0.164    +0.315          +0.569
partition u_store.u_hadamard.sum_i[15]               +0.263    +0.345          +0.570
partition u_store.u_hadamard.pair_diff_q[1][15]      +0.272    +0.420          -
partition u_store.u_hadamard.pair_sum_q[0][16]       +0.290    +0.407          -
partition u_store.u_buffer.fill[3]                   -         +0.419          +0.549
top u_dec_slice0.out_data[18]                        +0.257    +0.201          +0.243
top u_dec_slice0.out_data[11]                        +0.271    +0.207          +0.246
top u_dec_slice0.out_data[26]                        +0.296    +0.226          +0.265
top u_dec_slice0.out_data[14]                        +0.310    +0.250          +0.287
top u_dec_slice1.out_data[2]                         +0.310    +0.258          +0.300
===================================================  ========  ==============  =========

By cause. Extraction: inside the partition the sign-off's wires give 0.08 to 0.15 ns more slack than the
flow's scaled ones on these register paths, and at the top 0.05 to 0.07 ns less on the paths out of the
partitions' views, whose long wires across the L carry more capacitance in the sign-off's extraction. The timer:
on the same wires the sign-off's timer gives 0.22 to 0.25 ns more slack than the project's inside the partition,
where these paths have some 30 stages and the project's timer puts 2 to 8% more delay on each, and 0.04 ns more
at the top, where most of the path is the partition's view and a few repeaters. The timing views: the top's
paths start in the partitions' Liberty models, which both timers read alike. Derates and uncertainty are the
same in all three.

release-2.0-11
--------------

``signoff run ... --release`` on the build of signoff-11, after 73c0ebc (the faults' runs and the narrowed
pending rows), with the rows of signoff-11 in runs/signoff.csv:

idm_channel_150mhz, 6 min 57 s (reports/idm_channel_150mhz_release-2.0-11.txt)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS idm_channel_150mhz: 31 passed; not applicable: rebuilt, levels, faults

markhor_idm_150mhz, 34 min 32 s (reports/markhor_idm_150mhz_release-2.0-11.txt)::

    FAIL  faults       7 of 10 items passed, 144 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL markhor_idm_150mhz (not signed off): 28 passed; failed: bench, coverage, mutants, gatesim, faults; not applicable: rebuilt

The release bars allow no open item, so the top's open items fail there: the registers run and the checks that
stop on it, and the three faults that only that run catches. The five faults that now name the runs that catch
them pass, as do the two of noise_step. Every other check passes, the record among them: the run's figures lie
within 2% of signoff-11's.

Hand-off and CI
---------------

On the build of signoff-11, ``make handoff`` gave 2.0's views (50 files, both spare-cell lists among them, the
functional constraints at 6.6666 ns) and ``make handoff-1.3`` 1.3's (51 files, as in handoff-10), each with
exit 0 and no layout rebuilt. ``.ci/run`` on a clean clone of c6124ec with a bare PATH and no HOME gave
``ci: 21 passed, 0 failed`` in 18.5 minutes.

Not run for this release: ``make signoff-1.3``, ``signoff-1.2``, ``signoff-1.1`` and ``signoff-1.0``, whose
layouts in signoff-11's build equal signoff-10's byte for byte (sha256 of every 1.x DEF and GDS).

signoff-2.0-12
--------------

After the lock spaced the registers case's sweep of bit 6 527 cycles apart, ``make signoff-2.0`` ran on the clean
build of release-2.1-12 at 3e1baad in 62 minutes, with 2.0's layouts rebuilt there byte for byte (md5 of both DEFs
and GDS as in the project build), and so was every 1.x DEF. Both levels pass, the top now with every check that
stopped on the registers run in signoff-11 (reports/idm_channel_150mhz_signoff-2.0-12.txt,
reports/markhor_idm_150mhz_signoff-2.0-12.txt)::

    SIGNOFF PASS idm_channel_150mhz: 31 passed; not applicable: rebuilt, levels, faults
    PASS  bench        16 of 16 items passed, 52 s
    PASS  gatesim      24 of 24 items passed, 1517 s
    PASS  mutants      2 of 2 items passed, 2097 s
    PASS  faults       10 of 10 items passed, 115 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS markhor_idm_150mhz: 33 passed; not applicable: rebuilt

Every own check of 2.0 passes there but the trunk report of the top, which judges every trunk shape and its
spacing since release 2.1 and fails 2.0's top on 6 shapes (the pending list), so make exits 1.
