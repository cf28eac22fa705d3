signoff-04: whole sign-off of idm_channel on route-05, final bench
==================================================================

A whole run of the sign-off command on the partition of route-05, with the final bench of bench-04, took 13
minutes with eight jobs and ended SIGNOFF PASS: 28 checks passed, and frozen, rebuilt, levels, goals, faults
and record had nothing to judge (the run wrote its figures into runs/signoff.csv). The summary lines are in
reports/idm_channel_signoff-04.txt.

==============================  ==============================================================
figure                          signoff-04
==============================  ==============================================================
die                             963.84 x 1,443.96 um, core 957.12 x 1,436.40 um
utilization                     51.9% (cells 328,348 um2, SRAMs 385,067 um2)
cells                           13,133 synthesized (12,731 logic, 3,091 flops), 17,405 placed
setup / hold, derated           +0.631 ns (recovery, slow) / +0.046 ns (fast)
clock latency, skew, slew       1.29 ns, 0.319 ns, 100 ps; port skew 0.167 ns
power                           19.28 mW on the workload
static IR drop                  0.098% of VDD (share 2.0%)
DRC, LVS, routing, antenna      clean
coverage                        99.5% of lines, 99.4% of branches (6 bench runs)
mutants                         29 of 30 (all), 18 of 20 (control)
==============================  ==============================================================

The mutant draw left three survivors: 30 in the block decoder's erasure handling, 100 (the correlator's
mag_valid never reset) and 102 in the profile table's block matching. bench-04 gives the reasons why no test at
the ports can catch them within the interface's contract.
