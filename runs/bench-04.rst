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
99          profile table: a write two blocks ahead waits for the head block         caught by burst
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

The partition's own draw (signoff-03) caught 28 of 30 and 17 of 20 and left five more survivors. The burst run
now also sends one-row blocks (periods 49 to 106, on every channel) that fill all four block entries, so that a
further profile must wait at rp_ready until the head block has been read, and a one-bin profile two entries
behind the head must wait at the writer while the next profile's first bin is judged:

==========  =======================================================================  ==================
survivor    mutant (partition)                                                       now
==========  =======================================================================  ==================
28          range-profile slice: bit 2 of the reserved-block count stuck at 0        caught by burst
30          block decoder: head_erase_valid[0] stuck at 1 in the unknown-row term    survives
95          range-profile slice: one enable bit of slot_entry stuck at 1             caught by burst
100         u_corr.mag_valid is never reset                                          survives
102         profile table: newer stuck at 1 in same_block                            survives
==========  =======================================================================  ==================

Under 28 rp_ready rose with all four entries in use and the fifth block overwrote the head entry; under 95 the
waiting profile's entry was overwritten and its bin went over the block ahead. Both show as wrong decoded words.
The three left are weaknesses of the partition's draw, argued from the RTL and the mutated netlist, not shown by
simulation:

- 30: row 0 always opens its block, and its erasure bit arrives 505 to 580 cycles after its period's strobe,
  while the rows after it stay pending until a newer profile, at least 1,024 cycles after that strobe.
- 100: mag_valid's input is held at 0 by its own reset, so one clock edge in reset clears it, and the detector
  that reads it is in reset too. It differs only while the clocks are stopped with the reset low.
- 102: the term matters only for a profile that is not newer than the newest one offered, which is never kept,
  so only the entry number recorded for its first bin changes, and its bins drain without being stored.
