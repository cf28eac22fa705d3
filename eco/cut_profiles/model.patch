diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -35,6 +35,7 @@
 PERIOD_EVENT = 0x01
 RESET_EVENT = 0x02
 RELEASE_EVENT = 0x03
+RING_RESET_EVENT = 0x04
 RING_RELEASE_EVENT = 0x05
 READY_EVENT = 0x06
 PROFILE_EVENT = 0x07
@@ -42,11 +43,18 @@
 EDGE_EVENT = 0x0D
 WAIT_EVENT = 0x0E
 END_EVENT = 0x0F
+CUT_EVENT = 0x10
 
 # A profile event carries its deadline in the upper bits of its length word, as cycles after the event plus one,
 # so that the locked cases, whose upper bits are zero, have none.
 DEADLINE_SHIFT = 12
 
+# A profile that the compressor sends in two parts has two events. The first part's argument has OPEN_PROFILE set,
+# so that its final bin carries no rp_last, and the second part gives its first bin's place in the upper half of
+# the block word.
+OPEN_PROFILE = 1 << 12
+FIRST_BIN_SHIFT = 16
+
 TERMINATOR = 0xFFFFFFFF
 IRQ_CHECK = 1 << 31
 
@@ -169,19 +177,30 @@
         for profile in case.profiles[channel]:
             argument = (profile.count % 16) | profile.rate << 8
             after = 0 if profile.deadline is None else profile.deadline - profile.stamp + 1
-            events.append((profile.stamp, PROFILE_EVENT, channel, argument, profile.block,
-                           profile.length | after << DEADLINE_SHIFT))
+            if profile.pause is None:
+                events.append((profile.stamp, PROFILE_EVENT, channel, argument, profile.block,
+                               profile.length | after << DEADLINE_SHIFT))
+                continue
+            events.append((profile.stamp, PROFILE_EVENT, channel, argument | OPEN_PROFILE, profile.block,
+                           profile.pause | after << DEADLINE_SHIFT))
+            events.append((profile.resume, PROFILE_EVENT, channel, argument,
+                           profile.block | profile.pause << FIRST_BIN_SHIFT, profile.length - profile.pause))
     for cycle, count, block in case.strobes:
         events.append((cycle, PERIOD_EVENT, 0, count % 16, TERMINATOR if block is None else block, 0))
     for a, r in case.resets:
         events.append((a, RESET_EVENT, 0, 0, 0, 0))
         events.append((r, RELEASE_EVENT, 0, 0, 0, 0))
+        if (a, r) in case.together:
+            events.append((a, RING_RESET_EVENT, 0, 0, 0, 0))
+            events.append((r, RING_RELEASE_EVENT, 0, 0, 0, 0))
     for cycle, level in model.irq:
         events.append((cycle, IRQ_EVENT, 0, level, 0, 0))
     for channel, profile, strobe, window in case.edges:
         events.append((strobe, EDGE_EVENT, channel, window, profile, 0))
     for channel, profile, strobe, window, raised in case.waits:
         events.append((strobe, WAIT_EVENT, channel, window, profile, raised))
+    for channel, reset, bins, number, strobe in case.cuts:
+        events.append((reset, CUT_EVENT, channel, bins, number, strobe))
     events.sort(key=lambda e: (e[0], e[1] not in (RESET_EVENT, RELEASE_EVENT)))
     events.append((case.end, END_EVENT, 0, 0, 0, 0))
     return [[cycle, kind << 24 | channel << 16 | argument, a, b] for cycle, kind, channel, argument, a, b in events]
@@ -1379,6 +1398,69 @@
     return b.case
 
 
+# cut_by_reset: counted from period 48, every channel sends each period's profile from the cycle after chip 511
+# on, at one bin every two cycles. Channel 2 sends bins 0 to 93 of period 52's profile and then pauses, across a
+# core reset of 200 ns from 200 cycles after the strobe of period 63, until 100 cycles after the strobe of period
+# 69. Its compressor then sends bins 94 to 255 of period 52's profile. It kept only the newest complete profile
+# while it paused, so it sends period 68's next and then every later period's from the cycle after chip 511 of
+# its period, each raised long before its deadline, which keeps the contract. The rest of period 52's profile is
+# dropped and counted, and period 68 keeps its own profile. The other channels' profiles of period 62 are cut
+# by the same reset, and their rests follow at once after the release.
+CUT_FIRST = 48
+CUT_PERIODS = 28
+CUT_CHANNEL = 2
+CUT_COUNT = 52
+CUT_BINS = 94
+CUT_RESET_PERIOD = 63
+CUT_RESET_AT = 200
+CUT_RESET_CYCLES = 30
+CUT_RESUME_PERIOD = 69
+CUT_RESUME_AT = 100
+CUT_KEPT = 68
+
+# RP_ERRORS2 is read while the rest goes in, between its drop and its length error, and all four at the end. The
+# model gives 0x00000001 for the first read, and 0x00000101 on channel 2 and 0x00000102 on the others at the end.
+CUT_READ_AT = 170
+
+
+def cut_by_reset(lags):
+    b = Builder("cut_by_reset", 137, lags)
+    b.all_ready()
+    counts = list(range(CUT_FIRST, CUT_FIRST + CUT_PERIODS))
+    strobes = b.periods(FIRST_STROBE, counts, [])
+    strobe = lambda count: strobes[count - CUT_FIRST]  # noqa: E731
+    pool = b.profile_pool(24)
+
+    resume = strobe(CUT_RESUME_PERIOD) + CUT_RESUME_AT
+    for index, count in enumerate(counts[:-1]):
+        block = pool[count % len(pool)]
+        for channel in range(CHANNELS):
+            if channel != CUT_CHANNEL or count < CUT_COUNT:
+                b.case.profile(channel, strobes[index] + PERIOD, count, block)
+            elif count == CUT_COUNT:
+                b.case.profile(channel, strobes[index] + PERIOD, count, block, pause=CUT_BINS, resume=resume)
+            elif count == CUT_KEPT:
+                b.case.profile(channel, resume + 1, count, block)
+            elif count > CUT_KEPT:
+                b.case.profile(channel, strobes[index] + PERIOD, count, block)
+    reset = strobe(CUT_RESET_PERIOD) + CUT_RESET_AT
+    b.case.resets.append((reset, reset + CUT_RESET_CYCLES))
+    b.read(strobe(CUT_RESUME_PERIOD) + CUT_READ_AT, RP_ERRORS[CUT_CHANNEL])
+    b.case.end = drop_reads(b, strobes[-1] + PERIOD + DRAIN) + 300
+    b.case.cuts.append((CUT_CHANNEL, reset, CUT_BINS, CUT_COUNT % 16, strobe(CUT_KEPT)))
+
+    # The model must show the scenario: channel 2 cut at bin 94 of period 52, the rest raised after the strobe of
+    # period 68, and block 68-71 decoded with period 68's own profile in row 0.
+    sim = run_case(b.case).sims[CUT_CHANNEL]
+    cuts = [(cut.reset, cut.count, cut.bins) for cut in sim.cuts]
+    if cuts != [(reset, CUT_COUNT, CUT_BINS)] or not sim.cuts[0].rest > strobe(CUT_KEPT):
+        raise CaseError(f"cut_by_reset: channel {CUT_CHANNEL} cuts {cuts}, not period {CUT_COUNT} at bin {CUT_BINS}")
+    kept = [fate for fate in sim.fates if fate.count == CUT_KEPT]
+    if len(kept) != 1 or not kept[0].stored or sim.stored[CUT_KEPT].start != 0:
+        raise CaseError(f"cut_by_reset: period {CUT_KEPT} does not keep its own profile on channel {CUT_CHANNEL}")
+    return b.case
+
+
 CASES = {
     "workload": workload,
     "lag_sweep": lag_sweep,
@@ -1395,6 +1477,7 @@
     "pause_after_hold": pause_after_hold,
     "repeat_after_hold": repeat_after_hold,
     "reset_after_hold": reset_after_hold,
+    "cut_by_reset": cut_by_reset,
 }
 
 
diff -ruN a/model/idm_channel.py b/model/idm_channel.py
--- a/model/idm_channel.py
+++ b/model/idm_channel.py
@@ -68,6 +68,8 @@
     length: int = BINS
     block: int = None
     deadline: int = None
+    pause: int = None
+    resume: int = None
 
 
 @dataclass
@@ -140,14 +142,24 @@
     skipped: bool
 
 
+@dataclass
+class Cut:
+    reset: int
+    count: int
+    bins: int
+    rest: int = None
+    last: int = None
+
+
 class ChannelSim:
     """Cycle-stepped channel with the testbench's profile source and dec_ready in front of it."""
 
-    def __init__(self, strobes, resets, bits, profiles, ready_changes, end, counted=()):
+    def __init__(self, strobes, resets, bits, profiles, ready_changes, end, counted=(), together=()):
         self.strobes = dict(strobes)
         self.strobe_cycles = sorted(self.strobes)
         self.resets = resets
         self.counted = set(counted)
+        self.together = set(together)
         self.bits = bits
         self.queue = deque(sorted(profiles, key=lambda p: p.stamp))
         self.ready_changes = dict(ready_changes)
@@ -161,9 +173,12 @@
         self.pins_free = True
         self.dec_ready = False
         self.throttled = False
+        self.cut = None
 
         self.fates = []
         self.raises = []
+        self.cuts = []
+        self.pin_events = []
         self.errors = []
         self.blocks = []
         self.bit_users = {}
@@ -260,6 +275,7 @@
         if source.count in history:
             self.latest = source.count if self.latest is None else max(self.latest, source.count)
         queued = self.raised is None or self.raised[1] or cycle > self.raised[0] + FIRST_BIN_GAP
+        self.pin_events.append((cycle, "first", queued))
         self.fates.append(Fate(source.count, number, stored, cycle, source.stamp, verdict.age,
                                transferred=cycle, queued=queued, newer=verdict.newer, too_old=verdict.too_old,
                                outcome=verdict.outcome(), fewer=fewer, more=more, period=verdict.count))
@@ -396,6 +412,12 @@
             self.pins_free = False
         if cycle < self.source_next or resetting:
             return
+        source = self.source
+        if source.pause is not None and self.source_bin == source.pause and cycle < source.resume:
+            return
+        if self.cut is not None:
+            self.discard_step(cycle)
+            return
 
         number = self.source.count % NUMBERS
         if self.channel_bin == 0 and self.channel_profile is None:
@@ -406,7 +428,9 @@
         profile = self.channel_profile
         if profile != "dropped" and not self.can_write(profile, self.channel_bin):
             self.throttled = True
-            self.pins_free = self.source_bin + PIN_AHEAD >= self.source.length - 1
+            if not self.pins_free and self.source_bin + PIN_AHEAD >= self.source.length - 1:
+                self.pin_events.append((cycle, "last", True))
+                self.pins_free = True
             return
         self.throttled = False
         if profile != "dropped" and self.channel_bin < BINS:
@@ -414,6 +438,8 @@
 
         last = self.source_bin == self.source.length - 1
         if last:
+            if not self.pins_free:
+                self.pin_events.append((cycle, "last", False))
             if self.channel_bin != BINS - 1:
                 self.errors.append((cycle, "length"))
             if profile != "dropped":
@@ -428,18 +454,49 @@
             self.source_bin += 1
             self.source_next = cycle + self.source.rate
 
-    def reset_source(self, cycle):
+    def discard_step(self, cycle):
+        """One bin of the rest of a cut profile, taken at the compressor's own rate and discarded. Its first bin
+        after each release counts a drop, and its last bin a length error."""
+        cut = self.cut
+        if cut.rest is None:
+            cut.rest = cycle
+            self.errors.append((cycle, "drop"))
+        if self.source_bin == self.source.length - 1:
+            cut.last = cycle
+            self.pin_events.append((cycle, "last", False))
+            self.errors.append((cycle, "length"))
+            self.cut = None
+            self.source = None
+            self.source_next = cycle + FIRST_BIN_GAP
+            self.pins_free = True
+        else:
+            self.source_bin += 1
+            self.source_next = cycle + self.source.rate
+
+    def reset_source(self, cycle, together):
         """A core reset loses the bins held between the pins and the SRAM. Where those are the rest of a profile,
-        the profile ends there; otherwise the source offers its bin again after the release and goes on, and the
-        channel takes the rest as a profile of its own."""
+        the profile ends there. Otherwise the profile was in progress at the pins and is cut: the compressor goes
+        on with it after the release, and the channel takes the rest and discards it. The contract's compressor
+        is reset by both resets at once, which the bench's is not, so a profile in progress then is refused."""
         self.clear()
         if self.source is None:
             return
         if self.pins_free:
             self.source = None
             self.source_next = cycle
-        else:
-            self.source_next = cycle
+            return
+        if together:
+            raise ValueError(f"profile of period {self.source.count} is in progress at both resets at {cycle}, "
+                             f"and the compressor goes on with it, which leaves the contract")
+        self.cut = Cut(cycle, self.source.count, self.source_bin)
+        self.cuts.append(self.cut)
+        self.source_next = cycle
+
+    def starting_reset(self, cycle):
+        for a, r in self.resets:
+            if a <= cycle < r + RESET_EXIT:
+                return (a, r)
+        return None
 
     def run(self):
         resetting_before = False
@@ -448,7 +505,7 @@
                 self.dec_ready = self.ready_changes[cycle]
             resetting = self.in_reset(cycle)
             if resetting and not resetting_before:
-                self.reset_source(cycle)
+                self.reset_source(cycle, self.starting_reset(cycle) in self.together)
             resetting_before = resetting
 
             if cycle in self.strobes and self.seen(cycle):
diff -ruN a/model/idm_model.py b/model/idm_model.py
--- a/model/idm_model.py
+++ b/model/idm_model.py
@@ -32,6 +32,11 @@
 FATE_MARGIN = 24
 QUEUED_FATE_MARGIN = 96
 
+# A core reset must keep as far from a first bin's transfer and from a last bin's at the pins, which decide whether
+# it cuts a profile, because the model only estimates those cycles.
+RESET_MARGIN = 24
+QUEUED_RESET_MARGIN = 96
+
 # The compressor must raise a profile's first bin this many cycles before the strobe of the period 16 after its
 # own, so that a bin raised at its deadline is 15 periods old at the pins for any latency of a cycle or two in
 # the source.
@@ -219,13 +224,16 @@
     edges: list = field(default_factory=list)
     waits: list = field(default_factory=list)
     counted: list = field(default_factory=list)
+    together: list = field(default_factory=list)
+    cuts: list = field(default_factory=list)
     undated: set = field(default_factory=set)
     ambiguous_slots: set = field(default_factory=set)
     ring_resolved: bool = False
     nominal: int = None
 
-    def profile(self, channel, stamp, count, block, rate=2, length=BINS):
-        self.profiles[channel].append(Profile(stamp, count, self.profile_data[block], rate, length, block))
+    def profile(self, channel, stamp, count, block, rate=2, length=BINS, pause=None, resume=None):
+        self.profiles[channel].append(Profile(stamp, count, self.profile_data[block], rate, length, block,
+                                              pause=pause, resume=resume))
 
 
 @dataclass
@@ -468,7 +476,7 @@
             for cycle, count, _ in self.case.strobes:
                 bits.setdefault(count, (cycle + erasure_bit_delay(self.lags), 0))
         sim = ChannelSim(strobes, resets, bits, self.case.profiles[channel], changes, self.case.end,
-                         self.case.counted)
+                         self.case.counted, self.case.together)
         try:
             return sim.run()
         except ValueError as error:
@@ -489,6 +497,7 @@
                 blocks = [b for b in sim.blocks if b.first > start]
                 if e < len(epochs):
                     cut_at = epochs[e][0]
+                    self.check_reset(sim, cut_at, channel)
                     for block in blocks:
                         if block.last + CUT_MARGIN < cut_at:
                             expected.append(Expected(BLOCK, self.whole(block, channel)))
@@ -513,6 +522,16 @@
                 self.timeline.add(lo, hi, RP_ERRORS[channel], rp_count(0 if kind == "drop" else 8))
                 self.timeline.add(lo, hi, STATUS, lambda value: value | STATUS_RP_ERROR)
 
+    @staticmethod
+    def check_reset(sim, cut_at, channel):
+        """Whether a core reset cuts a profile must not hang on the exact cycle of a first or a last bin at the
+        pins, which the run without that reset gives."""
+        for cycle, kind, queued in sim.pin_events:
+            margin = QUEUED_RESET_MARGIN if queued else RESET_MARGIN
+            if abs(cycle - cut_at) < margin:
+                raise CaseError(f"channel {channel}: reset at {cut_at} is too near a {kind} bin at the pins in "
+                                f"cycle {cycle}")
+
     def whole(self, block, channel):
         if not block.periods <= set(self.bits_table):
             raise CaseError(f"channel {channel} block {block.block} depends on a period that a reset cuts")
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,5 +1,6 @@
 # Self-tests of the reference model; every check also runs once on a broken copy, where it must fail
 import sys
+from dataclasses import replace
 from pathlib import Path
 
 import numpy as np
@@ -707,7 +708,7 @@
 def check_reset_pairing(sim_class):
     sim = reset_run(sim_class)
     after = [(f.number, f.stored) for f in sim.fates if f.offered > 1000 + 512 * 5 + 240]
-    assert after[:4] == [(4, False), (5, False), (6, True), (7, True)], after
+    assert after[:4] == [(5, False), (6, True), (7, True), (8, True)], after
     assert [kind for cycle, kind in sim.errors] == ["drop", "length", "drop"]
     blocks = [b for b in sim.blocks if b.first > 1000 + 512 * 5 + 240]
     assert blocks[0].block == 1 and len(blocks[0].words) == 1024
@@ -733,7 +734,7 @@
         raise AssertionError(error) from error
 
 
-def period_run(sim_class, periods, profiles, ready, resets=((0, 40),), counted=()):
+def period_run(sim_class, periods, profiles, ready, resets=((0, 40),), counted=(), together=()):
     """One channel with strobes every 512 cycles, erasure bits as the top gives them at eight lags, and every
     deadline at the strobe 16 periods on, less 32."""
     strobes = [(strobe_at(i), i) for i in range(periods)]
@@ -741,7 +742,8 @@
         if profile.count + 16 < periods:
             profile.deadline = strobe_at(profile.count + 16) - 32
     bits = {count: (cycle + 540, 0) for cycle, count in strobes}
-    return finished(sim_class(strobes, list(resets), bits, profiles, ready, strobe_at(periods) + 1500, counted))
+    return finished(sim_class(strobes, list(resets), bits, profiles, ready, strobe_at(periods) + 1500, counted,
+                              together))
 
 
 def sent(count, stamp=None):
@@ -876,6 +878,7 @@
 
 def check_reset_wait(sim_class):
     sim = reset_wait_run(sim_class)
+    assert not sim.cuts
     after = [f for f in sim.fates if f.transferred > strobe_at(21)]
     assert after[0].count == 5 and after[0].transferred < strobe_at(21) + 16, after[0]
     assert not after[0].newer and not after[0].stored
@@ -983,6 +986,96 @@
     fails(check_refused, CountedFate)
 
 
+# profiles cut by a core reset
+CUT_RESET = strobe_at(15) + 200
+CUT_RESUME = strobe_at(21) + 100
+
+
+def cut_run(sim_class, together=False, reset=CUT_RESET):
+    """Profiles at one bin every two cycles. The compressor pauses after bin 93 of period 4 across a core reset
+    from 200 cycles after the strobe of period 15 until 100 cycles after the strobe of period 21. It then sends
+    the rest of period 4, period 20 and the periods after it."""
+    profiles = [Profile(strobe_at(count + 1), count, PROFILE_DATA[count % 8], 2) for count in range(4)]
+    profiles.append(Profile(strobe_at(5), 4, PROFILE_DATA[1], 2, pause=94, resume=CUT_RESUME))
+    profiles.append(Profile(CUT_RESUME + 1, 20, PROFILE_DATA[20 % 8], 2))
+    profiles += [Profile(strobe_at(count + 1), count, PROFILE_DATA[count % 8], 2) for count in range(21, 27)]
+    resets = [(0, 40), (reset, reset + 30)]
+    strobes = [(strobe_at(i), i) for i in range(28)]
+    bits = {count: (cycle + 540, 0) for cycle, count in strobes}
+    return finished(sim_class(strobes, resets, bits, profiles, [(0, True)], strobe_at(28) + 1500,
+                              together=[resets[1]] if together else ()))
+
+
+def check_cut(sim_class):
+    sim = cut_run(sim_class)
+    after = [(f.count, f.period, f.stored) for f in sim.fates if f.transferred > CUT_RESET]
+    assert after == [(count, count, True) for count in range(20, 27)], after
+    assert [(cycle >= CUT_RESUME, kind) for cycle, kind in sim.errors] == [(True, "drop"), (True, "length")]
+    block = next(b for b in sim.blocks if b.block == 5)
+    for b in range(BINS):
+        assert block.words[4 * b:4 * b + 4] == decode_bin([row(count % 8, b) for count in range(20, 24)])
+    assert [(c.reset, c.count, c.bins) for c in sim.cuts] == [(CUT_RESET, 4, 94)], sim.cuts
+    assert sim.cuts[0].rest >= CUT_RESUME and sim.cuts[0].last == sim.cuts[0].rest + 2 * (BINS - 95)
+
+
+class RestAsProfile(ChannelSim):
+    """Release 2.2: the rest of a cut profile goes in at the pins as a profile of its own, raised when the
+    compressor goes on, and taken as the period that its number and the strobes since the release give."""
+
+    def reset_source(self, cycle, together):
+        super().reset_source(cycle, together)
+        self.rest = self.cut is not None
+        self.cut = None
+
+    def source_step(self, cycle, resetting):
+        source = self.source
+        if source is not None and source.pause == self.source_bin and cycle == source.resume:
+            self.waiting_from = len(self.history) - (1 if self.strobe_cycle == cycle else 0)
+        super().source_step(cycle, resetting)
+
+    def start_profile(self, cycle, number):
+        if getattr(self, "rest", False):
+            self.rest = False
+            history = self.history[:-1] if self.strobe_cycle == cycle else self.history
+            verdict = self.judge(history, max(len(history) - self.waiting_from, 0), number)
+            if verdict.newer:
+                self.source = replace(self.source, count=verdict.count)
+        return super().start_profile(cycle, number)
+
+
+def test_cut_by_reset():
+    check_cut(ChannelSim)
+    fails(check_cut, RestAsProfile)
+
+
+class TogetherAsCore(ChannelSim):
+    """Both resets at once taken as a core reset alone."""
+
+    def reset_source(self, cycle, together):
+        super().reset_source(cycle, False)
+
+
+def check_together(sim_class):
+    """Both resets at once with period 4 in progress, which the bench's compressor goes on with, are refused.
+    Between profiles at one bin per cycle they cut nothing, and period 7 is the first stored after them."""
+    try:
+        cut_run(sim_class, together=True)
+        message = None
+    except AssertionError as error:
+        message = str(error)
+    assert message and "both resets" in message, message
+    resets = [(0, 40), (strobe_at(6) + 400, strobe_at(6) + 430)]
+    sim = period_run(sim_class, 12, [sent(count) for count in range(11)], [(0, True)], resets, (), resets[1:])
+    assert not sim.cuts
+    after = [(f.count, f.stored) for f in sim.fates if f.transferred > resets[1][0]]
+    assert after[:2] == [(6, False), (7, True)], after
+
+
+def test_both_resets():
+    check_together(ChannelSim)
+    fails(check_together, TogetherAsCore)
+
+
 class NoContractCheck(ChannelSim):
     def check_raise(self, profile, cycle):
         pass
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -13,7 +13,8 @@
 and hold_past_32, on profile ages after long holds of dec_ready, and its testbench reads the vectors of
 build/release-2.1/src/tests/cases. Release 2.2 gives every profile a deadline, judges it by the period it
 belongs to, and adds the cases pause_after_hold, repeat_after_hold and reset_after_hold. Its testbench reads the
-vectors of build/release-2.2/src/tests/cases.
+vectors of build/release-2.2/src/tests/cases. Release 2.3 discards the rest of a profile that a core reset cut
+and adds the case cut_by_reset, and its testbench reads the vectors of build/release-2.3/src/tests/cases.
 
 The vectors are made for the LAGS of the sizes package (8 at present), which the generator reads from it, so
 they must be regenerated whenever LAGS changes. header.hex gives the LAGS a case was made for, and the
@@ -100,7 +101,9 @@
 0x07    PROFILE          queue a profile on the channel: rp_period = argument bits 3:0, one bin every
                          argument bits 11:8 cycles (1 or 2), profile block a, b bits 11:0 bins long. When b
                          bits 31:12 are not zero, the first bin's deadline is that many cycles after this
-                         one, less one (see Profiles)
+                         one, less one (see Profiles). With argument bit 12 set the profile stops after those b
+                         bins without rp_last, and a second PROFILE event of the channel sends the rest, with the
+                         place of its first bin in a bits 31:16
 0x08    IRQ              ring_irq must equal argument bit 0 in this cycle
 0x09    DEC_HOLD         from this cycle, the transfer of word argument bits 9:0 of expected entry a pulls
                          decN_ready of the channel low until cycle b (see Decoded output)
@@ -116,10 +119,14 @@
                          from 0 among the first bins transferred at the pins) must have been raised before
                          cycle b and be transferred 1 to argument cycles after the strobe (see Profiles)
 0x0F    END              the end cycle, repeated
+0x10    CUT              a core reset falls in this cycle, when the channel (argument bits 17:16) must have taken
+                         argument bits 15:0 bins of a profile with rp_period a bits 3:0 and not its last; the rest
+                         must be raised after the strobe in cycle b (see Profiles)
 ======  ===============  ===================================================================================
 
 Events 0x09 to 0x0C are used only by the cases that the testbench builds itself (resets_together and burst), 0x0D
-only by late_edge, and 0x0E only by stalls, repeat_after_hold and reset_after_hold. A stopped clock finishes its
+only by late_edge, 0x0E only by stalls, repeat_after_hold and reset_after_hold, and 0x10 and bit 12 of PROFILE
+only by cut_by_reset. A stopped clock finishes its
 high phase and stays low, so the cycle count of the events pauses with it. While both clocks are stopped and a
 reset has fallen, the outputs that it clears must already be low: dec_valid, rp_ready and slot_valid for rst_n,
 ring_out_valid for ring_rst_n.
@@ -138,7 +145,10 @@
 is offered then, and after every transfer the next bin is offered the given number of cycles later, so at one
 cycle per bin rp_valid stays high. Bin i carries word 256 a + (i mod 256) of profiles.hex and rp_last is set on
 bin b - 1. The testbench follows rp_ready and never drops a bin. Across a core reset it keeps its place: a bin
-that was offered and not taken is offered again after the release, and the profile goes on from there.
+that was offered and not taken is offered again after the release, and the profile goes on from there. A core
+reset alone that comes after a profile's first bin was taken and before its last cuts the profile, and the
+model expects its rest to be dropped and counted as one profile with a length error. After both resets the
+next bin counts as a first bin.
 
 The generator gives every profile a deadline, the last cycle in which its first bin may be raised. It is 32
 cycles before the strobe of the period 16 after the profile's own, so that a bin raised at its deadline is at
@@ -151,7 +161,10 @@
 pins, counting the first bin after a reset or after a bin with rp_last. At the end of a run with EDGE events it
 prints, for each of them, those cycles against the cycle of the strobe. Every first bin named must have been
 raised no later than its strobe, and at least one of them must have been transferred 1 to argument cycles before
-it, or the run fails. WAIT events are checked in the same way, each on its own.
+it, or the run fails. WAIT events are checked in the same way, each on its own. For a CUT event the testbench
+notes, at the core reset, how many bins of which profile the channel had taken, and the cycle in which the first
+bin after the release was raised. The run fails unless the profile was the one named, cut after the bins named,
+and its rest was raised after the strobe named, with the cut profile's rp_period.
 
 Register ring
 -------------
@@ -407,4 +420,10 @@
                             number is that bin's, and the bin is transferred just after that strobe (WAIT event).
                             Every profile of a period before the reset is dropped and counted in RP_ERRORS0, and
                             those of later periods are stored
+cut_by_reset       18,486   profiles of every period from period 48 at one bin every two cycles on every channel.
+                            Channel 2 sends bins 0 to 93 of period 52 and pauses across a core reset of 200 ns,
+                            200 cycles after the strobe of period 63, until 100 cycles after the strobe of period
+                            69, and then sends bins 94 to 255, period 68's profile and every later one (CUT
+                            event). The rest is dropped and counted with a length error (RP_ERRORS2 is read while
+                            it goes in and at the end), and block 68-71 decodes row 0 from period 68's own profile
 =================  =======  ======================================================================================
