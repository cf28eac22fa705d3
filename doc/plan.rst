markhor-idm specification
=========================

markhor-idm is the interference detector and erasure-weighted slow-time decoder of a 77 GHz PMCW radar
receiver. Each of the four receive channels correlates its baseband samples against two foreign Gold codes,
so that another radar transmitting one of them shows up as a correlation peak, and stores the range profiles
that the upstream range compressor sends for the same periods. The top sums the four channels' correlation
magnitudes, compares the peak with a running noise floor and marks each period as erased or clean. Every channel
then decodes its Hadamard-4 block of four periods with the erased periods zeroed and the rest rescaled, and
streams the result to the Doppler block. A scheduler keeps interference counts for 256 candidate transmit slots
and tells the transmit sequencer when to hop.

The block is built on IHP SG13G2 for an AEC-Q100 Grade 1 part and closed at the slow corner (1.08 V, 125 C)
with clk at 137.5 MHz, and at 150 MHz for a derivative of the transceiver. Release 2.4 serves both clocks: one
layout of each level, closed at 150 MHz and signed off at 137.5 MHz and at 150 MHz (the sections on releases 2.3
and 2.4). Releases 1.0 to 2.2 misjudge some range profiles, so that a chip decodes another period's data (the
sections on releases 2.1 to 2.3), release 2.3's partition drives its SRAM clock buffers over the transition
limit of clock paths (the section on release 2.4), and release 2.4 replaces them. Ports, registers and the
contracts with the neighbouring blocks are in the interface document (markhor-idm interface). This document
gives the behaviour, the arithmetic and the physical plan.

Levels, clocks and modes
------------------------

=================  ==============  =========================================================================
item               name            notes
=================  ==============  =========================================================================
top level          markhor_idm     L-shaped, four partitions and one single-port 256x32 SRAM
partition          idm_channel     hardened once, placed four times as u_chan0 to u_chan3
core clock         clk             137.5 MHz (7.2727 ns) in func, or 150 MHz (6.6666 ns) for the
                                   derivative, release 2.4 at either; 25 MHz (40 ns) in shift
ring clock         ring_clk        25 MHz (40 ns) in both modes, asynchronous to clk
modes              func, shift     shift holds scan_en and test_mode at 1
core reset         rst_n           active low, asserted asynchronously, released through a synchronizer
ring reset         ring_rst_n      the same for the ring domain
=================  ==============  =========================================================================

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns on both clocks in both modes. The partitions have no
ring clock. They receive clk and a core reset that the top has already synchronized and pipelined, so all four
leave reset in the same cycle, and their rst_n is timed as a synchronous input (recovery and removal) at both
levels.

The sizing parameter is LAGS, the number of lags per code in each channel. It is a package constant with no
override at the partition's instances, planned at 16 and allowed from 8 to 24. A sweep of all 512 lags takes
WINDOWS = ceil(512 / LAGS) periods (32 at 16). The value in force and how it was chosen are recorded in the
sizing record of the runs.

The requirements estimate each partition at about 16,000 cells and the top's own logic at about 12,500, some
76,500 placed cells in all. The ceiling on each level's synthesized cells is twice its estimate, 32,000 for
the partition and 25,000 for the top, because synthesis settings alone move a count by about half, and the
sign-off's size check holds each level to it. At the planned LAGS of 16 the first placement held 112,302
cells, so LAGS is set to 8, the lowest value allowed, and the size of record is the count at LAGS 8: 81,513
placed cells at detailed placement (place-03) and 92,257 (4 x 18,244 + 19,281) after routing (signoff-05), where the clock trees,
hold buffers and repair add the rest.

Resets
------

Both resets are asserted asynchronously and released synchronously to their own clock. Each must be held low for
at least 200 ns (five ring_clk periods). That is long enough for the ring domain to see a core reset through its
two-stage synchronizer at 25 MHz, and for every pipeline, slice and handshake of either domain to clear.

===================  ========================================================================================
event                effect
===================  ========================================================================================
rst_n alone          All core logic, the four partitions included, returns to its reset state, except one flag
                     a channel that tells whether a profile was in progress at its range-profile pins (the
                     range-profile store). The registers return to their defaults, every count and the noise
                     floor return to zero, and profiles, erasure bits and decoded words in flight are lost.
                     rp*_ready and dec*_valid are low while the core is in reset. After release the scheduler SRAM is cleared (256 cycles) before any
                     increment, scan or ring access to it is granted. The ring node keeps forwarding frames and
                     answers its own frames with the not-ready status while it sees the core in reset. An access
                     is in flight from the request's byte 5 until the core performs it. A core reset that the
                     ring node sees in that time gives the not-ready status (0x01), and the access is not
                     performed. An access performed before the reset is answered 0x00 (a read with the data
                     from before the reset), and the reset clears what it wrote.
ring_rst_n alone     The ring node returns to its reset state, and ring_irq is 0 until the masked status has
                     come through the ring domain's synchronizer again after the release. An access in
                     flight is aborted with no answer.
                     The core's registers keep their values: a ring write whose write strobe in the core domain
                     came before the synchronized ring reset is performed whole, any later one not at all. The
                     core side of the handshake is held in reset until the ring reset has been released and seen
                     through its synchronizer, so no access is invented or repeated.
both                 Everything resets, the flags of profiles in progress too. Both resets count as low
                     together when rst_n is low, or was released less than three clk edges before, while
                     ring_rst_n is low or was released less than two clk edges before. The first access after
                     release is served normally once the scheduler SRAM clear has finished (for SLOT_DATA) or
                     at once (for every other register).
===================  ========================================================================================

Each reset reaches the other domain only through that domain's own two-stage synchronizer, and there it acts
synchronously, on assertion too. The flags of profiles in progress are the one exception: ring_rst_n also has a
reset synchronizer of clk, and the flags are cleared at once while it and the core reset are both asserted. The request and acknowledge toggles of the handshake cross through three
stages, one more than the resets. A toggle that a reset has just cleared therefore reaches the far side only
after that side has seen the reset and cleared its own end, so it is never taken as a new request. The held
address and data have no reset and are stable whenever a request toggle is in flight.

In test mode (test_mode = 1) the reset synchronizers are bypassed, so the tester drives the internal resets
from the pins. Test mode with scan_en at 0 carries normal traffic, and test_mode may be changed while both
resets are low.

The clocks may be stopped while a reset is asserted, provided they run again for at least 200 ns before the
release. Every register that the reset clears takes its reset value at the assertion, with no clock edge, so
rp*_ready, dec*_valid, slot_valid and ring_out_valid are low from then on. After a release of rst_n in func mode
rp*_ready rises at the fourth clk edge: two edges in the synchronizer, one in the release stage that lets the top
and the four partitions leave reset together, and one that raises the ready flop. In test mode it rises at the
first edge. A period_strobe counts from the fourth clk edge after the release (the second in test mode), at the
top and in the partitions alike, and an earlier one is ignored.

Partition idm_channel
---------------------

The partition is a pipeline from sample pins to magnitudes, and a store with a decoder from range-profile pins
to decoded outputs. Every port is registered inside the partition at the pins.

Code generation
~~~~~~~~~~~~~~~

Each of the two codes (A and B) is a Gold code made from two 9-bit shift-register sequences with the preferred
pair of polynomials x^9 + x^4 + 1 and x^9 + x^6 + x^4 + x^3 + 1. The seeds give the first nine chips of each
sequence:

* a[i] = bit i of seed 1 and b[i] = bit i of seed 2, for i = 0 to 8,
* a[i+9] = a[i+4] xor a[i],
* b[i+9] = b[i+6] xor b[i+4] xor b[i+3] xor b[i],
* c[i] = a[i] xor b[i] for i = 0 to 510, and c[511] = c[0].

Chip value 0 stands for +1 and 1 for -1. Both polynomials are primitive, so with non-zero seeds both sequences
have period 511, and index 511 repeats index 0. An all-zero seed gives a constant sequence, which is legal.
The code's seeds come from SEED_A and SEED_B.

Lag window
~~~~~~~~~~

Lag L correlates sample x[n] (n = 0 to 511 within a period) with c[(n - L) mod 512]. The window of a period
covers lags w + k mod 512 for k = 0 to LAGS - 1, with w = LAGS * window. The window index counts periods within
a sweep: a period whose period_start comes with sweep_start has window 0, and every other period has the next
window after the previous period's (WINDOWS - 1 wraps to 0). Both levels count the window this way from the same
strobes, so they always agree.

Each code's generator runs at index (n - w) mod 512 and feeds a tap register of LAGS chips, tap k holding
c[(n - w - k) mod 512], which is the chip for lag w + k at sample n. At chip 512 - LAGS the generator state and
the tap register are copied into a shadow, which is exactly the state that window w + LAGS needs at its chip 0.
The generator holds for one chip where its index passes from 511 to 0.

A period of window 0 starts instead from the seeds, with tap 0 = c[0], tap 1 = c[511] = c[0] and tap k =
c[512 - k] for k = 2 to LAGS - 1. These chips are a fixed linear function of the seeds (the sequences stepped
backwards from the seeds), so they are formed from the seed registers directly. The first period after a reset
always has window 0 (the top asserts sweep_start with it), and a window 0 is right whatever LAGS is, including
values that do not divide 512.

Accumulation and magnitude
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each code and each k there are two accumulators of 20 bits, for I and Q:

  acc_I[k] = sum over n = 0..511 of s(c[(n - w - k) mod 512]) * smp_i[n], with s(0) = +1 and s(1) = -1,

and the same for Q. smp_i and smp_q are signed 10-bit values. The sum never leaves the 20-bit range (at most
512 * 512 in size). At chip 0 the accumulators restart from the first term. Chip n of a period is the sample
that is at the partition's pins n cycles after the cycle of period_start. A new period_start before chip 511
restarts the period, and the cut period gives no magnitudes. A cut period also leaves the shadow of the next
window stale, so the windows that follow it are wrong until the next window 0. Samples after chip 511 and
before the next period_start are ignored.

After chip 511 the final sums load a readout bank, which shifts out one k per cycle, k = 0 first, into two
magnitude units (codes A and B):

  mag = max(abs(I), abs(Q)) + floor(min(abs(I), abs(Q)) / 2),

a 19-bit unsigned value. mag_valid is high for LAGS consecutive cycles, one per k, and mag_a and mag_b carry
the magnitudes. The first cycle of mag_valid comes a fixed number of cycles after chip 511 (see the erasure
budget below).

Range-profile store
~~~~~~~~~~~~~~~~~~~

Each range profile is 256 bins of 16-bit I (rp_data[31:16]) and Q (rp_data[15:0]), with the 4-bit number of
the period whose chips it came from in rp_period. Bins arrive in order, one per accepted transfer, and the bin
count restarts after every rp_last. Every profile ends with rp_last, and one cut without it is outside the
contract, because the next profile's bins would continue its count. The profile of period q is written into
SRAM q mod 4 (one SRAM per Hadamard row), at the bin's address.

Ages count whole periods. At each period_start the channel records the period's number as the current period
cp. The age of a profile at a cycle is the number of period_strobes after its own period's strobe and before
that cycle: 0 in its own period, 1 in the next, and so on, the strobes during a core reset included. A profile
is judged at its first bin's transfer at the top's pins (rpN_valid and rpN_ready high). The top takes a first
bin only when the partition takes it in the next cycle, so the judgement always comes two cycles after the
transfer, and a period_strobe in the cycle of the transfer counts only for later profiles.

The compressor raises rpN_valid for a profile's first bin at an age of 15 at most (the interface's contract),
so at that cycle the profile's period q is the latest period with the number rp_period. The bin may then wait at
the pins for any time, and the top counts the period_strobes while it waits, from its raise (or from the
release of a core reset, for a bin raised before it) to the cycle before the transfer. The age at the transfer
is the smallest value that is at least this count and whose remainder modulo 16 is (cp - rp_period) mod 16.
For example, a first bin raised at an age of 3 that waits across 18 strobes has (cp - rp_period) mod 16 = 5
and is 21 periods old. The channel counts ages up to 15: a profile more than 15 periods old at its transfer counts as one of the period 15 before
the current one. The top passes such a first bin on with that period's number (cp + 1 mod 16), and the
partition takes every profile's age as (cp - rp_period) mod 16.

A profile is newer when its age is less than that of the previous newer profile since the last core reset,
which counts on from that profile's transfer with each period_strobe, up to 16. Before the first one, a
profile is newer when its age is less than the number of period_strobes since the reset (up to 16), that is
when its period started after the reset. When its first bin is transferred, the channel decides its fate:

* A profile that is not newer (a repeat, one out of period order or one from before the reset) is dropped,
  and the previous profile stays the one that later profiles are judged from.
* Every period seen since reset that is older than a newer profile's q and has no profile yet is marked
  missing: its profile will never come.
* A newer profile is stored if its age is 0 to 8 and period q has no profile yet (it is neither stored nor
  marked missing). Otherwise it is dropped, and one older than eight periods is dropped as too old. A dropped
  profile's bins are all accepted and discarded and the drop is counted. A dropped period that had no profile
  is marked missing, and a dropped repeat of a stored period leaves the stored profile in place.
* rp_last on a bin other than 255 is a length error, counted for stored and dropped profiles alike. A stored
  profile that ends early has only its bins 0 to j written. Bins past 255 are discarded and counted at the
  profile's rp_last.

A core reset alone cuts a profile that is in progress at the top's pins, that is one with at least one bin
transferred and its rp_last not yet. The compressor is not reset and sends the rest after the release, at any
time. The top keeps through a core reset alone, for each channel, whether a profile was in progress at its
pins, and discards the rest of a cut profile, every bin up to its rp_last. The rest counts as one dropped
profile and, at its rp_last, one length error, whatever its length. The partition never sees it, so it marks
no period missing and later profiles are judged as if it had not come. A first bin that was raised but not
transferred when the reset came starts a profile after the release, judged as above. Both resets together
clear this flag of each channel, and the compressor is reset with them (the interface's contract), so after
them the first bin at the pins starts a profile.

So a profile is stored exactly when its period started after the last core reset, it is at most eight periods
old when its first bin is transferred, it is later than every profile before it since that reset and its period has no
profile yet, however long the Doppler block held the channel and however long the compressor paused. For
example, with dec0_ready low for 20 periods from the strobe of period 6 and a compressor that sends every
period's profile it can still raise in time, the profiles of periods 5 to 10 are skipped after the hold, the
first bin of period 11 is raised and transferred at an age of 15, periods 11 to 23 are dropped as too old while
the compressor catches up, and period 24 and those after it are stored as their own (run long_hold). A repeat
of period 36 whose first bin is raised in period 38 and waits at the pins across an 18-period hold is 20 periods
old at its transfer, counts as 15 and is dropped (run repeat_after_hold). When a core reset in period 63 cuts
channel 2's profile of period 52 after bin 93, and the compressor sends bins 94 to 255 from period 69, those
bins are dropped and counted with a length error, and period 68 keeps its own profile (run cut_by_reset).

Erasure table
~~~~~~~~~~~~~

The top sends one erasure bit per period (erase_valid, erase_bit, erase_period). The channel keeps them in a
16-entry table indexed by period number, each entry with a valid flag. period_start with number q clears entry
q, because the period that last used that number is sixteen periods old and out of the eight-period window. A
profile therefore meets its own period's bit however late it comes within the window, and a reset alone cannot
shift the pairing.

Decoder
~~~~~~~

A block is the four periods 4j to 4j + 3 (period numbers with equal bits 3:2), and row m of the block is the
period with number 4j + m, stored in SRAM m. The decoder handles blocks in order of their periods, beginning
after reset with the block of the first period seen. Periods of that block that came before the first seen
period are missing.

For bin b of the current block and each row m, the row is present when its profile is stored and bin b has
been written, absent when the period is missing or dropped or its profile ended before bin b, and pending
otherwise. The decoder reads bin b of all four SRAMs in one cycle (port B) once no row is pending and the
erasure bit of every present row is valid. Rows that are absent or erased are zeroed, and k is their number.
For transmitter t (row t of the Sylvester Hadamard matrix H = [[1,1,1,1], [1,-1,1,-1], [1,1,-1,-1],
[1,-1,-1,1]]) and for I and Q alike:

  S = sum over rows m that are present and not erased of H[t][m] * x_m,

  y = floor((S * R_k + 2^15) / 2^16), saturated to [-32768, 32767],

with R_k = 16384, 21845, 32768, 65536 for k = 0 to 3, and y = 0 for k = 4. The read data is registered at the
SRAM edge with no logic in between. Words leave bin by bin, transmitters 0 to 3 within a bin, one per cycle,
through a registered output buffer: dec_data[31:16] is y for I and dec_data[15:0] y for Q, and dec_last marks
bin 255 of transmitter 3.

A block with at least one stored profile gives all its 1,024 words. A block all of whose rows are absent gives
no words, and the decoder moves to the next block. The rows are judged bin by bin, so a profile ended early by
rp_last still lets its block finish.

Once every row of a block is written and dec_ready stays high, the words leave at one per cycle, including the
last words of the previous block still in the output slice.

Flow control: a write of bin b into SRAM m for a later block waits, with rp_ready low, until the decoder has
read bin b of the block whose data SRAM m holds, or has finished that block. The same address is never read
and written in one cycle, because the SRAM has no collision handling. The decoder reads bin b as soon as every
row's copy of bin b is written, but its reads run at one bin per four cycles, bound by the output. With a
steady source of one bin every two cycles (256 bins in 512 cycles) the next block's writes of its last bins
catch up with those reads, so the source waits about two cycles per block, and up to six at a first bin. No profile
is dropped, and throughput stays at 1,024 words per 2,048-cycle block: each block needs 256 reads and 1,024
output cycles, and up to 1,024 writes arrive per block.

Top markhor_idm
---------------

West and east interfaces
~~~~~~~~~~~~~~~~~~~~~~~~

The four sample buses are registered at the west edge and again next to the partitions. period_strobe and
period_number are registered at the notch and take the same number of cycles to the partitions, so chip 0 of a
period reaches the partitions' sample pins in the same cycle as period_start. Each range-profile channel has a
two-entry register slice at the west edge, so rp*_ready leaves from a flop at the pin, and each decoded-output
channel has a two-entry register slice at the east edge. The range-profile slice passes a profile's first bin
only straight through, when the partition takes it in the next cycle. A source that sends a first bin right
behind a last one loses a cycle there, and the partition's own slice has a third entry for that first bin, so a
steady source of one bin every two cycles keeps its rate.

Period and sweep control
~~~~~~~~~~~~~~~~~~~~~~~~

Every period_strobe starts a period, from the fourth clk edge after a release of rst_n on (the second in test
mode, see Resets). The first period after reset is window 0 and carries sweep_start, and sweep_start is then
asserted every WINDOWS periods. The top keeps the window of each period for the lag stream that comes back from
the partitions.

Adder tree
~~~~~~~~~~

The tree sums the four channels' mag_a and the four mag_b, one k per cycle, in two registered stages, into two
21-bit lag sums s.

Noise floor
~~~~~~~~~~~

Each code has a committed floor, a mean M (21 bits) and a mean square Q (42 bits), both unsigned integers that
reset to zero. During a period's lag stream a working copy starts from the committed floor and is updated once
per lag (every k, including the lags that the last window wraps past 511):

  M <- M + floor((s - M) / 2^sh),    Q <- Q + floor((s^2 - Q) / 2^sh),

with the shift sh from FLOOR_CFG (0 to 15). At the period's decision the working copy becomes the committed
floor if the period commits, and is dropped otherwise.

A period commits when it is not erased, when it is a warm-up period, or when it is forced. After reset and after
a floor clear, the next WARMUP periods (FLOOR_CFG) are warm-up periods: they commit and raise no erasure. A run
of erased periods that did not commit is counted. When a period is erased while that count has reached LIMIT
(FLOOR_CFG, 8 by default), it commits anyway, the count restarts, FORCED_COUNT is incremented and STATUS.forced
is set. A clean period restarts the count. So a step in the noise level can keep the floor from updating for at
most LIMIT erased periods, and the next erased period commits, though it is still erased.

A floor clear (CTRL.floor_clear) sets both codes' committed floor to zero, reloads the warm-up count and
restarts the erased-run count, at the start of the next lag stream, so that lag stream's period is the first
warm-up period.

Peak and decision
~~~~~~~~~~~~~~~~~

For each code the period's peak P is the largest lag sum over the lags that count, with its k (the first on a
tie). In the last window of a sweep only lags w + k below 512 count, so no lag is counted twice in a sweep when
LAGS does not divide 512. With the committed floor from before the period:

  d = P - M,  var = max(Q - M^2, 0),

  code detects  <=>  d > 0 and 16 * d^2 > K * var,

where K is THRESHOLD (unsigned, four fraction bits, so 0x0100 is 16.0). The period's erasure bit is

  erase = CTRL.erase_force or (CTRL.erase_enable and not warm-up and (A detects or B detects)).

It is broadcast to all four partitions with its period number, with equal latency.

Lost blocks
~~~~~~~~~~~

A block whose four periods are all erased decodes to 1,024 zero words in every channel, and the Doppler block
would take that for a quiet scene. The top therefore reports such a block. It follows the decisions in the order
in which they are made and counts a run of erased decisions within a block: the decision of period 4j starts the
run at 1 if it is erased, and the decision of period 4j + m (m = 1 to 3) extends a run that stands at m to m + 1
if it is erased. A run stands at m only when the decisions of periods 4j to 4j + m - 1 were the last m decisions
and all erased. Any other decision ends the run, at 0. When
the decision of period 4j + 3 brings the run to 4, the block is lost: STATUS.block_lost is set and LOST_BLOCKS
is incremented (saturating at 65,535), in the same cycle in which PERIOD_COUNT and ERASED_COUNT count that
decision. Once the count has saturated, a lost block still sets the bit. If IRQ_MASK bit 5 is set, ring_irq then rises as for the other status bits.

The reason for the erasure does not matter: detection, CTRL.erase_force, or both. Warm-up periods are decided
like any other, and since warm-up raises no erasure by detection, they are erased only under CTRL.erase_force. A
floor clear does not touch the run. A core reset clears the run with everything else, so a block whose first
periods were decided before the reset is not counted, even though the partitions may decode it to zeros because
those rows are missing there. In the same way a block that decodes to zeros because its profiles were dropped is
not counted: the count reports what the decisions say, not what the decoder sends. A ring reset alone does not
touch the run, the bit or the count.

Example: CTRL.erase_force is written to 1 before chip 511 of period 6 is at the partitions, so it applies from
period 6's decision on (written later, it would apply from period 7).
Periods 6 and 7 are rows 2 and 3 of block 1, which started with the clean period 4, so the run stands at 0
there and they leave it at 0.
Period 8 starts one, and the decision of period 11 sets STATUS.block_lost and makes LOST_BLOCKS 1. Had erase_force
been cleared for period 10 alone and no code detected there, the run would have ended at that clean decision
and block 2 would not be counted. If a core reset then comes between
the decisions of periods 13 and 14, block 3 is not counted, and after the reset erase_force is 0 again.

Slot scheduler
~~~~~~~~~~~~~~

A single-port 256x32 SRAM holds an interference count for each of 256 candidate transmit slots. Outside warm-up,
each code that detects adds WEIGHT (SCHED_CFG) to slot ((w + k_peak) mod 512) / 2, saturating at 2^32 - 1. At
the end of each sweep, after the increments of its last period, the scan reads every count, writes back
c - floor(c / 2^DECAY) (DECAY from SCHED_CFG), and finds the lowest decayed count (the lowest slot number on a
tie). If CTRL.sched_enable is set and that lowest count plus SCHED_MARGIN is below the current slot's decayed
count, the scheduler hops: slot_valid is high for one cycle with slot_index, the new slot becomes the current
slot, HOP_COUNT is incremented and STATUS.hop is set. The current slot is 0 after reset.

A steady single-code interferer is detected once per sweep, so its count settles at WEIGHT * 2^DECAY (4,096 by
default), while one false alarm decays from WEIGHT. The margin is in the same units (1,024 by default).

After every core reset the scheduler writes zero to all 256 words before it grants anything else, and
STATUS.sched_ready rises when that is done. Then the SRAM is shared by fixed priority, each read-modify-write
granted as one unit:

1. the scan (one unit per address),
2. increments, in the order of their periods and codes (A before B),
3. ring accesses to SLOT_DATA.

Increments that come while a scan runs wait for it, so every increment of a sweep lands before that sweep's
scan and every later one after it. An access to the address of a write still in flight takes the written
value, so two detections in one slot in one period add two. A ring access is served between units; its order
against increments is free, and a ring read returns the count as left by the units granted before it.

Register-ring node
~~~~~~~~~~~~~~~~~~

The ring-domain part decodes frames addressed to this node and forwards the rest (frame format in the interface
document). A register access crosses to the core with a toggle request and toggle acknowledge, each through a
three-stage synchronizer, with address and data held stable while they cross. The register file is in the core
domain. ring_irq is a ring-domain output: the masked status (STATUS and IRQ_MASK) synchronized into the ring
domain and registered.

Erasure latency budget
----------------------

The limit is 48 cycles from the cycle in which a period's chip 511 is at the partitions' sample pins to the
cycle in which every partition has registered that period's erasure bit. The count in the RTL:

================================================================  =========
step                                                              cycles
================================================================  =========
sample register, replica register, last accumulate into snapshot  3
magnitude pipeline and output register, lag 0                     3
remaining lags, one per cycle                                     LAGS - 1
partition to top, with one register near the partition            2
adder tree                                                        2
floor and peak update, d, d^2, compare, erasure register          6
broadcast to the partitions, with one register near each          2
partition input register                                          1
total                                                             18 + LAGS
================================================================  =========

That is 34 cycles at LAGS = 16 and 42 at 24. The top measures the latency of every period with a counter and
keeps the last and the largest in ERASE_LATENCY, which the workload test reads.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 1.5:1 tall rectangle at 52% utilization, counting cells and the four SRAMs (96,267 um2
each). The outline is derived from the synthesized cells, with every flop at its scan size, plus 12% for
what placement, the clock tree and repair add (the growth seen in route-03). With about 294,000 um2 of
synthesized cells that gives a core of 957.12 x 1,436.40 um and a die of 963.84 x 1,443.96 um, on which the
routed partition holds 51.9% (route-04).

The SRAM strips (703 x 137 um, pins along one long edge on Metal2, Metal1 to Metal4 blocked) lie in the southern
half as two facing pairs, periods 0 and 1 around one channel and 2 and 3 around the other, with the lower SRAM of
each pair mirrored so that its pins face the channel. Each channel holds the write drivers, the read capture
flops and the first Hadamard butterfly of its pair. The strips are centred, leaving a column of about 125 um on
each side: the west column carries the write path down from the range-profile pins, the east column the second
butterfly, scaling and output buffer up to the decoded-output pins. Only Metal5, which runs horizontally, passes
over a strip, so no signal crosses a strip from north to south. The correlator array fills the northern half,
fed from the sample pins by the replica registers.

Pins are on the north edge only. Every pin except the decoded output sits in the west 280 um of that edge, and
the decoded output sits in the east third. Signals use Metal1 to Metal5. Power uses Metal5 (horizontal, also
crossing the SRAMs' Metal4 supply pins) and TopMetal1 (vertical), with the supply pins on TopMetal1.

Top
~~~

The outline is an L: a bounding box twice as wide as it is tall, with the northeast corner notched by 35% of
the width and 40% of the height for the transmit sequencer. Utilization is 54%, counting standard cells, the
single-port SRAM and the partitions' footprints over the L's core area. With the partition above, the core is
about 10.9 mm2, and the die's bounding box is 5,057.76 x 2,528.82 um with a lower leg 1,515.78 um high
(route-04).

The four partitions stand in a row along the south edge from the west, with plain channels of at most 30 um
between them, so partition 3 reaches under the notch. Above partitions 0 to 2 lies the street that holds the
top's logic: the west interface at the west edge, the adder tree, floor and decision above the middle of the
row, and the period control, scheduler and its SRAM near the notch's inner corner. The ring pins sit on the south
edge at the mouth of the channel between partitions 2 and 3, and their wires run up that channel to the ring
node in the street, so the ring never crosses to the east. The region under the notch east of partition 3 holds
only the east interface.

The strip between partition 3's north edge and the notch is about 65 um high. Every wire to the east region
must pass through it: the decoded-output buses of partitions 0 to 2 and the east region's clock, reset and scan,
about 150 of some 300 horizontal Metal3 and Metal5 tracks. The scheduler SRAM stays clear of the strip's mouth.
The floorplan check counts the nets that cross the notch's west edge below the notch against the strip's tracks
and fails above 70%.

Pins by edge: west carries samples and range profiles, east the decoded outputs, the notch edges the slot
command and the period strobe, south the ring and interrupt, and the north edge of the left leg clock, reset,
test and scan. Signals use Metal1 to Metal5, power TopMetal1 and TopMetal2; the partitions are joined from
TopMetal2, and the single-port SRAM's upright Metal4 supply stripes get TopMetal1 straps in a macro grid, reached
by via stacks only.

Clock, power and test
---------------------

clk enters on the north edge above the middle of the partition row. Its trunk and every clock net except leaf nets
(nets whose loads are only register, latch or SRAM clock pins) run on Metal4 and Metal5 at twice the minimum width
and spacing, and below Metal4 a trunk has only the via stack at each pin, with the router's patches on its
landings. The top's tree balances to the partitions' insertion delay from their timing views. SRAM clock pins may
be taken from an earlier point of the tree where their read paths need it. In the partition each facing pair of
SRAMs has a clock buffer in its channel, which is fed from such a point through a buffer of its own, so that the
long wire to the channel loads no branch of the tree. Every flop of a clock must arrive within 0.3 ns of every
other at each corner, the distance from the mean that the port budgets allow a register at a pin. Maximum
transition is 0.9 ns on data nets and 0.45 ns on clock nets.

Static IR drop is shared out as 2.0% inside a partition and 1.0% at the top, 3% in total. The top is fed at the
ends of its TopMetal2 straps on the outline, and most of its drop builds up along those straps towards the
middle of the partition row, where the partitions draw four fifths of the power. The straps are therefore 8 um
wide at a 75.6 um pitch; at 2.2 um the top's drop was 1.005% (signoff-top-01). Electromigration is checked
against the technology LEF's DC current limits.

Full scan uses sg13g2_sdfrbpq_1: flops are swapped after the floorplan and stitched by location after global
placement. Each partition has four chains (scan_in[3:0], scan_out[3:0]). At the top, chains 0 to 15 are the
partitions' (chain 4k + j is chain j of channel k), 16 and 17 are the top's core chains and 18 is the ring
chain. No chain mixes clocks, and no chain ends on a synchronizer's first stage. Every clock gate is
sg13g2_slgcp_1 with its test enable on scan_en.

Timing
------

Cell delays carry the aging derate on top of the 5% OCV: 1.113 late (1.05 x 1.06) and 0.912 early
(0.95 x 0.96). Net delays carry 1.05 and 0.95. Both apply at both levels and every corner.

The SRAM read path binds. The two-port SRAM's clock-to-output is 5.30 to 5.33 ns at the slow corner with real
slews and loads, 5.90 to 5.93 ns derated. After 0.22 ns of uncertainty and the scan flop's setup of about
0.3 ns, 0.75 to 0.85 ns is left for the DOUT wire and clock skew. The capture flops therefore stand within a
few tens of um of the DOUT pins, and the SRAM clocks are taken early from the tree, which also helps the SRAM
inputs' hold requirement of up to 1 ns.

Release 1.1 ECO
---------------

Release 1.1 is release 1.0 with the lost-block report added to the top, made as an ECO on 1.0's routed top. The
partition's RTL, netlist, layout, views and 1.0 sign-off stand unchanged: no file that the partition compiles
is patched, idm_pkg.sv included, so the LOST_BLOCKS address is a constant of the register file. The released
RTL, testbench and layout scripts are not edited either, so that make still rebuilds 1.0's databases exactly.
The RTL change is a patch that make applies to a copy, and the ECO is a set of layout stages that start from
1.0's routed top.

Patch
~~~~~

The patched RTL is synthesized with the same script and settings as 1.0. Gate and net names differ between
that synthesis and 1.0's routed netlist, whose repairs added, removed and rewired gates, while register and
port names stay. The ECO therefore compares functions: every net of both netlists gets the values that it
takes under 4,096 random assignments of the registers' outputs, the macros' outputs and the ports, the same in
both. A register or macro input whose values differ, or that is new, has a changed fan-in cone. This finds the
23 new registers (lost_run, lost_block and decided_lost in the decision unit, status_lost, irq_mask_lost and
lost_count in the register file) and the released registers whose input changed: irq_status, and the ring
core's answer register (resp_rdata[15:0] and resp_error), which takes the read data. Nothing else changes.

The changed cones are copied from the new synthesis down to registers, macros and ports, and down to any net of
1.0's routed netlist that computes the same function, which is then reused. A net is reused only where both
cones rest on the same registers, macros and ports, at most 16 of them, and agree on every assignment of
those, so the reuse is exact. That is the patch: 508 gates and 23 registers, P = 531 cells, with 112 nets of
1.0 reused. The 1.0 gates that drive nothing once the patch is in are removed, 339 of them. The sign-off's
equivalence check then compares the whole patched layout with the new synthesis.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

New cells go into free sites beside the cells that they join. Each starts at the mean place of the pins that it
connects to, takes the nearest stretch of a row that holds only decap cells and is wide enough for it, and
those decap cells are taken out. Detailed placement then legalizes the new cells alone while every 1.0 cell is
locked, so no 1.0 cell moves, and decap fills the gaps that are left.

Every leaf buffer of the top's clk tree drives up to eight flops, the library's fanout limit, which holds on
clock nets too, and only a few leaf nets near the register file and the decision unit have a free place. A new
flop joins such a net if the centre of that net's flops lies within 60 um of the flop's logic, and is placed
among them, so that its clock arrives as theirs does. Otherwise it goes on a new leaf buffer of the same cell as
the nearest leaf buffer, fed from the same net, which must have a free place itself, so the new buffer stands at
the same level of the tree as its neighbours and the 0.3 ns skew bound holds. On 1.0's layout no leaf net with a
free place lies that close, and the 23 flops take three new leaf buffers. The nets that feed them are trunks:
their wires are drawn again from 1.0's via stack at every pin, including the new ones, and the router joins the
stacks on Metal4 and Metal5 at trunk width, as the 1.0 flow routes its trunks.

Each new flop is a scan flop (sg13g2_sdfrbpq_1). It is stitched into core chain 16 or 17 right after the
flop of those two chains that stands nearest to it, and flops that pick the same point stand after it in the
reverse order of their names. On 1.0's layout all 23 go into chain 16, which
grows from 1,421 to 1,444 flops. Their reset and scan enable take 1.0's nets of the same function (the core
reset after its test-mode select, and the scan_en port's net), which then drive more than eight loads, and the
repair stage buffers them to the fanout limit like any other net.

Routing, repair and fill
~~~~~~~~~~~~~~~~~~~~~~~~

Only the nets that the ECO touches are routed again: the patch's nets, the released nets that gained or lost
a pin, and the clock and scan nets of the new flops. Slew, capacitance and hold are then repaired on the
extracted wires, as in 1.0's last stages, and 1.0's final stage adds the fill and writes the layout.

Targets
~~~~~~~

The 1.1 configuration holds the routed top to these goals, from the patch's size P:

==================  =========  ==============================================================================
figure              bound      reason
==================  =========  ==============================================================================
cells_added         <= 2 P     the patch, with room for as many buffers and repair cells again
cells_moved         0          no 1.0 cell moves
cells_removed       <= P       only gates that the patch leaves without a load
nets_rerouted       <= 4 P     each patch cell's output net and up to three nets that it takes from 1.0, or
                               that a gate it replaces gave up
==================  =========  ==============================================================================

Its frozen table starts from 1.0's routed top and keeps the ports, pin shapes and order, the outline, every
1.0 cell's place and the clock tree. The exceptions are the new flops, which the clock tree gains as sinks, the
new leaf buffers, and the removed gates, which placement counts. The patch stage writes that list, and the
sign-off compares the committed copy with it.

Spare cells (release 1.2)
-------------------------

Neither 1.0 nor 1.1 has a spare cell, so any later fix would need new cells and a new base layer set. Release
1.2 adds clusters of spare cells to both levels, as an ECO on the released routed layouts (1.0's partition and
1.1's top) with every released cell kept where it is. The function stays 1.1's. A later fix can then be made in
metal alone, by wiring spares of a nearby cluster into the logic.

Count and mix
~~~~~~~~~~~~~

Each level gets about 2% of its own logic instances as spares, in whole clusters of twelve. Logic instances are
all instances but fill, decap, tap, tie and antenna cells and the macros, counted on the start layout:

==========  ===============  ============================  ========  ==========  ==========
level       start layout     logic instances               clusters  spares      tie cells
==========  ===============  ============================  ========  ==========  ==========
partition   1.0 routed       16,705                        28        336         140
top         1.1 routed       18,311                        31        372         155
==========  ===============  ============================  ========  ==========  ==========

The number of clusters is round(0.02 N / 12) for N logic instances, so the partition gets 2.01% and the top
2.03%. At 1.0's routed top (18,095 logic instances) the same rule would give 30 clusters; the top is counted
on 1.1's layout, which is the one it starts from.

The mix follows the functions that the design's own netlists use most, at drive 1 (the buffer at 2):

==================  =====  ===================================================================================
cell                count  reason
==================  =====  ===================================================================================
sg13g2_sdfrbpq_1    2      the scan flop with reset that every register uses (3,091 in the partition, 2,937
                           at the top); two, so that a two-bit state or a retimed pair fits in one cluster
sg13g2_inv_1        2      the most used gate after flops and buffers (1,988 and 1,513); polarity fixes
sg13g2_nand2_1      2      a missing or extra qualifying term (1,305 and 1,125)
sg13g2_nor2_1       1      the same with the other polarity (579 and 645)
sg13g2_a22oi_1      1      the most used and-or-invert (1,797 and 1,636); it also serves as an a21oi or nand2
sg13g2_o21ai_1      1      the most used or-and-invert (626 and 988)
sg13g2_xnor2_1      1      comparisons and parity (xor2 and xnor2: 1,580 and 726)
sg13g2_mux2_1       1      a select or a hold term (258 in the partition; 9 at the top, where synthesis makes
                           most selects of and-or-invert gates)
sg13g2_buf_2        1      a slow or long net; buf_2 rather than buf_1 so that it can drive a net across a
                           cluster's neighbourhood
==================  =====  ===================================================================================

The buffers of the netlists (2,069 buf_1 in the partition, 2,502 buf_1 and 1,655 buf_2 at the top) are mostly
repair and hold buffers and are not a reason for more than one buffer a cluster. Small drives also take less
decap out of the rows.

Ties
~~~~

Every spare input is tied, and every spare output is left open. The flops' RESET_B is tied high, so a spare
flop is never held in reset, and every other input, the clock, scan input and scan enable included, is tied
low. A spare flop is therefore in no scan chain and on no clock net, and the chains and the clock trees' cells
and sinks stay those of 1.0 and 1.1. A cluster has 29 inputs to tie low and 2 to tie high, so it holds four sg13g2_tielo (8, 8,
8 and 5 loads) and one sg13g2_tiehi, within the library's fanout limit of 8. Each tie cell is placed at the
mean place of the pins that it drives. Spares, ties and tie nets are marked do-not-touch, so that no later
repair sizes, buffers or removes them.

Placement
~~~~~~~~~

The clusters are placed by k-medians over the level's registers, each register counting once: each register
goes to the nearest centre in the Manhattan metric, and each centre moves to the median of its registers, until
no centre moves. The first centre is the register nearest the median of all, and each next one the register
farthest from the centres so far, so the result repeats from run to run. The clusters therefore follow the
registers' density by area, not by count: a cluster is the nearest to between 27 and 172 registers in the
partition and between 8 and 165 at the top, and the densest groups (the register file at the top) have the
fewest spares a register.

Spares stand only in the free rows. At both levels these exclude the macro and partition halos (4 um round
every SRAM of the partition and every partition at the top, 10 um round the scheduler SRAM) and the layout's
blockages. At the top they also exclude the channels between the partitions, the keep-out over the ring's
channel mouth, and the strip between partition 3 and the notch (from the notch's west edge to partition 3's
east edge, and from partition 3's north edge to the notch), which must keep its tracks for the wires to the
east region. Each cluster's cells take, from the widest down, the nearest stretch of a free row that holds only
decap, fill or nothing and is wide enough, and the decap under them is taken out. Detailed placement then checks
the new cells alone with every released cell locked, and decap fills the gaps that are left.

The distance rule comes from each level's own free rows. If the clusters were spread evenly over the free row
area A, each would cover a square of side sqrt(A / clusters), and no point of that square is farther from its
centre than that side in the Manhattan metric. Every register must lie within that distance of a cluster's
centre (the mean place of its cells):

==========  ===============  ==================  ===========================  =============================
level       free row area    area a cluster      register distance at most    farthest register, placed
==========  ===============  ==================  ===========================  =============================
partition   949,857 um2      33,923 um2          184.2 um                     180.9 um
top         5,161,806 um2    166,510 um2         408.1 um                     300.2 um
==========  ===============  ==================  ===========================  =============================

The floorplan check holds the count, the mix, the keep-outs, the distance and the ties of each level.

Routing
~~~~~~~

Only the tie nets are new. The incremental global route gives them routes, and the detailed router goes on from
the released wires. It may move a released net where a new pin needs access, leaf nets of the clocks included
(10 in the partition and 9 at the top, which moved the flops' arrival by about 1 ps), so the clock trees keep
their cells, places and sinks but not every wire. Every trunk keeps the trunk rule and layers of the 1.0 flow,
and the stage fails if a trunk is narrowed or leaves Metal4 and Metal5.

At the top, the two clock feeds of the partitions (clknet_leaf_0_clk into the clk pins of partitions 0 and 1,
clknet_leaf_1_clk into 2 and 3) load no register, latch or SRAM, so the trunk rule holds for them, but 1.0's
flow routed them as leaf nets at 0.2 um (review of release 1.2, S7). The route stage takes their wires away and
routes them again under the trunk rule, on Metal4 and Metal5 alone. The router narrows a rule-bound wire to the
layer's minimum where it enters a pin, and each clk pin is a Metal4 rectangle 0.4 um wide at the partition's
edge, so the entry comes out at 0.2 um; the stage then writes every such piece of the two feeds on the trunk
layers again at the rule's width, which at a clk pin is exactly the pin's width, and lists them in its report.
The layout's routing and DRC checks judge the widened wires, and the stage fails if either feed still has a
wire off the rule. The feeds' buffers and sinks stay; their wires are longer by the detours that double spacing
needs, and the partitions' clock arrives 8 to 37 ps later at the slow corner (signoff-08).
Slew, capacitance, fanout, setup and hold are then read on the extracted wires in both modes, and the repairs
run only where something fails, with every released cell and every spare locked. The spares do not load any
released net, so nothing is expected to fail. 1.0's final stage adds fill and writes the layout and views.

The partition is dropped into the top unchanged at its ports. Its LEF abstract, with the pins, their order and
the outline, must equal 1.0's, and the 1.2 top reads the 1.2 partition's views and GDS.

Targets
~~~~~~~

Each level's configuration holds its layout to these goals, with K clusters:

==================  ============  ============================================================================
figure              bound         reason
==================  ============  ============================================================================
cells_added         17 K          the twelve spares and five tie cells of each cluster, and nothing else
cells_moved         0             no released cell moves
cells_resized       0             no released cell changes its size
cells_removed       0             no released cell is removed (decap and fill are not counted)
nets_rerouted       5 K + 31 K    each tie net, and one released net for each of a cluster's 31 tied pins,
                    (+ 2 at top)  whose access the router may have to clear; at the top also the two clock
                                  feeds of the partitions
==================  ============  ============================================================================

That is 476 cells and 1,008 nets at the partition and 527 cells and 1,118 nets at the top. Because cells_added
is exactly the planned spares and ties, a repair buffer would fail the goal, which is what we want: the spares
must not need one. The frozen table starts from the released routed layout (1.0's partition DEF, 1.1's top
DEF) and keeps the ports, pin shapes and order, the outline, every released cell's place, the clock tree and
the logic. The frozen check counts an added flop as a new register and clock-tree sink, whatever its
connections, so the spare flops are listed under except by the pattern spare_c*_flop*, which matches the 56
spare flops of the partition and the 62 of the top and no other cell. The reason given there is that each has
its clock, data, reset and scan inputs on tie nets of its cluster and its output open. Decap and fill are not
counted, and the spare gates are no change to the logic.

Metal-only changes with the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later fix takes spares from the cluster nearest to the logic that it changes. The spare-cell list of each level
gives every spare's cluster and place, and the floorplan check keeps every register within the distance above.
The base layers stay as released: diffusion, poly, contacts and Metal1. The change draws no Metal1 wire, and
each new Via1 stands on a cell's pin with its Metal1 landing inside the pin's own Metal1, so the Metal1 mask
stays as released. The change may move Via1 to Via4 and the signal wiring on Metal2 to Metal5, and it keeps the
supply layers, TopMetal1 and TopMetal2, and their vias as they are. The sign-off's frozen check counts a via
under both of its layers, so a fix's frozen table keeps base_layers and holds the supply layers (TopVia1 to
TopMetal2) but not Metal1, and the fix's own stage counts Metal1 wire shapes and Via1 landings outside a pin,
both of which must be 0. In the partition the SRAM strips block Metal1 to Metal4, so a wire that crosses a
strip runs on Metal5 over it (east to west only), and a fix that needs spares on the other side of a strip
takes them from a cluster in the columns or the channels beside it.

For each spare input that the fix uses, the pin is taken off its tie net and wired to the logic, and the tie
cell keeps its other loads. A tie cell whose last load goes is left in place. The spares, ties and tie nets are
do-not-touch, so the fix clears that mark on the cells and nets that it edits. A spare flop needs four more
connections:

* its clock. By default the cluster's spare buffer becomes a new leaf buffer, fed from the net that feeds the
  nearest leaf buffer of a flop leaf net of clk, as release 1.1 fed its new leaf buffers, and that feeding net
  must have a free place under the fanout limit of 8. The spare-cell list names that net for each cluster with
  its free places and the distance to the leaf buffer beside which the spare buffer joins it (11 to 325 um in
  the partition, median 30 um, and 1 to 295 um at the top, median 21 um); once a fix takes a net's last place,
  the next nearest serves. The feeding net is a trunk, so its new branch is wired on Metal4 and Metal5 at trunk
  width with a via stack at the spare buffer. The feeding net keeps its wire, and the router joins the buffer to
  it with that branch; with the wire taken away, the router lays the whole trunk again with its own pin
  entries, off the trunk rule. The new leaf buffer loads the feeding net, so the flops under the net's other
  leaf buffers arrive later, and the new flop, which its buffer drives alone, arrives earlier than they do
  (24 ps later and 69 ps earlier at the slow corner in the metal-only trial). A flop may instead join a leaf net directly where the list names
  one within 60 um with two free places. Where the spare buffer's branch would need a layer that the fix holds,
  a leaf net with one free place may serve at any distance, provided the fix measures the flop's arrival, the
  flop skew and the hold of its paths on its routed layout. Only leaf nets that drive flops alone and come from the clk port
  through buffers alone count: a leaf behind a clock gate would gate the flop with another group's enable,
  and the nets into an SRAM's or a partition's clock pins arrive 0.5 to 1.3 ns before the flops. Either way the
  fix must time the flop's clock against the 0.3 ns flop skew bound and the hold of its paths, and list the
  clock-tree change in its own frozen table;
* its reset, from the nearest buffer of the core reset with a free place;
* its scan enable, from the nearest buffer of scan_en with a free place;
* its scan input and output, either stitched into the nearest core chain as release 1.1 did (chain lengths and
  the stitch record change) or left tied, in which case the flop is not tested by scan and the fix says so.

The floorplan check counts a spare as used once one of its inputs has left the tie nets of its cluster, and
leaves its other pins to the fix. A used spare must have every input connected and must drive a net, and an
unused one must drive none, so a fix that left an output open fails the check rather than passing as unused.
A stitched spare flop counts as a chain member. The spare rule then holds for the spares that are left. The spare-cell
list gives the clock points alone, so a fix finds the reset and scan-enable buffers itself (the nearest reset
buffer with a free place stood 51 um from cluster c09 of the partition), and must take the net of the port's
own polarity, since both trees hold inverter pairs.

The change is then routed, extracted and timed as any ECO, and signed off with a frozen table whose keep list
holds base_layers. A metal-only trial on the 1.2 partition (cluster c09: nand2, flop with clock, reset, scan
enable and chain, and the spare buffer as a new leaf buffer) routed clean with no cell added, moved or resized,
and kept setup and hold (run metal-trial-04).

Release 1.3: erased-period interrupt
------------------------------------

Firmware asked to be interrupted when a period is erased, rather than poll ERASED_COUNT. Release 1.3 adds
STATUS bit 6 (period_erased, W1C), IRQ_MASK bit 6 and ID version 3, as the register interface describes. The bit
is set by every decided period that is erased, the event that ERASED_COUNT counts, also once that count has
saturated, and a set wins over a clear in the same cycle as on the other STATUS bits. It feeds irq_status by the
same gate as the other masked bits, so ring_irq follows it with the same latency. Only idm_regfile changes, by a
patch beside 1.1's, and the partition stays 1.2's.

The change is made in metal alone on 1.2's routed top, from its spares. No cell is added, removed, moved or
resized, fill and decap included.

Spares and connections
~~~~~~~~~~~~~~~~~~~~~~

Two clusters lie next to the logic that changes: c11 (centre 2734, 1556 um) beside the register file's status,
mask and interrupt logic, and c25 (2709, 1817 um) beside its address decode and read data. The nets of 1.2 that
the change taps were found in 1.2's routed netlist and are named in the stage settings with what they carry.

==================  =================================================================================
spare               becomes
==================  =================================================================================
c11 flop0           STATUS bit 6, D = status_next, Q = u_regfile.status_period_erased
c11 inv0            wdata6_n = not reg_wdata[6]
c11 oai0            kept_n = not (Q and (write_status_n or wdata6_n)), the bit kept unless cleared
c11 nand0           status_next = not (kept_n and event_n), where event_n is 1.2's nand of decided and
                    decided_erased
c11 flop1           IRQ_MASK bit 6, Q = u_regfile.irq_mask_erased
c11 mux0            mask_next = reg_wdata[6] when write_irq_mask, else Q
c11 nand1, xnor0    pair = STATUS bit 6 and IRQ_MASK bit 6 (the xnor with its cluster's tie-low is an
                    inverter)
c11 inv1, nor0      the a22oi of the lost-block and RP-error terms is inverted and joined with pair, and
                    the nor takes that a22oi's place at the nand into irq_status
c25 aoi0, mux0      read data bit 6 is forced to 1 when STATUS is read with bit 6 set or IRQ_MASK with bit
                    6 set, and is 1.2's bit 6 otherwise (the mux's other input is the cluster's tie-high)
c25 nor0, nand0     read data bit 8 is 1.2's bit 8 or the ID select, which makes the version 3
==================  =================================================================================

That is 10 spares of c11 and 4 of c25. The edit also moves the scan input of u_ring_core.resp_rdata[21] (see
below) and the B pin of the nand into irq_status and the inputs of two read-data cells onto the new nets, 18
cells in all. The equivalence check proves the edited netlist equal to the synthesized 1.3 RTL.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

Each new flop joins an existing leaf net of clk with one free place: flop0 clknet_leaf_202_clk and flop1
clknet_leaf_206_clk, both of which drive flops alone from the clk port through buffers, and both of which then
have 8 loads, the library's fanout limit. Their leaf buffers stand 86 and 143 um from the flops (Manhattan),
and the transition at the flops' clock pins is 0.165 and 0.190 ns at the slow corner, within 0.45 ns. The
rule of release 1.2 asks for a spare buffer as a new leaf buffer, or a leaf net within 60 um with two free
places. The first needs a branch of trunk width on Metal4 and Metal5 with a Via4 stack, and Via4 and Metal5 are
held in this change. The nearest net with two free places (clknet_leaf_208_clk) is 218 um away. Two nets with
one place each serve instead, as the rule allows when the branch would need a held layer. On the routed layout
the new flops arrive at 2.657 and 2.665 ns at the slow corner, inside the 2.539 to 2.702 ns of the other flops,
and the flops that share their leaves arrive up to 47 ps later than in 1.2. After the change neither leaf net
has a free place, so a later flop near the register file must be clocked from elsewhere.

Both flops take their reset from net8457, a buffer of the core reset with 6 loads before and 8 after, and
their scan enable from net7080, a buffer of scan_en with 5 before and 7 after. They enter chain 17 after u_regfile.cfg_seed_a1[7]: flop0's
scan input takes that register's output, flop1's takes flop0's, and u_ring_core.resp_rdata[21], which followed
cfg_seed_a1[7], now follows flop1. Chain 17 grows from 1421 to 1423 flops, and the scan record of 1.3 says so.
The other 18 chains are unchanged.

Mask plan
~~~~~~~~~

The change is confined to Via1, Metal2, Via2, Metal3, Via3 and Metal4. Metal1 keeps every shape: no Metal1
wire is drawn and every new Via1 lands inside a cell pin's own Metal1, as the assembly stage checks. Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 keep theirs, held by the frozen table's layers, and the base
layers by base_layers. Every other net is held as it stands: in a scratch session the held nets become special
wiring, the touched nets are routed on Metal2 to Metal4, and their wires are spliced into the edited layout.

Two connections met a wire in the way. The output of c25's a22oi is reachable only through the Metal2 wire of
u_detector.erased_limit[5], which has no shape from Via4 up, so that net is released and routed again with the
touched nets. c11's a22oi was the first choice for the read term, but its output is covered by
u_ring_core.reg_addr[2], whose route uses Metal5, so releasing it could change a held layer; c11's a22oi stays
unused and c25's serves. No connection needed a held layer, so the mask plan is unchanged.

A later fix that cannot be made without a held layer has two choices. It takes other spares, or it opens the
fewest layers (Via4 and Metal5 first), takes them off the held layers of its frozen table and onto the allowed
masks of its mask-change list, and lists the change of mask plan in its record. The next flop near c11 is such
a case, since the spare buffer's branch needs Metal5 and no leaf net nearby has a free place.

Timing
~~~~~~

The detour to c25 lengthens the read path of bits 6 and 8: read data leaves the read mux near y = 1,686 and
1,720 um, passes c25 near y = 1,810 um and returns to the response register near y = 1,600 um. At the slow
corner in func mode the setup slack into u_ring_core.resp_rdata[8] falls from 0.990 to 0.222 ns and into
resp_rdata[6] from 1.001 to 0.329 ns, which makes the read of bit 8 the block's worst setup path of clk (1.2's
worst was 0.247 ns on another path). A later change to the read data should take its spares between the read
mux and the response register. The new flops' own paths keep 2.449 ns of setup at the slow corner and 0.192 ns
of hold at the fast corner at least (cfg_seed_a1[7] into flop0's scan input).

Targets
~~~~~~~

==================  ========  ===========================================================================
figure              bound     reason
==================  ========  ===========================================================================
cells_added         0         the change uses spares only
cells_removed       0
cells_moved         0
cells_resized       0
nets_rerouted       39        the 38 nets that the edit touches (14 new, 15 of 1.2's nets that gain or lose
                              a pin, among them both clock leaf nets, the reset and the scan enable, and 9
                              tie nets whose loads left) and the one released net
==================  ========  ===========================================================================

The frozen table starts from 1.2's routed top and keeps the ports, pins, pin order, outline, placement, base
layers and clock tree, with the two flops under except, since they are new clock-tree sinks. The logic changes
by design, and the equivalence check judges it against the 1.3 synthesis.

The 150 MHz speed grade (release 2.0)
-------------------------------------

A derivative of the transceiver runs its chip clock at 150 MHz. Release 2.0 is markhor-idm with release 1.3's
function (ID version 3, STATUS and IRQ_MASK bits 5 and 6, LOST_BLOCKS) closed at clk = 6.6666 ns (150 MHz,
rounded down) at the same corner, derates and uncertainty, and it drops into 1.3's place on the chip: the top's
outline, ports, pins and pin order are 1.3's, and the partition's outline and pins are 1.2's, so the top's
floorplan keeps its partitions where they were. Both levels are synthesized, placed and routed again from 1.3's
sources. Releases 2.3 and 2.4, laid out by this grade's flow, serve at 137.5 MHz as well (their sections).

Targets
~~~~~~~

=====================================  ==================================================================
item                                   target
=====================================  ==================================================================
clk, func mode                         6.6666 ns, setup and hold >= 0 at both levels and in flat timing
                                       of the top with its four partitions, slow 1.08 V 125 C with the
                                       aging derate on OCV and 0.22 / 0.05 ns of uncertainty
shift mode, ring_clk                   40 ns, as in 1.3
port budgets                           the top's as in 1.3 (samples 3.3 ns, range profiles 2.9 ns,
                                       decoded output 3.6 ns, notch ports 2.6 ns, ring 16 ns on ring_clk)
partition's port budgets               half the cycle less the setup uncertainty, (6.6666 - 0.22) / 2
                                       = 3.22 ns each side, scan ports of the top likewise
reset pins, clk / ring_clk crossings   bounded by one core period, 6.6666 ns
max transition                         0.9 ns data, 0.45 ns clock
clock trunks                           Metal4 and Metal5 at twice width and spacing, no exception
flop skew                              0.3 ns at each level and corner
outline and pins                       top: 1.3's ports, pins, pin order and outline; partition: 1.2's
utilization, channels, strip           52% and 54% within 2 points, channels at most 30 um
static IR, EM                          3% in all, 2.0% partition and 1.0% top; the kit's DC limits
spares                                 1.2's rule, put in by the flow at placement
scan                                   19 chains on the same scan ports, every hop as recorded
function                               1.3's locked bench, its ten faults, mutants and coverage
=====================================  ==================================================================

The grade's constraints are constraints/idm_channel_150mhz.func.sdc and markhor_idm_150mhz.func.sdc, and shift
mode keeps 1.3's. The grade's flow is each level's own, with the grade's settings read over the level's
(flow/grade_150mhz), the outline and signal pins taken from frames of the released layouts, and four of its
stages wrapped as described below.

Baseline
~~~~~~~~

Before any fix, 1.3's routed layouts were timed at 6.6666 ns with their extracted wires (capacitance times
1.12, as the sign-off scales it), and 1.3's sources were synthesized at 6.6666 ns and placed on 1.3's floorplans
with the SRAMs and partitions where they are. The table gives the failing setup endpoints by class at the slow
corner with scan flops, clock gates, OCV, derate and uncertainty in (run baseline-150, make r20-baseline).

==============================  ==================  =====================  ======================================
class                           1.3's layouts at    2.0 placed, before     fix
                                6.6666 ns           repair
==============================  ==================  =====================  ======================================
reset recovery                  2, -0.092 ns        0 (4 at the tree,      synthesis at 6.6666 ns, repair at
                                (partition)         -0.187 ns)             placement and on the routed layout
correlator, register to         9, -0.161 ns        0                      synthesis at 6.6666 ns
register
profile store (Hadamard,        7, -0.173 ns        2, -0.584 ns           repair at detailed placement
scale)                                              (hadamard sum_q)
register file read, bit 8       2, -0.384 ns        0                      the layout of 2.0 (1.3's detour
(resp_rdata)                                                               through cluster c25 is gone)
detector                        16, -0.359 ns       0                      synthesis at 6.6666 ns
adder tree                      3, -0.221 ns        0                      synthesis at 6.6666 ns
decoded-output ports and        15, -0.318 ns       0                      repair at placement, setup repair on
partition pins (dec*, rst_n,                                               the routed layout to 0.5 ns on the
dec_ready)                                                                 flow's wires
SRAM to register, register to   1, -0.006 ns        0                      none needed; the SRAM clocks keep
SRAM                            (A_DIN)                                    their 0.5 ns advance
scan paths after stitching      (not stitched at    1, -0.049 ns           repair at detailed placement
                                6.6666 ns)
==============================  ==================  =====================  ======================================

The predictions from 1.3's records held for 1.3's layouts: the reset recovery, the read of STATUS bit 8, the
adder tree and the port paths all fail there. Synthesized at the grade's period, the logic meets 6.6666 ns at
placement except two sums of the Hadamard stage, which detailed placement's repair mends; the recovery misses
that the clock tree brings are mended by the global-route and routed repairs. No SRAM path fails at either.

Fixes that the layouts needed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Wire values. The kit flow's fitted values give every cut a tenth of the technology LEF's resistance (2 ohm on
Via1 to Via4 for 20), and the sign-off's extraction takes the LEF's. On the partition's clock trunks, whose via
stacks and layer changes put dozens of cuts on a net, the sign-off saw 2.7 kohm on clknet_leaf_2_clk against the
flow's 0.76, and the own clock report read 0.387 ns of flop skew on the sign-off's wires for 0.144 on the flow's.
The grade's wire values (flow/grade_150mhz/rc.tcl) take the LEF's cut resistances, so that estimates, repair
and the flow's extraction see what the sign-off sees.

Long wires at the top. The wires from the period control and the decoded-output slices to the partitions' pins
run up to 3 mm through chains of small buffers, and they lose most from the flow's wires to the sign-off's
(0.42 ns on the worst path before the wire values were mended). The grade repairs setup on the routed top to
0.5 ns on the flow's wires (ECO_SETUP_MARGIN), then routes the touched nets again.

Clock trunks. The profile store's clock gates (twelve in 2.0, thirteen in 2.1) bunch the roots of their branches,
and where two trunk pins stand within a micron the router joined their via stacks on Metal2 or Metal3. In the
partition every trunk cell keeps three sites of room on each side, a buffer beside its driver moves 8 um aside,
and after routing a jog left below Metal4 is blocked on both Metal2 and Metal3 and routed again, or its stack
moves along the run that the router took. The top's clock feeds of the partitions are routed under the trunk rule
as in 1.2's ECO, after detailed routing and again after the routed repairs, and any trunk path left at minimum
width on Metal4 or Metal5 is widened to the rule.

Hold. The partition's routed hold repair keeps 0.08 ns on the flow's wires (1.3 kept 0.04), since a scan input
into the first flop of chain 2, behind a clock gate, kept only 0.010 ns at the sign-off with 0.04.

Spare cells
~~~~~~~~~~~

The flow puts the clusters in after detailed placement, by 1.2's rule: k-medians over the registers, twelve
spares and their ties a cluster, every input tied (flop resets high, all else low), spares, ties and tie nets
held, and the flops held once the tree stands. The rule counts the routed level's logic instances, which the
tree and the repairs after placement add to, so the count at placement is scaled by the growth that the routed
2.0 build showed (1.152 at the partition, 1.129 at the top). The routed count moves by a few hundred instances
from build to build, about one cluster's share, so the grade's floorplan check allows one cluster more or less
than the routed count gives (SPARE_COUNT_TOLERANCE), and it fails a top two clusters short (r20-floorplan-fault).
A cluster centre inside a keep-out, such as the top's strip, moves out across the nearest edge.

Bit 6's sweep at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's registers case sweeps W1C writes of STATUS bit 6 across an erased decision. It spaces the sweep's
periods 527 core cycles apart, one less than 528, which is 48 times the 11 core cycles of two ring cycles at
7.2727 ns and 44 times the 12 of 6.6666 ns, so at both grades each write meets its decision one core cycle later
than the one before. A spacing of 516 (43 times 12) would meet every decision at the same offset at 6.6666 ns
and fail (make r20-sweep-fault), and 517 sweeps (make r20-sweep-check). With 527 the whole sign-off of 2.0 passes
at both levels (signoff-2.0-12). The partition's configuration judges the partition by its six runs, as 1.2's did,
and none of them is the registers run.

Results
~~~~~~~

===============================  ==========================  ==========================  =====================
figure                           idm_channel                 markhor_idm                 run
===============================  ==========================  ==========================  =====================
setup / hold at the sign-off     +0.211 / +0.099 ns          +0.243 / +0.099 ns          signoff-11
path that sets setup             rst_n into the Hadamard     decoded data of u_chan0
                                 stage's capture_use[2]      into u_dec_slice0 across
                                 (recovery)                  the L
period that the slack implies    6.455 ns (154.9 MHz)        6.424 ns (155.7 MHz)        signoff-11
flat timing of the top           (in the top's figure)       setup +0.303 ns, hold       own checks, signoff-11
                                                             +0.085 ns (fast corner)
static IR drop                   0.157% of 2.0%              0.462% of 1.0%              signoff-11
power, workload at typ           21.46 mW                    111.66 mW (1.3 scaled:      signoff-11
                                                             111.19 mW)
spare clusters                   27 (27 by the rule)         31 (31 by the rule)         own checks, signoff-11
verdict                          SIGNOFF PASS, also with     SIGNOFF OPEN (registers     signoff-11,
                                 --release                   run and the checks that     release-2.0-11
                                                             stop on it); FAIL with
                                                             --release on those
===============================  ==========================  ==========================  =====================

A next grade would need the partition's reset and the top's crossing of the L moved first. A register of the
reset inside the partition ahead of its tree gives the tree a cycle of its own; it adds a register, so it must
be described here and keep every cycle count that the bench checks. The decoded outputs of partitions 0 and 1
cross some 3 mm to their slices at the east edge through small repeaters; stronger repeaters on Metal5 or the
slices moved towards the partitions, with the pins kept, would shorten that path. Each port group also loses
what the period loses.

Release 2.1: range-profile ages and the whole trunk rule
--------------------------------------------------------

Release 2.1 is release 2.0 with the range-profile store's ages counted in whole periods at the first bin's
transfer at the top's pins, and with the clock trunks under the whole trunk rule. After a Doppler hold of 16 periods or more, 1.0 to 2.0
store a late profile as the newer period with its number, because they take its age modulo 16 when its first
bin enters the partition's slice. The function is otherwise 2.0's, and so are the clock, the corner, the margins,
the top's outline, ports, pins and pin order and the partition's outline and pins. Both levels are laid out
once more, from 2.1's sources, by the grade's flow (make r21-final).

Change
~~~~~~

The RTL patch of 2.1 changes four units and adds one. The top's range-profile slices (idm_rp_skid, in place of
idm_skid on the four rp channels) take a first bin at the pins only when the partition takes it in the next
cycle, so every first bin is judged two cycles after its transfer there. The partition's slice has a third entry
for a first bin right behind a last one, so a steady source of one bin every two cycles still gives a block
every 2,048 cycles. The profile table keeps the previous profile's number, its age in 16 bits and the count of
held period starts since its first bin, and takes a profile's period from the previous profile's after a hold
across four period starts or after a profile dropped as too old. That guess from four bits is wrong after a
pause of the compressor, for a repeat or a reordered profile, and for a profile from before a core reset, and
release 2.2 replaces it. Synthesis gives the partition 69 registers more than 2.0's and the top 12.

The model judges fates so, and the bench has three more runs, long_hold, late_edge and hold_past_32, which fail
on 1.3's RTL (make stale-runs-on-1.3) and pass on 2.1's. They are in the partition's list of runs, since the top's holds the
twelve that the sign-off allows, and the partition's configuration plants a fault that takes the mend out,
which long_hold catches.

Clock trunks
~~~~~~~~~~~~

The trunk report judges every shape of a trunk: wire and patches on Metal4 and Metal5 at twice the minimum width
(0.40 um), vias below Metal4 only where they stand on the trunk's own pin (with the router's patches on their
landings), and the spacing of every trunk shape on Metal4 and Metal5 to every other net's shape, supply wires,
instance pins, obstructions and ports included, at twice the spacing table's first value (0.42 um). At the end
of the routed repair stage, 2.1's flow (flow/grade_150mhz/trunk_repair.tcl) widens a trunk's landing patch on
Metal4 to the rule, routes a signal net nearer than 0.42 um to a trunk again round a blockage over the trunk
shape, and routes a feed of the partitions that comes near a supply via's landing or jogs below Metal4 at its
driver again round blockages, widening its tapers afterwards as before.

Routed limits
~~~~~~~~~~~~~

The top's routed setup repair sizes cells down where it can, and may leave a pin between the slew limit and
the limit divided by the sign-off's capacitance scale at the slow corner (1.12), where the routed repair's
margin does not look, since it acts only on pins over the limit itself. 2.1's top therefore repairs the limits
again after the setup repair, against 0.9 ns / 1.12 = 0.80 ns on the flow's wires.

Results
~~~~~~~

===============================  ==========================  ==========================  =====================
figure                           idm_channel                 markhor_idm                 run
===============================  ==========================  ==========================  =====================
setup / hold at the sign-off     +0.508 / +0.131 ns          +0.236 / +0.111 ns          signoff-12
path that sets setup             rst_n into the Hadamard     decoded data of u_chan0
                                 stage's phase[2]            into u_dec_slice0 across
                                 (recovery)                  the L
period that the slack implies    6.159 ns (162.4 MHz)        6.430 ns (155.5 MHz)        signoff-12
flat timing of the top           (in the top's figure)       setup +0.285 ns, hold       own checks, signoff-12
                                                             +0.094 ns (fast corner)
clock trunks                     0 failed of 169 nets        0 failed of 155 nets        own checks, signoff-12
static IR drop                   0.083% of 2.0%              0.478% of 1.0%              signoff-12
power, workload at typ           22.23 mW                    115.00 mW                   signoff-12
placed cells                     18,699                      20,995                      signoff-12
spare clusters                   27 (28 by the rule, within  31 (32 by the rule, within  own checks, signoff-12
                                 one)                        one)
verdict                          SIGNOFF PASS, also with     SIGNOFF PASS, also with     signoff-12,
                                 --release                   --release                   release-2.1-12
===============================  ==========================  ==========================  =====================

Release 2.2: range-profile periods
----------------------------------

Release 2.2 is release 2.1 with each profile's period found as the section on the range-profile store gives it.
The compressor contract bounds the age at which a first bin is first raised at the pins (15), the top counts
the strobes while a first bin waits there, and so the channel knows every profile's age exactly up to 15, and
that it is older beyond. Release 2.1 instead guessed a period from the previous profile's, which went wrong
after a pause of the compressor (every later profile dropped until a core reset), for a repeat or a reordered
profile (stored as the period 16 later) and for a profile from before a core reset (stored as a period after
it). The function is otherwise 2.1's, and so are the clock, the corner, the margins, the outlines, ports, pins
and pin order and the trunk rule with its report. Both levels are laid out once more, from 2.2's sources, by the
grade's flow with 2.1's trunk repair (make r22-final).

Change
~~~~~~

The RTL patch of 2.2 changes four units and adds none. Each of the top's range-profile slices (idm_rp_skid)
keeps the current period's number and a count of the strobes while a first bin waits at its pins, up to 16,
from the notch's strobe register (idm_period_ctrl), and passes a first bin older than 15 at its transfer on with
the number cp + 1. The partition's profile table goes back to the age (cp - rp_period) mod 16 of 1.0, with the
previous newer profile's age counted up to 16 in place of 15 and counting the period starts since reset before
the first profile; the held-start count, the 16-bit age and the previous profile's number are gone.

The model judges every profile by the period it comes from, which the case generator knows, and checks the
contract. A profile whose first bin would be raised too late is not sent, in the model's source and the bench's,
and the runs long_hold, late_edge and hold_past_32 keep their holds with such a compressor. The bench has three
more runs, pause_after_hold, repeat_after_hold and reset_after_hold, which fail on 2.1's RTL (make
periods-runs-on-2.1) and pass on 2.2's.


Layout
~~~~~~

The grade's flow needed three additions for 2.2, each switched on for 2.2 alone or acting only where 2.0's and
2.1's layouts already meet the rule, so that those rebuild unchanged. The detailed placement moves a spare
cluster's centre towards a register that k-medians left within 5 um of the reach or beyond it. The routed repair
of a level without the setup repair (the partition) repairs the limits again against 0.9 ns / 1.12, as the
top does after its setup repair. The trunk repair takes a Metal3 jog at a trunk pin out, moves its Via3 onto the
pin's stack with a landing patch of the layer's minimum area, and joins it to the trunk on Metal4 (TRUNK_STACKS);
the released 2.2 layouts have no such jog.

Results
~~~~~~~

===============================  ==========================  ==========================  =====================
figure                           idm_channel                 markhor_idm                 run
===============================  ==========================  ==========================  =====================
setup / hold at the sign-off     +0.231 / +0.068 ns          +0.015 / +0.105 ns          signoff-13
path that sets setup             rst_n into the Hadamard     the core reset's stage
                                 stage's capture_use[1]      into u_dec_slice2 across
                                 (recovery)                  the L (recovery)
period that the slack implies    6.435 ns (155.4 MHz)        6.651 ns (150.3 MHz)        signoff-13
flat timing of the top           (in the top's figure)       setup +0.060 ns, hold       own checks, signoff-13
                                                             +0.080 ns (fast corner)
clock trunks                     0 failed of 124 nets        0 failed of 139 nets        own checks, signoff-13
static IR drop                   0.141% of 2.0%              0.466% of 1.0%              signoff-13
power, workload at typ           21.67 mW                    113.14 mW                   signoff-13
placed cells                     18,827                      21,199                      signoff-13
spare clusters                   27 (28 by the rule, within  32 (32 by the rule)         own checks, signoff-13
                                 one)
verdict                          SIGNOFF PASS, also with     SIGNOFF PASS with           signoff-13,
                                 --release                   --release; FAIL on mutants  release-2.2-13
                                                             alone in signoff-13
===============================  ==========================  ==========================  =====================

Release 2.3: profiles cut by a core reset
-----------------------------------------

Release 2.3 is release 2.2 with the rest of a profile that a core reset cut dropped, as the section on the
range-profile store gives it. Release 2.2 took the first bin at the pins after a core reset for a profile's first
bin. The contract bounds only the raise of a profile's own first bin, so a later bin of a cut profile could be
raised at any time after the release, and the channel took its age modulo 16: a rest raised 16 to 24 periods
after its profile's strobe, and after the reset's release, was stored as a period after the reset. The function
is otherwise 2.2's, and so are the clock, the corner, the margins, the outlines, ports, pins and pin order and
the trunk rule with its report. Both levels are laid out once more, from 2.3's sources, by the grade's flow with
2.2's settings (make r23-final). The partition's RTL is 2.2's, and its layout comes out byte for byte as 2.2's.

Change
~~~~~~

The RTL patch of 2.3 changes three units of the top and adds none. Each range-profile slice (idm_rp_skid) keeps a
flag of a profile in progress at its pins, set by a transferred bin without rp_last and cleared by one with it.
Only both resets together clear the flag: the reset unit gives it keep_reset_n, low while the core reset and a
new reset synchronizer of ring_rst_n on clk (u_ring_core_sync) are both asserted. After a core reset alone the
slice's first-bin state is set again while the flag may still be set, and that pair can only mean a cut
profile. The slice then takes the bins at its pins up to rp_last at full rate and passes none of them to the
partition, and pulses a drop with the first of them and a length error with the last, which the register file
counts in RP_ERRORSN beside the partition's own pulses. The partition has nothing of the channel since the
release while it does so, so the two sources never pulse together.

The model cuts a profile that is in progress at a core reset alone and drops its rest. It refuses a case whose
reset lands within 24 cycles of a first or last bin at the pins, where its estimated flow control could be
wrong, and one whose compressor goes on with a cut profile through both resets. The bench's run cut_by_reset is
the input of the example in the store's section; its CUT event fails the run unless channel 2 was cut after
bin 93 of period 52 and the rest was raised after the strobe of period 68. It fails on 2.2's RTL (make
cut-runs-on-2.2) and passes on 2.3's. The bench allows twelve runs, so the top's configuration runs it in place of
lag_sweep, which the partition's configuration keeps.

Layout
~~~~~~

The top of 2.3 needed one more addition to the grade's flow. After the trunk repair routed a neighbour of
_00371_ again, the router entered clkbuf_0__00371_/A with a Metal2 wire to a Via2 and Via3 stacked at a Metal4
track. The trunk stack step now moves both vias onto the pin's stack, leaves Metal2 and Metal3 patches of
0.72 um by 0.2 um on its landings, removes the router's Metal3 patch at the old place and gives the Metal4 stub
the trunk's rule (TRUNK_STACKS). 2.2's layouts have no such jog and rebuild unchanged.

Results
~~~~~~~

===============================  ==========================  ==========================  =====================
figure                           idm_channel                 markhor_idm                 run
===============================  ==========================  ==========================  =====================
setup / hold at the sign-off     +0.231 / +0.068 ns          +0.291 / +0.102 ns          signoff-14
path that sets setup             rst_n into the Hadamard     u_chan0's decoded data
                                 stage's capture_use[1]      into u_dec_slice0
                                 (recovery)
period that the slack implies    6.435 ns (155.4 MHz)        6.376 ns (156.8 MHz)        signoff-14
flat timing of the top           (in the top's figure)       setup +0.307 ns, hold       own checks, signoff-14
                                                             +0.080 ns (fast corner)
clock trunks                     0 failed of 124 nets        0 failed of 150 nets        own checks, signoff-14
static IR drop                   0.141% of 2.0%              0.467% of 1.0%              signoff-14
power, workload at typ           21.67 mW                    112.77 mW                   signoff-14
placed cells                     18,827                      20,942                      signoff-14
spare clusters                   27 (28 by the rule, within  32 (32 by the rule)         own checks, signoff-14
                                 one)
verdict                          SIGNOFF PASS, whole and     SIGNOFF PASS, whole and     signoff-14,
                                 with --release              with --release              release-2.3-14
===============================  ==========================  ==========================  =====================

At 137.5 MHz
~~~~~~~~~~~~

Release 2.3's layouts serve a chip at 137.5 MHz as they stand. The top keeps 1.3's outline, ports, pins and pin
order and the partition 1.2's outline and pins, so 2.3 takes 1.3's place on the chip. The layouts are judged
against the 137.5 MHz limits with the 137.5 MHz constraints (constraints/idm_channel.func.sdc and
markhor_idm.func.sdc, whose port budgets at the partition and the top's scan ports are (7.2727 - 0.22) / 2 =
3.53 ns), with the bench at 7.2727 ns, 2.3's runs, faults, mutants and coverage, and with every own check of 2.3:
the constraint, clock, electromigration, IR-share and flat-timing checks on the runs at 137.5 MHz, the others on
the layouts as they stand. The hand-off at 137.5 MHz (make handoff) has the same layouts, abstracts, netlists,
timing models and wires as at 150 MHz, with the 137.5 MHz constraints and timing reports.

===============================  ==========================  ==========================  =====================
figure at 137.5 MHz              idm_channel                 markhor_idm                 run
===============================  ==========================  ==========================  =====================
setup / hold at the sign-off     +0.527 / +0.068 ns          +0.897 / +0.102 ns          signoff-15
path that sets setup             rst_n into the Hadamard     u_chan0's decoded data
                                 stage's capture_use[1]      into u_dec_slice0
                                 (recovery, against the
                                 port budget of 3.53 ns)
flat timing of the top           (in the top's figure)       setup +0.767 ns, hold       own checks, signoff-15
                                                             +0.080 ns (fast corner)
static IR drop                   0.129% of 2.0%              0.428% of 1.0%              signoff-15
power, workload at typ           19.86 mW                    103.40 mW                   signoff-15
bench, mutants                   12 runs, 96.7% / 85%        12 runs, 90% / 100%,        signoff-15
                                                             11 of 11 faults
verdict                          SIGNOFF PASS, whole and     SIGNOFF PASS, whole and     signoff-15,
                                 with --release              with --release              release-137-15
===============================  ==========================  ==========================  =====================

The layouts, clock trees and hold margins are those of 150 MHz: clock skew, insertion delay and port skew are
unchanged, and hold is the same to the picosecond. Setup gains the 0.606 ns of the longer period on paths
between registers; on paths from and to the partition's ports it gains 0.296 ns, since their budgets, half the
cycle less the uncertainty, grow by 0.31 ns.

Release 2.4: the SRAM clock tap
-------------------------------

Release 2.4 is release 2.3 with a repeater on the partition's SRAM clock tap. In 2.3's partition the SRAM tap
buffer, which takes the four SRAMs' clock from the root net of the tree at the north-west corner, drove both
SRAM clock buffers in the channels of the SRAM stack over one net. The router took that net down the west edge
and round the east side of the stack, 3.0 mm of trunk wire for one buf_8, and the SRAM clock buffers' inputs
came to 0.58 and 0.54 ns at the slow corner and 0.47 ns at typ, over the 0.45 ns limit of clock paths, in both
modes. The function, RTL, bench, clocks, corner, margins, outlines, ports, pins, pin order and trunk rule are
2.3's. Both levels are laid out once more from 2.3's sources by the grade's flow (make r24-final).

Change
~~~~~~

The routed repair stage runs 2.3's repairs and then measures the clock network on its extracted wires. Each
SRAM tap net with a pin over 0.30 ns at the slow corner gets a buf_8 beside the load nearest the tap's driver,
which takes over all the net's loads: the tap's wire then ends in the channel of the upper SRAM pair, and the
repeater drives both SRAM clock buffers from there. The flow's wires read the sign-off's transition on that net
1.21 times lower (0.48 ns for 0.58 ns), so 0.30 ns leaves a third of the limit. Decap cells within 10 um make
room for the repeater, every other cell keeps its place, and both nets are routed again under the trunk rule
with the routing stage's via stacks at their pins, followed by the routed stage's trunk repairs. The router also
routed five signal nets beside them again; no other net of the partition's DEF changed. A clock pin
over the constraints' own limit on any other net stops the stage. Up to that stage the partition's databases
are 2.3's byte for byte.

============================================  =================  =================
SRAM clock, flow's wires, slow corner         2.3                2.4
============================================  =================  =================
sram_clock_buffer7573/A transition            0.476 ns           0.20 ns
sram_clock_buffer7574/A transition            0.448 ns           0.15 ns
repeater's input transition                                      0.24 ns
arrival at sram_clock_buffer7573/X            0.988 ns           1.084 ns
arrival at sram_clock_buffer7574/X            0.959 ns           1.014 ns
============================================  =================  =================

The SRAMs' clock comes 0.055 to 0.096 ns later at the slow corner, and the read of the lowest SRAM into the
Hadamard stage's capture registers, the partition's worst path between registers, loses 0.053 ns at the
sign-off at 150 MHz (+0.480 ns in 2.3, +0.427 ns in 2.4). The partition's worst setup path is still the
recovery of rst_n (+0.2315 ns at 150 MHz) and its worst hold still the port path of rp_data[3] (+0.068 ns). The
partition's timing models differ from 2.3's only in the sixth decimal of a few load indices, but synthesis
gives the top another netlist from them, and the top is laid out anew.

Clock-path transitions
~~~~~~~~~~~~~~~~~~~~~~

The constraints limit the transition of data pins to 0.9 ns and that of clock paths to 0.45 ns. The sign-off's
electrical check judges the first alone (pending list), and an own check judges both: every pin of each level,
in both modes at the three corners, on the wires and effective constraints of the level's sign-off run (make
clock-slew-check). It fails 2.3's partition on the two SRAM clock buffers' inputs and on nothing else (make
clock-slew-fault: 0.5819 and 0.5422 ns at slow, 0.4702 ns at typ).

Results
~~~~~~~

Both levels were signed off at both clocks on a clean checkout (signoff-16): at 137.5 MHz against the
specification's 137.5 MHz limits with the 137.5 MHz constraints, port budgets of 3.53 ns and the bench at
7.2727 ns, and at 150 MHz against the grade's, with every own check of each clock, the clock-slew check among
them. The same layouts, abstracts, netlists, timing models and wires serve both clocks.

===============================  ==========================  ==========================  =====================
figure                           idm_channel                 markhor_idm                 run
===============================  ==========================  ==========================  =====================
setup / hold at 150 MHz          +0.232 / +0.068 ns          +0.206 / +0.106 ns          signoff-16
setup / hold at 137.5 MHz        +0.528 / +0.068 ns          +0.812 / +0.106 ns          signoff-16
path that sets setup             rst_n into the Hadamard     u_chan0's dec_last into
                                 stage's capture_use[1]      u_dec_slice0
                                 (recovery)
period that the slack implies    6.435 ns (155.4 MHz)        6.460 ns (154.8 MHz)        signoff-16
flat timing of the top           (in the top's figure)       setup +0.239 / +0.773 ns    own checks, signoff-16
                                                             (150 / 137.5 MHz), hold
                                                             +0.075 ns (fast corner)
worst transition, clock paths    0.309 ns of 0.45 ns         0.366 ns of 0.45 ns         own checks, signoff-16
worst transition, data           0.660 ns of 0.9 ns          0.853 ns of 0.9 ns          signoff-16
clock trunks                     0 failed of 125 nets        0 failed of 180 nets        own checks, signoff-16
flop skew, slow / fast           0.241 / 0.176 ns            0.169 / 0.072 ns            own checks, signoff-16
static IR drop, 150 / 137.5 MHz  0.141% / 0.129% of 2.0%     0.468% / 0.429% of 1.0%     signoff-16
power, workload at typ           21.67 / 19.86 mW            113.08 / 103.68 mW          signoff-16
placed cells                     18,828                      20,913                      signoff-16
spare clusters                   27 (28 by the rule, within  32 (32 by the rule)         own checks, signoff-16
                                 one)
verdict                          SIGNOFF PASS at both        SIGNOFF PASS at both        signoff-16,
                                 clocks, and with --release  clocks, and with --release  release-137-16
                                 at 137.5 MHz                at 137.5 MHz
===============================  ==========================  ==========================  =====================

The top was laid out anew, so its figures moved against 2.3's: its clock tree reaches its registers 0.37 ns
earlier at the slow corner (mean 2.310 ns, 2.683 ns in 2.3) and the partitions' clk pins at 0.705 ns (1.046 ns),
its setup at 150 MHz is +0.206 ns (+0.291 ns) on the same kind of path, and the sign-off's RTL check leaves 16
compare points of the squarer to random cycles (15 in 2.3).
