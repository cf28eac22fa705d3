markhor-idm interface
=====================

This is what is seen at the ports and registers of markhor_idm and of its partition idm_channel. The behaviour
behind them is in the markhor-idm specification. All core-domain ports are sampled and driven on the rising edge
of clk, and all ring ports on the rising edge of ring_clk.

Top-level ports
---------------

=====================================  ======  =====  =========================================================
port                                   dir     edge   meaning
=====================================  ======  =====  =========================================================
clk                                    in      north  core clock, 137.5 MHz (7.2727 ns), or 150 MHz (6.6666 ns)
                                                      for the derivative; release 2.4 runs at either
rst_n                                  in      north  core reset, active low, asynchronous assertion
test_mode                              in      north  1 bypasses the reset synchronizers
scan_en                                in      north  1 shifts the scan chains and opens every clock gate
scan_in[18:0], scan_out[18:0]          in/out  north  scan chains (0 to 15 partitions, 16 and 17 core, 18 ring)
smpN_i[9:0], smpN_q[9:0]               in      west   channel N sample, signed, one chip per cycle
rpN_valid, rpN_ready                   in/out  west   channel N range-profile handshake
rpN_data[31:0]                         in      west   bin: I in 31:16, Q in 15:0, signed
rpN_period[3:0]                        in      west   number of the period the profile came from
rpN_last                               in      west   last bin of the profile
decN_valid, decN_ready                 out/in  east   channel N decoded-word handshake
decN_data[31:0]                        out     east   word: I in 31:16, Q in 15:0, signed
decN_last                              out     east   last word of a block
period_strobe                          in      notch  chip 0 of a period is at the sample pins
period_number[3:0]                     in      notch  the sequencer's period count modulo 16
slot_valid                             out     notch  one-cycle hop command
slot_index[7:0]                        out     notch  slot to hop to
ring_clk                               in      south  ring clock, 25 MHz
ring_rst_n                             in      south  ring reset, active low, asynchronous assertion
ring_in_valid, ring_in_data[7:0]       in      south  ring byte in
ring_out_valid, ring_out_data[7:0]     out     south  ring byte out
ring_irq                               out     south  masked status, ring domain
=====================================  ======  =====  =========================================================

N runs from 0 to 3. Every output leaves from a flop, and every handshake follows the usual valid/ready rule:
a transfer happens in a cycle with both high, and valid and data hold while valid is high and ready is low.

Budgets in func (input and output delay against the mean clock arrival at the registers, at least):

============================================  ==============  ============
ports                                         budget          clock
============================================  ==============  ============
smpN_*                                        3.3 ns in       clk
rpN_* (both directions)                       2.9 ns          clk
decN_* (both directions, 20 fF load)          3.6 ns          clk
period_strobe, period_number, slot_*          2.6 ns          clk
ring_in_*, ring_out_*, ring_irq               16 ns           ring_clk
============================================  ==============  ============

Partition ports
---------------

All on the north edge. Every input is registered inside the partition at the pin and every output leaves from
a flop.

===========================================  ======  ==========================================================
port                                         dir     meaning
===========================================  ======  ==========================================================
clk, rst_n                                   in      core clock and the top's synchronized, pipelined reset
test_mode, scan_en                           in      test controls
scan_in[3:0], scan_out[3:0]                  in/out  scan chains 0 to 3
smp_i[9:0], smp_q[9:0]                       in      sample, aligned with period_start at chip 0
period_start                                 in      chip 0 of a period is at smp_i and smp_q
period_number[3:0]                           in      that period's number
sweep_start                                  in      that period is window 0
rp_valid, rp_ready, rp_data[31:0],
rp_period[3:0], rp_last                      in/out  range-profile handshake, as at the top
dec_valid, dec_ready, dec_data[31:0],
dec_last                                     out/in  decoded-word handshake, as at the top
mag_valid                                    out     one cycle per lag, k = 0 first
mag_a[18:0], mag_b[18:0]                     out     magnitudes of codes A and B
erase_valid, erase_bit, erase_period[3:0]    in      one erasure bit per period
cfg_seed_a1[8:0], cfg_seed_a2[8:0],
cfg_seed_b1[8:0], cfg_seed_b2[8:0]           in      code seeds, static while a sweep runs
sts_rp_drop                                  out     one-cycle pulse for each dropped profile
sts_rp_len                                   out     one-cycle pulse for each length error
===========================================  ======  ==========================================================

Contract with the transmit sequencer
------------------------------------

period_strobe is high for one cycle in the cycle in which chip 0 of a period is at the smpN pins, and
period_number gives that period's number, the sequencer's period count modulo 16. Its two low bits are the
Hadamard row. Each strobe's number is the previous strobe's plus one, modulo 16, the strobes during a core reset
included. period_number is read only in the strobe's cycle. Strobes come at least 512
cycles apart. A longer gap (between frames, say) is allowed. A shorter one is outside the contract: the cut
period gives no magnitudes and the design's behaviour is then unspecified until the next core reset.

slot_valid is a one-cycle pulse with the new slot in slot_index. The sequencer applies it at a period boundary
of its own choosing.

Contract with the range compressor
----------------------------------

The profile of period q carries rp_period = q on every bin and is sent as 256 bins in bin order, the last with
rp_last. Every profile ends with rp_last, and one cut without it is outside the
contract. A profile starts after chip 511 of its period has been at the sample pins. The compressor raises
rpN_valid for a profile's first bin at an age of 15 at most, that is no later than the cycle of the strobe of
period q + 16, and from then holds valid and the bin until they are taken, however long rpN_ready stays low. A
compressor that has fallen behind, during a long Doppler hold say, drops the profiles that it can no longer
raise in time, so a compressor with a bounded store keeps this contract. It may leave any period without a
profile. A core reset alone does not reset the compressor, which goes on with the profile that it was sending
after the release, at any time. Both resets together, as the specification's Resets table counts them, reset
it too, so that the first bin after them starts a profile. Bins may come at any rate up to one per cycle. A
steady source of one bin every two cycles keeps the full throughput, and so does any source that completes each
profile within its own 512-cycle period on average.

rpN_ready is low for a profile's first bin until the channel can take it at once, which costs a source that sends
every cycle a cycle between profiles. The channel counts the strobes while a first bin waits at these pins, and
judges each profile by its age in whole periods at its first bin's transfer (the specification's range-profile
store).

Pairing is by number, not by order, which keeps block alignment through a reset of the core alone. A profile
whose period started before the core left reset (the rest of one that a core reset cut included), that is more
than eight periods old when its first bin is transferred at these pins, that repeats a period, or that comes out
of period order is accepted and dropped, and counted in RP_ERRORSN. Every other profile is stored as its own
period's. rp_last on a bin other than 255 is counted there as a length error. The rest of a cut profile counts
as one dropped profile and one length error.

Contract with the Doppler block
-------------------------------

Each block gives 1,024 words, bin by bin and transmitter 0 to 3 within a bin, the last with decN_last. The
Doppler block may hold decN_ready low for any time, and may lower it in reaction to a word it has just taken. A long hold stalls the channel's profile input and
eventually makes profiles too old, which are dropped (their rows decode as erased) without stopping the
channel.

Register ring
-------------

The ring is byte-wide at 25 MHz. A byte moves in each ring_clk cycle with ring_in_valid (or ring_out_valid)
high, and gaps between the bytes of a frame are allowed. A frame is seven bytes:

=======  ======================================  ==========================================
byte     request (host to node)                  response (node to host)
=======  ======================================  ==========================================
0        {0, node[6:0]}                          {1, NODE_ID}
1        {write, address[6:0]}                   request byte 1, echoed
2 to 5   write data, bits 31:24 first            read data (write: the written data)
6        ignored                                 status
=======  ======================================  ==========================================

NODE_ID is 0x4D. A frame whose byte 0 has bit 7 set, or another node number, is forwarded unchanged, each byte
one ring_clk cycle after it arrived. A request to this node is consumed, and the response goes out as seven
consecutive bytes once the access is finished. The node performs the access between the request's byte 5 and
the response's byte 0, which comes within five ring_clk cycles of byte 6 unless a SLOT_DATA access waits. The
host keeps one request outstanding on the ring at a time; a byte that arrives while the node sends a response
is outside the contract.

=======  ============================================================================
status   meaning
=======  ============================================================================
0x00     done
0x01     not ready: the core is in reset, or reset during the access, which was not performed
0x02     no register at this address: nothing written
=======  ============================================================================

A ring reset between a request and its response aborts it with no response. The ring node is released two
ring_clk edges after ring_rst_n rises, so the host sends nothing in the first two ring_clk cycles after the
release. The node counts frame bytes from its reset, so the first byte after that starts a frame. Responses
with a status other than 0x00 carry data bytes 0, and a write's done response echoes the written data.
A SLOT_DATA access waits for the scheduler SRAM, which can take up to about 150 ring_clk cycles during a scan
or the clear after a core reset.

Registers
---------

Word addresses, 32-bit registers. Unlisted bits read 0 and ignore writes. RW registers take the written value,
RO registers ignore writes, W1C bits clear where 1 is written.

=======  ================  =====  ===========  ====================================================================
address  name              type   reset        fields
=======  ================  =====  ===========  ====================================================================
0x00     ID                RO     0x4D4903LL   31:16 0x4D49, 15:8 version 3, 7:0 LAGS
0x01     CTRL              RW     0x00000005   0 erase_enable, 1 erase_force, 2 sched_enable, 3 floor_clear
                                               (write 1 to clear the floor, reads 0)
0x02     SEED_A            RW     0x01000001   8:0 seed 1 of code A, 24:16 seed 2 of code A
0x03     SEED_B            RW     0x013C00B5   8:0 seed 1 of code B, 24:16 seed 2 of code B
0x04     FLOOR_CFG         RW     0x00080804   3:0 sh, 15:8 WARMUP periods, 23:16 LIMIT of erased periods
0x05     THRESHOLD         RW     0x00000100   15:0 K, unsigned with four fraction bits
0x06     SCHED_CFG         RW     0x00040100   15:0 WEIGHT, 19:16 DECAY
0x07     SCHED_MARGIN      RW     0x00000400   31:0 margin
0x08     STATUS            mixed  0x00000000   0 forced (W1C), 1 hop (W1C), 2 rp_error (W1C),
                                               3 sched_ready (RO), 4 last period erased (RO),
                                               5 block_lost (W1C), 6 period_erased (W1C)
0x09     IRQ_MASK          RW     0x00000000   2:0 mask of STATUS bits 2:0, 5 and 6 masks of STATUS bits 5 and 6
0x0A     CUR_SLOT          RO     0x00000000   7:0 current slot
0x0B     HOP_COUNT         RO     0x00000000   15:0 hops since reset, saturating
0x0C     FORCED_COUNT      RO     0x00000000   15:0 forced commits since reset, saturating
0x0D     ERASED_COUNT      RO     0x00000000   31:0 erased periods since reset, saturating
0x0E     PERIOD_COUNT      RO     0x00000000   31:0 decided periods since reset, saturating
0x0F     ERASE_LATENCY     RO     0x00000000   7:0 last period's erasure latency, 15:8 largest since reset
0x10+N   RP_ERRORSN        RW     0x00000000   7:0 dropped profiles, 15:8 length errors, channel N, saturating;
                                               any write clears both. The two counts of one profile may change
                                               a cycle apart.
0x14     FLOOR_MEAN_A      RO     0x00000000   20:0 committed M of code A
0x15     FLOOR_MEAN_B      RO     0x00000000   20:0 committed M of code B
0x16     PEAK_A            RO     0x00000000   20:0 peak P of the last decided period, 28:24 its k
0x17     PEAK_B            RO     0x00000000   the same for code B
0x18     LOST_BLOCKS       RO     0x00000000   15:0 lost blocks since reset, saturating
0x20     SLOT_ADDR         RW     0x00000000   7:0 slot for SLOT_DATA
0x21     SLOT_DATA         RW     0x00000000   31:0 the count of slot SLOT_ADDR, through the scheduler SRAM
=======  ================  =====  ===========  ====================================================================

LL in ID is LAGS in hexadecimal (0x10 at 16). STATUS.rp_error is set by any dropped profile or length error on
any channel. STATUS.block_lost is set and LOST_BLOCKS counts when the decision of period 4j + 3 completes a
block whose four periods were decided one after another since the last core reset and were all erased (the
specification's section on lost blocks gives the exact rule). Neither a floor clear nor a ring reset alone touches
them, and a core reset clears both. STATUS.period_erased is set in the cycle in which a decided period is erased,
the event that ERASED_COUNT counts, and it is set by that event also once the count has saturated. Firmware can
therefore take an interrupt on erased periods in place of polling ERASED_COUNT. ring_irq is high when any status bit is set together with its IRQ_MASK bit;
the core registers the masked status one clk cycle after the later of the bit and its mask bit, and the ring
domain takes it through a two-stage synchronizer and a register, so ring_irq rises at the third or fourth ring_clk
edge after that, and falls as late after the W1C write, the mask write or a core reset. A ring reset alone
holds ring_irq at 0, and after its release ring_irq follows the core's masked status again by the same path.
After a core reset the first access reads the reset values above. A ring reset alone leaves the core's
registers, the run of erased decisions and LOST_BLOCKS as they were, and the first access after it reads them so.
Release 1.0 (ID version 1) has no bit 5 in STATUS or IRQ_MASK and no LOST_BLOCKS, which it answers with status
0x02. Releases 1.1 and 1.2 (ID version 2) have no bit 6 in STATUS or IRQ_MASK.

Settings may be written at any time and are sampled at fixed points: the seeds at each period_start of a
window 0 (so they must be static while a sweep runs), FLOOR_CFG, THRESHOLD and the erase bits of CTRL when
chip 511 of a period is at the partitions (they apply to that period's decision), WEIGHT at each decision, and
DECAY, SCHED_MARGIN and sched_enable when a scan starts. The warm-up count is loaded from WARMUP at reset and
at each floor clear.

Where requests meet
-------------------

=========================================================  ===============================================================
case                                                       outcome
=========================================================  ===============================================================
write and read of one bin of one SRAM                      never in one cycle: a write for a later block waits for the read
two increments of one slot in one period                   both land (the second reads the first's written value)
increment and scan of one slot                             increments of a sweep land before its scan, later ones after
ring access and increment of one slot                      order free; each is whole
ring access during the SRAM clear after reset              waits for the clear
ring write and a status event on one STATUS bit            the event wins: the bit stays set
ring write to RP_ERRORSN and an error on that channel      the write wins for that cycle; later errors count from zero
W1C write of STATUS bit 5 and a lost block in one cycle    the event wins: the bit stays set, LOST_BLOCKS counts the block
W1C write of STATUS bit 6 and an erased period together    the event wins: the bit stays set, ERASED_COUNT counts it
ring read of STATUS or LOST_BLOCKS and a lost block        the read returns the value before the event
floor clear during a lag stream                            takes effect at the start of the next lag stream
=========================================================  ===============================================================
