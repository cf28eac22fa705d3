grade-150: closing release 2.0 at 150 MHz
=========================================

Release 2.0 takes 1.3's sources to clk = 6.6666 ns on both levels, inside 1.3's top outline and pins and 1.2's
partition outline and pins. This record gives the baseline, the fix of each class that failed, the faults that
the layouts showed on the way and the runs that judged them. The sign-off runs of the release are in
release-2.0.rst.

Baseline (baseline-150)
-----------------------

``make r20-baseline`` on the build of 3bf0daa times, at the slow corner with the grade's constraints (scan flops,
clock gates, OCV, aging derate and uncertainty in), 1.2's routed partition and 1.3's routed top on their
extracted wires scaled by 1.12, and every placed stage of both 2.0 levels (ideal clocks before the tree,
propagated after it). Failing setup endpoints by class, count and worst slack:

==============================  ====================  ======================  ========================
class                           1.3's layouts         2.0 at global           2.0 after the tree
                                                      placement / stitching   (estimated wires)
==============================  ====================  ======================  ========================
reset recovery                  2, -0.092 ns          0 / 0                   4, -0.187 ns (partition)
correlator                      9, -0.161 ns          0 / 0                   0
profile store                   7, -0.173 ns          2, -0.534 / -0.584 ns   0
detector                        16, -0.359 ns         0 / 0                   0
register file read (bit 8)      2, -0.384 ns          0 / 0                   0
adder tree                      3, -0.221 ns          0 / 0                   0
dec ports and partition pins    15, -0.318 ns         0 / 0                   0
register to SRAM                1, -0.006 ns          0 / 0                   0
scan hop after stitching        n/a                   0 / 1, -0.049 ns (top)  0
worst, partition / top          -0.173 / -0.384 ns    -0.534 / +0.263 ns      -0.187 / +0.164 ns
==============================  ====================  ======================  ========================

Detailed placement's repair leaves both levels at +0.249 and +0.346 ns (ideal clocks). Re-synthesis at the
grade's period clears every class that 1.3's layouts fail, as the first build (f7c5fc8) showed before any
other change: +0.195 ns at the partition's global placement and +0.256 ns at the top's.

Fixes and their effect
----------------------

Each row is a fault that a 2.0 build showed, its cause, the fix and what the next build gave.

=========================  ==============================================  ============================  ===========================
fault                      cause                                           fix                           effect
=========================  ==============================================  ============================  ===========================
spare-placement failed     the rule counts routed logic; the placed count  count scaled by the growth    27 of 27 and 31 of 31
(24 clusters, 27 wanted)   misses the tree and repairs                     of the routed build           (within one) at both levels
trunk report, partition:   a clock buffer beside its driver (the profile   trunk cells keep 3 sites,     0 failed
5 failed (_00277_)         store's gates); stacks crowd, router jogs on    buffers beside drivers move
                           Metal2/Metal3                                   8 um
trunk report, top: 28      the flow takes a partition's clk pin for a      feeds routed again under the  0 failed after the routed
failed (feeds of the       sink, as 1.0's did                              rule, as 1.2's ECO; again     repair as well
partitions, 1 jog)                                                         after the routed repairs
hold +0.010 ns at sign-    scan_in[2] into a scan input behind a clock     partition's routed hold       sign-off hold +0.099 ns on
off (grade-03)             gate; 0.04 ns kept on the flow's wires          repair keeps 0.08 ns          the build of fc73e4b
top setup -0.213 ns in     3 mm wires through buf_2 chains lose most from  routed setup repair to 0.5    +0.165 ns, then +0.257 ns
the hand-off timing        the flow's wires to the sign-off's              ns on the flow's wires        with the cut resistances
own flop skew 0.387 ns     the kit flow's wire values give each cut 2      the LEF's cut resistances in  0.192 ns at slow, 0.145 ns
on the sign-off's wires    ohm, the LEF and the sign-off 20                the grade's wire values       at fast (grade-05)
(partition, grade-03)
a spare register 528 um    a centre in the top's strip moved to a far      centre moves out across the   farthest 389.6 um, at most
from any cluster           register                                        nearest keep-out edge         408.1
=========================  ==============================================  ============================  ===========================

Runs
----

========  ==========  ===========================================================================================
run       commit      result
========  ==========  ===========================================================================================
grade-01  (before     whole run of idm_channel_150mhz on the first build, 24 spare clusters: 26 passed; bench,
          f7c5fc8)    coverage, mutants and gatesim fail on the registers run, record has no row; setup +0.364
                      ns, hold +0.058 ns
grade-02  9274118     the partition's six bench runs: 30 passed, record fails (no row); setup +0.357 ns, hold
                      +0.0097 ns on scan_in[2]
grade-03  c43b718     30 passed, record fails; setup +0.357 ns, hold +0.0094 ns, power 21.83 mW; the own clock
                      report fails at 0.387 ns of flop skew on the sign-off's wires
grade-04  c43b718     whole run of markhor_idm_150mhz, stopped after the routing check to start signoff-11: every
                      check that had run passed but bench, coverage, gatesim and mutants, which are open on the
                      registers run (the pending list); lvs, ir and routing passed
grade-05  fc73e4b     quick runs (slack, clocks, electrical, parasitics) on the build with the LEF's cut
                      resistances: partition setup +0.211 ns, hold +0.099 ns; top setup +0.243 ns, hold +0.099 ns
========  ==========  ===========================================================================================

Left out on the way: the trunk reroute rounds raised from 3 to 8 in the partition did not converge (the same
net jogged in rounds 5 to 9) and were taken back; widening the router's patches on trunks gave off-grid
markers at the top and was taken back.
