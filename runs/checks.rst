The project's own checks on bad inputs
======================================

Every check that the project writes was run once on a deliberately bad input and seen to fail. The bad inputs
were made in scratch copies outside the repository, and none is committed.

==========================  ==========================================================  =============================================
check                       bad input                                                   result
==========================  ==========================================================  =============================================
floorplan check (top)       dec0_data[0] moved to the west edge, SRAM turned R90        exit 1: FAIL keep-outs, pin-sides, orientation
floorplan check (top)       one scan input cut                                          exit 1: FAIL scan-chains, chain 17 broken,
                                                                                        418 flops on no chain
trunk report                routed partition DEF with one Metal5 segment of             exit 1: 74 failed, the extra one on
                            clknet_0_clk moved to Metal3                                clknet_0_clk, Metal3 0.20 um
equivalence                 stitched partition netlist with one nand2 in the word       the prover: not equivalent (exit 1), difference
                            buffer changed to a nor2                                    at dec_data[10]; make stops
model self-tests            each check also run against a broken copy of the            each fails there, as asserted by the test
                            function it checks
SPEF corner scaling         a SPEF whose \*CAP section holds the line "1 a"             exit 1: unexpected capacitance line
bench RP_DRAINED check      mutant 99 of the top's draw (profile table holds writes     burst fails: 242 bins of channel 1 pending
                            two blocks ahead)                                           32 cycles after the block left
flat timing                 the top's SDC with every port budget's early input delay    exit 1: FAIL func fast, hold on port paths
                            at -0.5 ns, on route-05                                     misses by 0.485 ns (smp2_i[8])
squarer equivalence         the squarer's own netlist with nand2 _1664_, in the adder   the prover: not equivalent (exit 1), difference
                            of the cross product, changed to a nor2                     at square[23], suspect _1664_; make stops
==========================  ==========================================================  =============================================

Squarer equivalence
-------------------

The sign-off's RTL check of the top leaves the middle bits of the squarer's cross product to random
simulation, so ``make squarer-equiv`` proves idm_squarer on its own. It synthesizes the module alone with the
levels' slow library, dont-use list and register settings, on the core clock of 7.2727 ns, and proves that
netlist equal to the RTL from one clock of reset. Only a proof passes: a difference, an undecided proof or a run
past its budget of 1,800 s fails the target. On the release RTL the whole target took 1 s, of which the proof
took 0.7 s, and a register-by-register proof of the same netlist, tried by hand, passed as well. Note that the
netlist is the squarer's own synthesis and not the cells of u_squarer in the top's netlist, which are built
together with the noise floor around them.
