bench-04: the mutant draw after the last RTL change
===================================================

The top's draw of 30 mutants (all) and 20 (control) was run on the RTL of route-04 with the bench of bench-03.
It caught 26 of 30 and 19 of 20, above the bars of 85% and 70%, and left five survivors:

==========  =======================================================================  ==================
survivor    mutant                                                                   now
==========  =======================================================================  ==================
9           u_detector.erase_valid is never reset                                    survives
21          u_chan2.u_store.period_start_q is never reset                            survives
24          scheduler SRAM read enable also on during writes (idm_sram_1p)           survives
30          u_ring_core.u_req_sync.stage is never reset                              survives
99          profile table: a write two blocks ahead waits for the head block        caught by burst
==========  =======================================================================  ==================

Survivor 99 made the profile table hold every write two or more blocks ahead of the decoder until the head
block finished, where the specification's flow control lets a bin wait only for the block whose data its SRAM
holds. Data stayed right and only rate was lost. The burst run now ends with a tail of twelve periods in which
one block lacks its last row, the next block's only period arrives late, and the block after that is sent at
one bin a cycle, so that SRAM 1 holds data of the first block only. A new event (RP_DRAINED) checks that every
queued bin of the channel has been taken 32 cycles after that block has left. Under mutant 99, 242 bins of
channel 1 were still pending there and the run failed; the design passes with none pending. After the change
the draw catches 26 of 30 and 20 of 20, and the bench figures are unchanged (block_cycles 2048,
erasure_latency_cycles 26).

The other four survivors are weaknesses of the draw that no test at the ports or registers can expose within
the interface's contract, by reading the mutated netlist and the RTL; no simulation of their reset timing was
built to show it. In the mutated netlist a removed reset leaves the flop loading its D input on every clock
during reset, and the contract keeps both clocks running for at least 200 ns of reset:

- 9 and 21 load from flops that are reset, and every reader shares their reset, so the state at release is the
  same.
- 30 loads the ring side's request toggle, which the ring node clears while it sees the core in reset. That
  takes at most three ring cycles and three core edges, under 150 ns, so the synchronizer is clear at release.
- 24 lets the SRAM's output show the word being written. The scheduler uses read data only two cycles after its
  own read with no write in between, and a ring write's answer echoes the request, so the written word never
  reaches a port or register.
