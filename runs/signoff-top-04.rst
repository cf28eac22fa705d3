signoff-top-04: whole sign-off of markhor_idm on route-05
==========================================================

A whole run of the sign-off command on the top of route-05, after the partition's own run signoff-04, took 41
minutes with fourteen jobs and ended SIGNOFF PASS: 30 checks passed, among them DRC (862 rules of the kit's
deck, density not checked), LVS, routing, gate-level simulation of all twelve runs, crossings, slack in both
modes at every corner, IR drop and levels, which reads the partition's PASS. frozen, rebuilt, faults and record
had nothing to judge, and the run wrote its figures into runs/signoff.csv. The summary lines are in
reports/markhor_idm_signoff-04.txt.

==============================  ==============================================================
figure                          signoff-top-04
==============================  ==============================================================
die                             L of 5,057.76 x 2,528.82 um, notch 35% of the width and 40% of
                                the height (1,770.24 x 1,013.04 um)
utilization                     54.4% over the L's core as the plan defines it (route-05)
cells                           12,947 synthesized (12,444 logic, 2,914 flops), 19,177 placed;
                                88,797 placed with the four partitions
setup / hold, derated           +0.093 ns (slow) / +0.055 ns (fast)
worst setup path                u_regfile.cfg_seed_a2[5] to u_chan0/cfg_seed_a2[5]
worst hold path                 smp2_i[8] to u_sample_pipe2.edge_i[8]
clock latency, skew, slew       2.36 ns, 0.138 ns, 127 ps; port skew 0.073 ns
power                           100.6 mW on the workload, 77.1 mW of it in the partitions
static IR drop                  0.415% of VDD at partition 2 (share 1.0%)
DRC, LVS, routing, antenna      clean
coverage                        100% of lines (1,273), 100% of branches (562)
mutants                         26 of 30 (all), 20 of 20 (control)
==============================  ==============================================================

Violations by class: none in setup, hold, recovery, removal, pulse width, transition, capacitance, fanout, DRC,
LVS, routing or antenna. The four mutant survivors (9, 21, 24 and 30 of the draw) are the ones described in
bench-04.

Two earlier whole runs of this top failed only their electrical check, on slews of long nets from the west
edge's input buffers (signoff-top-02, 0.906 ns; signoff-top-03, 1.007 ns, stopped after that check). route-05
gives the causes and fixes.
