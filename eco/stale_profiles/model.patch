diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -39,6 +39,7 @@
 READY_EVENT = 0x06
 PROFILE_EVENT = 0x07
 IRQ_EVENT = 0x08
+EDGE_EVENT = 0x0D
 END_EVENT = 0x0F
 
 TERMINATOR = 0xFFFFFFFF
@@ -170,6 +171,8 @@
         events.append((r, RELEASE_EVENT, 0, 0, 0, 0))
     for cycle, level in model.irq:
         events.append((cycle, IRQ_EVENT, 0, level, 0, 0))
+    for channel, profile, strobe, window in case.edges:
+        events.append((strobe, EDGE_EVENT, channel, window, profile, 0))
     events.sort(key=lambda e: (e[0], e[1] not in (RESET_EVENT, RELEASE_EVENT)))
     events.append((case.end, END_EVENT, 0, 0, 0, 0))
     return [[cycle, kind << 24 | channel << 16 | argument, a, b] for cycle, kind, channel, argument, a, b in events]
@@ -1088,6 +1091,101 @@
     return b.case
 
 
+# Release 2.1: profile ages after a long hold of dec_ready. Every register keeps its reset value and the samples
+# are zero, so no period is erased. Each channel's compressor sends every period's profile in order from the
+# cycle after chip 511 on, at one bin per cycle while rp_ready lets it. A hold from the strobe of period 6 stops
+# the decoder a few bins before the end of block 0, so the channel takes the bins of period 4 up to those that
+# wait for SRAM 0. Once the hold ends, the profiles behind come far too late until the compressor has caught up.
+HOLD_START = 6
+HOLD_PERIODS = 20
+
+# The hold of long_hold ends this many cycles after a strobe, so that the dropped profiles that follow, 258
+# cycles apart, have their first bins well away from the strobes.
+HOLD_END = 107
+
+
+def age_profiles(b, strobes, counts, pool, paused=None, resume=0):
+    """Every period's profile but the last on every channel, at one bin per cycle from the cycle after chip 511
+    on. The profiles after period paused start no earlier than cycle resume."""
+    for index, count in enumerate(counts[:-1]):
+        stamp = strobes[index] + PERIOD
+        if paused is not None and count > paused:
+            stamp = max(stamp, resume)
+        for channel in range(CHANNELS):
+            b.case.profile(channel, stamp, count, pool[count % len(pool)], rate=1)
+
+
+def drop_reads(b, cycle):
+    for address in RP_ERRORS + (STATUS,):
+        b.read(cycle, address)
+        cycle += 250
+    return cycle
+
+
+def held_case(name, seed, lags, periods, count, end=HOLD_END):
+    b = Builder(name, seed, lags)
+    b.all_ready()
+    counts = list(range(count))
+    strobes = b.periods(FIRST_STROBE, counts, [])
+    age_profiles(b, strobes, counts, b.profile_pool(24))
+    b.ready(0, strobes[HOLD_START], False)
+    b.ready(0, strobes[HOLD_START + periods] + end, True)
+    b.case.end = drop_reads(b, strobes[-1] + PERIOD + DRAIN) + 300
+    return b.case
+
+
+def long_hold(lags):
+    """dec0_ready low for 20 periods. The first bin of period 5 goes in during period 26, so period 5 and the
+    profiles behind it are dropped until the compressor is back within eight periods. Each stored row must hold
+    its own period's data, and RP_ERRORS0 must count every drop."""
+    return held_case("long_hold", 103, lags, HOLD_PERIODS, 53)
+
+
+# A hold of 36 periods takes the late profiles' ages past 32, where the age's upper bits count. It ends 230 cycles
+# after a strobe, which keeps the first bins of the profiles that follow away from the strobes.
+HOLD_PAST_32 = 36
+HOLD_PAST_32_END = 230
+
+
+def hold_past_32(lags):
+    """dec0_ready low for 36 periods, as in long_hold: period 5's first bin goes in at an age of 37, and the
+    profiles behind it are dropped until the compressor is back within eight periods."""
+    return held_case("hold_past_32", 109, lags, HOLD_PAST_32, 90, HOLD_PAST_32_END)
+
+
+# In late_edge the first bin of period 5 must come to the top's pins a few cycles before the strobe of period
+# 21, at an age of 15. The channels end their holds three cycles apart, channel 0 first, so that their first
+# bins meet that strobe at four offsets, and the bench checks that at least one lands inside the window. The
+# release is set from the design's timing: after this hold the first bin is transferred 18 cycles after
+# dec_ready rises, so channels 1 and 2 come 4 and 1 cycles before the strobe and channel 3 two cycles after it.
+EDGE_STROBE = 21
+EDGE_WINDOW = 4
+EDGE_RELEASE = 25
+EDGE_STAGGER = 3
+
+# After the late profile the compressor pauses until this many cycles after the strobe, so that the profiles that
+# follow are judged away from the strobes.
+EDGE_RESUME = 384
+
+
+def late_edge(lags):
+    """Every channel holds dec_ready from period 6, and ends the hold so that its first bin of period 5 is
+    transferred at the strobe of period 21, where that profile is 15 periods old. It and the profiles behind it
+    are dropped until the compressor is back within eight periods, and the rows stored after that must hold their
+    own periods' data."""
+    b = Builder("late_edge", 107, lags)
+    b.all_ready()
+    counts = list(range(38))
+    strobes = b.periods(FIRST_STROBE, counts, [])
+    age_profiles(b, strobes, counts, b.profile_pool(24), 5, strobes[EDGE_STROBE] + EDGE_RESUME)
+    for channel in range(CHANNELS):
+        b.ready(channel, strobes[HOLD_START], False)
+        b.ready(channel, strobes[EDGE_STROBE] - EDGE_RELEASE + EDGE_STAGGER * channel, True)
+        b.case.edges.append((channel, 5, strobes[EDGE_STROBE], EDGE_WINDOW))
+    b.case.end = drop_reads(b, strobes[-1] + PERIOD + DRAIN) + 300
+    return b.case
+
+
 CASES = {
     "workload": workload,
     "lag_sweep": lag_sweep,
@@ -1098,6 +1196,9 @@
     "registers": registers,
     "threshold": threshold,
     "ring_reset": ring_reset,
+    "long_hold": long_hold,
+    "late_edge": late_edge,
+    "hold_past_32": hold_past_32,
 }
 
 
diff -ruN a/model/idm_channel.py b/model/idm_channel.py
--- a/model/idm_channel.py
+++ b/model/idm_channel.py
@@ -6,6 +6,7 @@
 ROWS = 4
 NUMBERS = 16
 MAX_AGE = 8
+AGE_LIMIT = 65535
 
 HADAMARD = ((1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1))
 SCALE = (16384, 21845, 32768, 65536)
@@ -16,6 +17,16 @@
 READ_LATENCY = 4
 OUTPUT_WORDS = 12
 
+# A first bin right behind a last bin goes on only once that one has left the top's register slice.
+FIRST_BIN_GAP = 3
+
+# Cycles either side of a strobe within which the model cannot tell whether the design held its profile input
+HOLD_MARGIN = 96
+
+# Strobes at which the input must have been held since the previous profile's first bin for the next profile to
+# follow it in period order. Ordinary flow control holds the input at a strobe now and then.
+HELD_STARTS = 4
+
 
 def scale(total, absent):
     if absent >= ROWS:
@@ -78,6 +89,28 @@
 
 
 @dataclass
+class Verdict:
+    newer: bool
+    count: int = None
+    age: int = None
+    stored: bool = False
+    too_old: bool = False
+
+    def outcome(self):
+        return (True, self.count, self.stored, self.too_old) if self.newer else (False,)
+
+
+@dataclass
+class Previous:
+    count: int
+    number: int
+    age: int
+    seen: int
+    too_old: bool
+    first: int
+
+
+@dataclass
 class Fate:
     count: int
     number: int
@@ -88,13 +121,21 @@
     transferred: int = None
     queued: bool = False
     throttled: bool = False
+    newer: bool = False
+    too_old: bool = False
+    outcome: tuple = None
+    fewer: tuple = None
+    more: tuple = None
 
 
 class ChannelSim:
     """Cycle-stepped channel with the testbench's profile source and dec_ready in front of it."""
 
+    held_starts = HELD_STARTS
+
     def __init__(self, strobes, resets, bits, profiles, ready_changes, end):
         self.strobes = dict(strobes)
+        self.strobe_cycles = sorted(self.strobes)
         self.resets = resets
         self.bits = bits
         self.queue = deque(sorted(profiles, key=lambda p: p.stamp))
@@ -114,9 +155,11 @@
         self.clear()
 
     def clear(self):
-        self.seen = {}
+        self.history = []
+        self.previous = None
+        self.blocked = []
+        self.blocked_from = None
         self.first_seen = None
-        self.current = None
         self.fate = {}
         self.stored = {}
         self.sram_block = [None] * ROWS
@@ -126,36 +169,120 @@
         self.fifo = deque()
         self.channel_bin = 0
         self.channel_profile = None
-        self.offer_marked = False
+        self.strobe_cycle = None
 
     def in_reset(self, cycle):
         return any(a <= cycle < r + RESET_EXIT for a, r in self.resets)
 
-    # period bookkeeping
-    def age(self, number):
-        return (self.current - number) % NUMBERS
-
-    def mark_missing(self, number):
-        if self.current is None:
-            return
-        for seen_number, count in self.seen.items():
-            if self.age(seen_number) > self.age(number) and count not in self.fate:
-                self.fate[count] = "missing"
+    # profile fates
+    def latest(self, history, number):
+        return next((count for count in reversed(history) if count % NUMBERS == number), None)
+
+    def judge(self, history, number, held):
+        """Fate of a profile whose first bin is transferred after the strobes in history (their counts, since
+        reset). Ages are whole periods without wrapping, and the period is found from the number and the
+        previous profile, as the channel finds it."""
+        if not history:
+            return Verdict(False)
+        seen = min(len(history), AGE_LIMIT)
+        current = history[-1] % NUMBERS
+        previous = self.previous
+        if previous is None:
+            age = (current - number) % NUMBERS
+            newer = age < seen
+        else:
+            previous_age = min(max(previous.age + len(history) - previous.seen, 0), AGE_LIMIT)
+            if previous.too_old or held:
+                age = previous_age - ((number - previous.number - 1) % NUMBERS + 1)
+                newer = age >= 0
+            else:
+                age = (current - number) % NUMBERS
+                newer = age < previous_age
+        if not newer:
+            return Verdict(False, self.latest(history, number))
+
+        # The period is the strobe that many strobes back. Where the sequencer skipped numbers, ages follow the
+        # numbers, and the period is then the latest one with its number. The cases keep late profiles and held
+        # inputs away from skipped numbers, where the strobes and the numbers would give two periods.
+        index = len(history) - 1 - age
+        if 0 <= index and history[index] % NUMBERS == number:
+            count = history[index]
+        elif previous is not None and (previous.too_old or held):
+            raise ValueError(f"period number {number} follows period {previous.count} across skipped numbers")
+        else:
+            count = self.latest(history, number)
+            if count is None or (previous is not None and count <= previous.count):
+                raise ValueError(f"period number {number} is newer by its age but no later period has it")
+        stored = age < seen and age <= MAX_AGE and count not in self.fate
+        return Verdict(True, count, age, stored, age > MAX_AGE)
+
+    def outcome(self, history, number, held):
+        try:
+            return self.judge(history, number, bool(held)).outcome()
+        except ValueError:
+            return ("unknown",)
+
+    def held(self, cycle):
+        """Whether the channel held its profile input at HELD_STARTS strobes or more since the previous profile's
+        first bin: True or False where flow control leaves no doubt, and None where strobes within HOLD_MARGIN of
+        the start or end of a hold, of the previous first bin or of this one decide it."""
+        if self.previous is None:
+            return False
+        start = self.previous.first
+        sure = maybe = 0
+        for strobe in self.strobe_cycles:
+            if strobe <= start - HOLD_MARGIN or strobe >= cycle + HOLD_MARGIN:
+                continue
+            inner = start + HOLD_MARGIN < strobe < cycle - HOLD_MARGIN
+            inside = near = False
+            for first, last in self.blocked:
+                if inner and first <= strobe - HOLD_MARGIN and last >= strobe + HOLD_MARGIN:
+                    inside = True
+                if first <= strobe + HOLD_MARGIN and last >= strobe - HOLD_MARGIN:
+                    near = True
+            sure += inside
+            maybe += near and not inside
+        if sure >= self.held_starts:
+            return True
+        return None if sure + maybe >= self.held_starts else False
 
     def start_profile(self, cycle, number):
-        count = self.seen.get(number)
-        stored = (count is not None and 0 <= self.age(number) <= MAX_AGE and count not in self.fate)
-        age = self.age(number) if count is not None else None
-        self.fates.append(Fate(count, number, stored, cycle, self.source.stamp, age, queued=self.throttled))
-        if stored:
+        # a strobe in the cycle of the first bin counts only for later profiles
+        history = self.history[:-1] if self.strobe_cycle == cycle else self.history
+        held = self.held(cycle)
+        if held is None:
+            verdict = self.judge(history, number, True)
+            if verdict.outcome() != self.judge(history, number, False).outcome():
+                raise ValueError(f"profile of number {number} at {cycle}: a hold ends too near a strobe")
+        else:
+            verdict = self.judge(history, number, held)
+
+        # the same profile with one strobe fewer or one more before its first bin
+        fewer = more = None
+        if history:
+            fewer = self.outcome(history[:-1], number, held)
+        upcoming = [strobe for strobe in self.strobe_cycles if strobe >= cycle]
+        if upcoming:
+            more = self.outcome(history + [self.strobes[upcoming[0]]], number, held)
+
+        count = verdict.count
+        self.fates.append(Fate(count, number, verdict.stored, cycle, self.source.stamp, verdict.age,
+                               queued=self.throttled, newer=verdict.newer, too_old=verdict.too_old,
+                               outcome=verdict.outcome(), fewer=fewer, more=more))
+        if verdict.newer:
+            for older in history[:history.index(count)]:
+                self.fate.setdefault(older, "missing")
+            self.previous = Previous(count, number, verdict.age, len(history), verdict.too_old, cycle)
+            self.blocked = [hold for hold in self.blocked if hold[1] >= cycle - HOLD_MARGIN]
+        if verdict.stored:
             row = count % ROWS
             profile = Stored(count, self.source.data, self.source_bin, self.sram_block[row])
             self.stored[count] = profile
             self.fate[count] = "stored"
             self.sram_block[row] = count // ROWS
             return profile
-        if count is not None and count not in self.fate:
-            self.fate[count] = "missing"
+        if verdict.newer:
+            self.fate.setdefault(count, "missing")
         return "dropped"
 
     # flow control
@@ -253,15 +380,17 @@
 
         number = self.source.count % NUMBERS
         if self.channel_bin == 0 and self.channel_profile is None:
-            if not self.offer_marked:
-                self.mark_missing(number)
-                self.offer_marked = True
             self.channel_profile = self.start_profile(cycle, number)
 
         profile = self.channel_profile
         if profile != "dropped" and not self.can_write(profile, self.channel_bin):
             self.throttled = True
+            if self.blocked_from is None:
+                self.blocked_from = cycle
             return
+        if self.blocked_from is not None:
+            self.blocked.append((self.blocked_from, cycle - 1))
+            self.blocked_from = None
 
         if self.fates and self.fates[-1].transferred is None:
             self.fates[-1].transferred = cycle
@@ -279,9 +408,8 @@
                 profile.end = min(self.channel_bin, BINS - 1)
             self.channel_bin = 0
             self.channel_profile = None
-            self.offer_marked = False
             self.source = None
-            self.source_next = cycle + 1
+            self.source_next = cycle + FIRST_BIN_GAP
         else:
             self.channel_bin += 1
             self.source_bin += 1
@@ -301,9 +429,8 @@
 
             if not resetting and cycle in self.strobes:
                 count = self.strobes[cycle]
-                self.check_reuse(count)
-                self.current = count % NUMBERS
-                self.seen[count % NUMBERS] = count
+                self.history.append(count)
+                self.strobe_cycle = cycle
                 self.fate.pop(count, None)
                 if self.first_seen is None:
                     self.first_seen = count
@@ -316,8 +443,3 @@
                 self.decoder_step(cycle)
             self.source_step(cycle, resetting)
         return self
-
-    def check_reuse(self, count):
-        old = count - NUMBERS
-        if self.decoder_block is not None and old >= self.decoder_block * ROWS and self.fate.get(old) == "stored":
-            raise ValueError(f"period {count} reuses the number of a stored period not yet decoded")
diff -ruN a/model/idm_model.py b/model/idm_model.py
--- a/model/idm_model.py
+++ b/model/idm_model.py
@@ -5,7 +5,7 @@
 
 import numpy as np
 
-from idm_channel import BINS, MAX_AGE, ROWS, ChannelSim, Profile, decode_bin, scale
+from idm_channel import BINS, ROWS, ChannelSim, Profile, decode_bin, scale
 from idm_codes import CHIPS, channel_magnitudes, gold_chips, window_start, windows
 from idm_top import (ADDRESSES, CONFIG_DEFAULTS, CUR_SLOT, ERASE_LATENCY, ERASED_COUNT, FLOOR_MEAN_A,
                      FLOOR_MEAN_B, FORCED_COUNT, HOP_COUNT, ID, IRQ_MASK, LOST_BLOCKS, MASK32, NAMES, NODE_ID,
@@ -211,6 +211,7 @@
     ready: list = field(default_factory=lambda: [[] for _ in range(CHANNELS)])
     irq: list = field(default_factory=list)
     steady: tuple = None
+    edges: list = field(default_factory=list)
     ambiguous_slots: set = field(default_factory=set)
     ring_resolved: bool = False
     nominal: int = None
@@ -512,26 +513,24 @@
     def check_fates(self, sim, strobe_cycles, channel):
         """A profile's fate must not hang on the exact cycle of a strobe. Around a first bin whose timing went
         through flow control the window is wider, because the model only estimates flow control, but it never
-        reaches back before the profile's own event."""
-        numbers = {cycle: count % 16 for cycle, count, _ in self.case.strobes}
+        reaches back before the profile's own event. Each fate is compared with the one that the same profile
+        would meet with one strobe fewer or one more before its first bin."""
         for fate in sim.fates:
             if fate.transferred is None:
                 raise CaseError(f"channel {channel}: profile of period number {fate.number} never taken")
             early = fate.offered - (QUEUED_FATE_MARGIN if fate.queued else FATE_MARGIN)
             early = max(early, fate.stamp - FATE_MARGIN)
             late = fate.transferred + (QUEUED_FATE_MARGIN if fate.throttled else FATE_MARGIN)
-            ages = set() if fate.age is None else {fate.age}
             for cycle in strobe_cycles:
-                if fate.age is None and early < cycle < late and numbers[cycle] == fate.number:
-                    raise CaseError(f"channel {channel}: profile of number {fate.number} at {fate.transferred} "
-                                    f"meets the first strobe of its number at {cycle}")
-                if fate.age is not None and early < cycle <= fate.transferred:
-                    ages.add(fate.age - 1)
-                if fate.age is not None and fate.transferred < cycle < late:
-                    ages.add(fate.age + 1)
-            if len({0 <= age <= MAX_AGE for age in ages}) > 1:
-                raise CaseError(f"channel {channel}: profile of number {fate.number} taken at {fate.transferred} "
-                                f"with age {fate.age} is too near a strobe")
+                if early < cycle < fate.offered:
+                    other = fate.fewer
+                elif fate.offered <= cycle < late:
+                    other = fate.more
+                else:
+                    continue
+                if other != fate.outcome:
+                    raise CaseError(f"channel {channel}: profile of number {fate.number} offered at {fate.offered} "
+                                    f"with age {fate.age} is too near the strobe at {cycle}")
 
     # ring
     def resolve_ring(self):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,7 +9,7 @@
 
 import idm_codes  # noqa: E402
 import idm_top  # noqa: E402
-from idm_channel import BINS, SCALE, ChannelSim, Profile, decode_bin, join_word, scale, split_bin  # noqa: E402
+from idm_channel import BINS, SCALE, ChannelSim, Previous, Profile, decode_bin, join_word, scale, split_bin  # noqa: E402
 from idm_codes import (CHIPS, PERIOD, TapGenerator, gold_chips, sequence_a, sequence_b, window_start,  # noqa: E402
                        windows)
 from idm_model import Case, CaseModel, Timeline, code_chips, constant, lag_sums  # noqa: E402
@@ -698,9 +698,9 @@
 
 class ResetKeepsPeriods(ChannelSim):
     def clear(self):
-        seen, current = getattr(self, "seen", {}), getattr(self, "current", None)
+        history, previous = getattr(self, "history", []), getattr(self, "previous", None)
         super().clear()
-        self.seen, self.current = seen, current
+        self.history, self.previous = history, previous
 
 
 def check_reset_pairing(sim_class):
@@ -719,6 +719,116 @@
     fails(check_reset_pairing, ResetKeepsPeriods)
 
 
+# profile ages without wrapping
+def strobe_at(i):
+    return 1000 + 512 * i
+
+
+def hold_run(sim_class):
+    """dec_ready low from period 6 for 20 periods, with every period's profile sent in order at one bin per
+    cycle from the cycle after chip 511 on."""
+    strobes = [(strobe_at(i), i) for i in range(48)]
+    profiles = [Profile(strobe_at(count + 1), count, PROFILE_DATA[count % 8], 1) for count in range(47)]
+    bits = {count: (cycle + 560, 0) for cycle, count in strobes}
+    ready = [(0, True), (strobe_at(6), False), (strobe_at(26) + 107, True)]
+    return sim_class(strobes, [(0, 40)], bits, profiles, ready, strobe_at(48) + 1500).run()
+
+
+class WrappedAges(ChannelSim):
+    """Ages modulo 16 after a hold, as release 1.3 judged them."""
+
+    def held(self, cycle):
+        return False
+
+
+def check_hold(sim_class):
+    sim = hold_run(sim_class)
+    assert [(f.count, f.newer) for f in sim.fates] == [(count, True) for count in range(47)]
+    assert [f.stored for f in sim.fates] == [f.age <= 8 for f in sim.fates]
+    assert [f.age for f in sim.fates][5:7] == [21, 20]
+    dropped = [f.count for f in sim.fates if not f.stored]
+    assert dropped == list(range(5, dropped[-1] + 1)) and len(dropped) > 16
+    assert [kind for _, kind in sim.errors] == ["drop"] * len(dropped)
+
+
+def test_hold_ages():
+    check_hold(ChannelSim)
+    fails(check_hold, WrappedAges)
+
+
+def gap_run(sim_class):
+    """Profiles of periods 0 to 3, then none until period 29's, 26 periods after period 3's."""
+    strobes = [(strobe_at(i), i) for i in range(33)]
+    counts = (0, 1, 2, 3, 29, 30, 31)
+    profiles = [Profile(strobe_at(count + 1) + 32, count, PROFILE_DATA[count % 8], 1) for count in counts]
+    bits = {count: (cycle + 560, 0) for cycle, count in strobes}
+    return sim_class(strobes, [(0, 40)], bits, profiles, [(0, True)], strobe_at(33) + 1500).run()
+
+
+class AlwaysHeld(ChannelSim):
+    def held(self, cycle):
+        return True
+
+
+def check_gap(sim_class):
+    sim = gap_run(sim_class)
+    assert [(f.count, f.stored, f.age) for f in sim.fates][4:] == [(29, True, 1), (30, True, 1), (31, True, 1)]
+    assert [b.block for b in sim.blocks] == [0, 7]
+
+
+def test_gap_ages():
+    check_gap(ChannelSim)
+    fails(check_gap, AlwaysHeld)
+
+
+class HeldAtOneStart(ChannelSim):
+    """The next profile follows the previous one after a hold at any single strobe."""
+
+    held_starts = 1
+
+
+def check_held_starts(sim_class):
+    """Flow control that holds the input at three strobes leaves the latest period with the number in force; a
+    hold across four makes the next profile follow the previous one."""
+    sim = sim_class([(strobe_at(i), i) for i in range(30)], [(0, 40)], {}, [], [(0, True)], 10)
+    sim.previous = Previous(0, 0, 0, 1, False, strobe_at(0) + 10)
+    sim.blocked = [(strobe_at(2) - 200, strobe_at(4) + 200)]
+    assert sim.held(strobe_at(20)) is False
+    sim.blocked = [(strobe_at(2) - 200, strobe_at(5) + 200)]
+    assert sim.held(strobe_at(20)) is True
+
+
+def test_held_starts():
+    check_held_starts(ChannelSim)
+    fails(check_held_starts, HeldAtOneStart)
+
+
+def edge_run(sim_class, offset):
+    """A profile of period 2 whose first bin comes in the cycle of the strobe of period 11, or a cycle later."""
+    strobes = [(strobe_at(i), i) for i in range(13)]
+    profiles = [Profile(strobe_at(count + 1) + 32, count, PROFILE_DATA[count], 1) for count in (0, 1)]
+    profiles.append(Profile(strobe_at(11) + offset, 2, PROFILE_DATA[2], 1))
+    bits = {count: (cycle + 560, 0) for cycle, count in strobes}
+    return sim_class(strobes, [(0, 40)], bits, profiles, [(0, True)], strobe_at(13)).run()
+
+
+class CountsOwnCycle(ChannelSim):
+    def start_profile(self, cycle, number):
+        self.strobe_cycle = None
+        return super().start_profile(cycle, number)
+
+
+def check_edge(sim_class):
+    same, after = (edge_run(sim_class, offset).fates[-1] for offset in (0, 1))
+    assert (same.count, same.age, same.stored) == (2, 8, True)
+    assert (after.count, after.age, after.stored, after.too_old) == (2, 9, False, True)
+
+
+def test_strobe_in_first_bin_cycle():
+    check_edge(ChannelSim)
+    fails(check_edge, CountsOwnCycle)
+
+
 # register timeline
 def check_timeline(values):
     line = Timeline({})
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -9,7 +9,9 @@
 Release 1.1 adds a lost-block section to three cases (see Cases). Its testbench reads the vectors that the
 patched model writes into the ECO's copy of the tree, build/release-1.1/markhor_idm/src/tests/cases, and not these.
 Release 1.3 adds a section on STATUS bit 6 to the registers case, and its testbench reads the vectors of
-build/release-1.3/markhor_idm/src/tests/cases in the same way.
+build/release-1.3/markhor_idm/src/tests/cases in the same way. Release 2.1 adds the cases long_hold, late_edge
+and hold_past_32, on profile ages after long holds of dec_ready, and its testbench reads the vectors of
+build/release-2.1/src/tests/cases.
 
 The vectors are made for the LAGS of the sizes package (8 at present), which the generator reads from it, so
 they must be regenerated whenever LAGS changes. header.hex gives the LAGS a case was made for, and the
@@ -103,13 +105,16 @@
 0x0B    TEST_MODE        test_mode = argument bit 0 from this cycle
 0x0C    RP_DRAINED       argument cycles after expected block a of the channel has left decN, every queued
                          profile bin of the channel must have been taken (rp_ready), or the run fails
+0x0D    EDGE             a strobe must be at the pins in this cycle, and the first bin of the channel's
+                         profile a (counted from 0 in the order of its PROFILE events) is checked against it
+                         (see Profiles)
 0x0F    END              the end cycle, repeated
 ======  ===============  ===================================================================================
 
-Events 0x09 to 0x0C are used only by the cases that the testbench builds itself (resets_together and burst). A
-stopped clock finishes its high phase and stays low, so the cycle count of the events pauses with it. While both
-clocks are stopped and a reset has fallen, the outputs that it clears must already be low: dec_valid, rp_ready
-and slot_valid for rst_n, ring_out_valid for ring_rst_n.
+Events 0x09 to 0x0C are used only by the cases that the testbench builds itself (resets_together and burst),
+and 0x0D only by late_edge. A stopped clock finishes its high phase and stays low, so the cycle count of the
+events pauses with it. While both clocks are stopped and a reset has fallen, the outputs that it clears must
+already be low: dec_valid, rp_ready and slot_valid for rst_n, ring_out_valid for ring_rst_n.
 
 Samples
 ~~~~~~~
@@ -127,6 +132,11 @@
 bin b - 1. The testbench follows rp_ready and never drops a bin. Across a core reset it keeps its place: a bin
 that was offered and not taken is offered again after the release, and the profile goes on from there.
 
+The testbench notes the cycle in which each first bin is transferred at the pins, counting the first bin after a
+reset or after a bin with rp_last. At the end of a run with EDGE events it prints, for each of them, that cycle
+against the cycle of the strobe. At least one of the first bins named must have been transferred 1 to argument
+cycles before its strobe, or the run fails.
+
 Register ring
 -------------
 
@@ -264,11 +274,15 @@
 -------------------------------
 
 The model gives values and order, not the cycle in which a word, response or command leaves the design. The
-cases are timed so that every checked result is the same for any cycle timing within the specification's
-limits. Register reads are placed where the value they read is stable, and writes are made between the periods
-or sweeps that use them. A profile's first bin is kept at least 24 cycles from any strobe that would change its
-fate, or 96 cycles where flow control delayed it, because the model only estimates flow control. The results
-below depend on timing, and the vectors leave them open:
+cases are timed so that every checked result is the same for any cycle timing within the specification's limits.
+Register reads are placed where the value they read is stable, and writes are made between the periods or sweeps
+that use them. A profile's first bin is kept at least 24 cycles from any strobe that would change its fate, or
+96 cycles where flow control delayed it, because the model only estimates flow control. Where a hold of the
+profile input at a strobe decides how the next profile's period is found, no strobe comes within 96 cycles of
+the start or end of that hold. The EDGE events of late_edge are the exception. Their first bins meet the strobe
+at cycles set from the design's timing, and the four channels end their holds three cycles apart, so that a
+latency a few cycles longer or shorter still meets it. The results below depend on timing, and the vectors leave
+them open:
 
 * the cycle of every decoded word, ring response and rp_ready change;
 * how much of a block in progress leaves before a core reset (CUT entries);
@@ -338,4 +352,18 @@
 ring_reset   73,483   each reset alone and both together, held 200 ns, in each of the first 24 ring cycles
                       of a write and of a read, after an odd or even number of accesses since the last reset,
                       an access in the first ring cycle after every release, and readback of every register
+long_hold    31,286   every register at its reset value, zero samples and strobes every 512 cycles, with
+                      every channel's compressor sending each period's profile in order at one bin per cycle
+                      from the cycle after chip 511. dec0_ready is low for 20 periods from the strobe of
+                      period 6, so the first bin of period 5 comes in period 26. It and the profiles behind
+                      it are dropped until the compressor is back within eight periods, and every row stored
+                      after that holds its own period's data. RP_ERRORSN and STATUS are read at the end
+late_edge    23,606   the same hold on every channel, ended three cycles apart, so that the first bin of
+                      period 5 comes at the pins a few cycles before the strobe of period 21, at an age of
+                      15 (EDGE events). The compressor then pauses until 384 cycles into period 21, and the
+                      drops, the rows stored after it has caught up, RP_ERRORSN and STATUS are checked as in
+                      long_hold
+hold_past_32 50,230   as long_hold with dec0_ready low for 36 periods, ended 230 cycles after a strobe, so that
+                      the first bin of period 5 comes at an age of 37 and the ages of the late profiles pass
+                      32, where the upper bits of the channel's age count
 ===========  =======  ======================================================================================
