diff -ruN -x __pycache__ -x '*.pyc' a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,10 +15,10 @@
 from idm_model import (CHANNELS, OUTCOME_DONE, OUTCOME_NOT_READY, OUTCOME_NO_RESPONSE, RESET_MARK, Case,  # noqa: E402
                        CaseError, RingOp, code_chips, run_case)
 from idm_top import (ADDRESSES, CONFIG_DEFAULTS, CTRL, CUR_SLOT, ERASE_LATENCY, ERASED_COUNT,  # noqa: E402
-                     FLOOR_CFG, FLOOR_MEAN_A, FLOOR_MEAN_B, FORCED_COUNT, HOP_COUNT, ID, IRQ_MASK, MASK32, NAMES,
-                     PEAK_A, PEAK_B, PERIOD_COUNT, RP_ERRORS, RW_MASKS, SCHED_CFG, SCHED_MARGIN, SEED_A, SEED_B,
-                     SLOT_ADDR, SLOT_DATA, STATUS, STATUS_FORCED, STATUS_RP_ERROR, STATUS_SCHED_READY, THRESHOLD,
-                     Top, seeds)
+                     FLOOR_CFG, FLOOR_MEAN_A, FLOOR_MEAN_B, FORCED_COUNT, HOP_COUNT, ID, IRQ_MASK, LOST_BLOCKS,
+                     MASK32, NAMES, PEAK_A, PEAK_B, PERIOD_COUNT, RP_ERRORS, RW_MASKS, SCHED_CFG, SCHED_MARGIN,
+                     SEED_A, SEED_B, SLOT_ADDR, SLOT_DATA, STATUS, STATUS_BLOCK_LOST, STATUS_FORCED,
+                     STATUS_RP_ERROR, STATUS_SCHED_READY, THRESHOLD, Top, seeds)
 
 ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases"
 PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "idm_pkg.sv"
@@ -42,6 +42,11 @@
 END_EVENT = 0x0F
 
 TERMINATOR = 0xFFFFFFFF
+IRQ_CHECK = 1 << 31
+
+# Start of the sweep's W1C writes, in cycles after the row 3 strobe. A first sweep in steps of six cycles found
+# bit 5 turning from set to clear between 494 and 500, so from here the writes reach the core around the event.
+SWEEP_AT = 498
 
 
 # stimulus
@@ -183,7 +188,7 @@
             op.mask & MASK32,
             alternative & MASK32,
             op.reset_kind << 24 | op.reset_offset << 16 | op.gap,
-            0,
+            0 if op.irq_after is None else IRQ_CHECK | op.irq_after,
         ])
     return records
 
@@ -364,6 +369,7 @@
     b.read(last - 600, PERIOD_COUNT)
     b.read(last - 350, ERASED_COUNT)
     b.case.end = last + 300
+    lost_rule(b, b.case.end, lags)
     return b.case
 
 
@@ -448,6 +454,7 @@
         b.read(cycle, address)
         cycle += 250
     b.case.end = last + 300
+    lost_resets(b, b.case.end)
     return b.case
 
 
@@ -541,10 +548,10 @@
     for address in RW_MASKS:
         b.write(step(), address, MASK32)
         b.read(step(), address)
-    for address in (ID, PERIOD_COUNT, FLOOR_MEAN_A, PEAK_B, STATUS):
+    for address in (ID, PERIOD_COUNT, FLOOR_MEAN_A, PEAK_B, LOST_BLOCKS, STATUS):
         b.write(step(), address, MASK32)
         b.read(step(), address)
-    for address in (0x18, 0x7F):
+    for address in (0x19, 0x7F):
         b.read(step(), address)
     b.write(step(), 0x30, 0x12345678)
     for node in (0x12, 0xCD):
@@ -590,9 +597,224 @@
     for address in (PERIOD_COUNT, ERASED_COUNT, FORCED_COUNT, STATUS, PEAK_A, SLOT_DATA):
         b.read(step(250), address)
     b.case.end = last + 300
+    lost_registers(b, b.case.end, SWEEP_AT)
     return b.case
 
 
+# Release 1.1: lost blocks. Each section follows a case of release 1.0 after a core reset of its own, so the
+# earlier part of the case runs exactly as before. Periods run 760 cycles apart, which leaves four ring slots
+# between one decision and the next (see lost_slot).
+LOST_PERIOD = 760
+LOST_RESET = 900
+LOST_RELEASE = 40
+SLOTS_AFTER_STROBE = (-170, -20, 130, 290)
+CTRL_RUN = 0x00000005
+CTRL_FORCE = 0x00000002
+CTRL_CLEAR = 0x00000008
+
+
+def lost_slot(strobe, slot):
+    """Ring slots of the period with this strobe: 0 and 1 lie after the last period's decision, 2 is the place
+    for a CTRL write that applies to this period, and 3 ends before this period's decision."""
+    return strobe + SLOTS_AFTER_STROBE[slot]
+
+
+def lost_reset(b, after):
+    """A core reset after the case so far, with its release; returns the release cycle."""
+    a = after + LOST_RESET
+    b.case.resets.append((a, a + LOST_RELEASE))
+    return a + LOST_RELEASE
+
+
+def interferer_block(b, sigma, windows_used, amplitude, lags):
+    """One block of samples with a code A interferer in the middle of each window listed."""
+    return b.samples(sigma, [("A", window_start(window, lags) + lags // 2, amplitude) for window in windows_used])
+
+
+def lost_periods(b, first, counts, kinds, blocks, spacing=LOST_PERIOD, control=CTRL_RUN):
+    """Strobes for the plan: d detects, f is erased by force alone, b by both, q is quiet. A CTRL write in
+    slot 2 sets erase_force for the period whenever it changes. Returns the strobes and the CTRL value left."""
+    strobes = []
+    for index, (count, kind) in enumerate(zip(counts, kinds)):
+        strobe = first + spacing * index
+        strobes.append(strobe)
+        b.strobe(strobe, count, blocks["loud" if kind in "db" else "quiet"])
+        wanted = (control & ~CTRL_FORCE) | (CTRL_FORCE if kind in "fb" else 0)
+        if wanted != control:
+            b.write(lost_slot(strobe, 2), CTRL, wanted)
+            control = wanted
+    return strobes, control
+
+
+def lost_profiles(b, strobes, counts, pool, upto):
+    """Profiles of the periods before index upto on every channel, each after the next strobe. The periods
+    must follow each other, so that every block is complete or still open at the end."""
+    for index in range(upto):
+        if counts[index + 1] != counts[index] + 1:
+            raise CaseError(f"profile of period {counts[index]} is not followed by the next number")
+        for channel in range(CHANNELS):
+            b.case.profile(channel, strobes[index + 1] + PROFILE_DELAY, counts[index], b.pick(pool))
+
+
+def check_plan(case, first, erased, name):
+    """The model must decide the section's periods as planned, or the case is not the one described."""
+    periods = [p for p in run_case(case).periods if p.strobe >= first]
+    got = "".join("e" if p.decision.erase else "." for p in periods)
+    if got != erased:
+        raise CaseError(f"{name}: erasures {got}, planned {erased}")
+    return periods
+
+
+def lost_rule(b, after, lags):
+    """Blocks lost by detection, by erase_force and by both, runs of three that are not lost, warm-up, a floor
+    clear inside a lost block, and a skipped period number."""
+    release = lost_reset(b, after)
+    b.write(release + 60, FLOOR_CFG, 0x00FF0404)
+
+    plan = ("dddd" "ffff" "dddd" "dfbd" "dddq" "qddd" "ffff" "qddd" "dddd" "fff" "f" "ffff")
+    erased = ("...." "eeee" "eeee" "eeee" "eee." ".eee" "eeee" ".eee" "eeee" "eee" "e" "eeee")
+    counts = [count + 72 for count in list(range(39)) + [43, 44, 45, 46, 47]]
+    windows_used = [index for index, kind in enumerate(plan) if kind in "db"]
+    blocks = {"quiet": b.samples(40.0), "loud": interferer_block(b, 40.0, windows_used, 24, lags)}
+    first = release + 1200
+    strobes, control = lost_periods(b, first, counts, plan, blocks)
+    lost_profiles(b, strobes, counts, b.profile_pool(5), 37)
+
+    # The floor clear goes with erase_force in period 25 and reloads a warm-up of four periods.
+    b.write(lost_slot(strobes[25], 2), CTRL, control | CTRL_CLEAR)
+
+    # counts after each block, and bit 5 cleared after the first and third lost blocks so that the next sets it
+    for index in list(range(4, 40, 4)) + [40]:
+        b.read(lost_slot(strobes[index], 0), LOST_BLOCKS)
+        b.read(lost_slot(strobes[index], 1), STATUS)
+        if index in (8, 16):
+            b.write(lost_slot(strobes[index], 3), STATUS, STATUS_BLOCK_LOST)
+            b.read(lost_slot(strobes[index + 1], 0), STATUS)
+    end = strobes[-1] + LOST_PERIOD
+    for offset, address in enumerate((LOST_BLOCKS, STATUS, ERASED_COUNT, PERIOD_COUNT)):
+        b.read(end + 150 * offset, address)
+    b.case.end = end + 800
+    check_plan(b.case, first, erased, "lost_rule")
+
+
+def lost_resets(b, after):
+    """The specification's example: erase_force from period 6, lost block 2, a ring reset inside block 2 and
+    after it, and a core reset between the decisions of periods 13 and 14, which leaves block 3 uncounted."""
+    release = lost_reset(b, after)
+    blocks = {"quiet": b.samples(40.0), "loud": None}
+    first = release + 600
+    counts = [count + 64 for count in range(4, 14)]
+    plan = ".." "ffff" "ffff"
+    strobes, _ = lost_periods(b, first, counts, plan.replace(".", "q"), blocks)
+    pool = b.profile_pool(5)
+    lost_profiles(b, strobes, counts, pool, len(counts) - 2)
+
+    # A ring reset 24 ring cycles into a read between the decisions of periods 9 and 10, and another one after
+    # block 2 is lost. The access after each starts in the first ring cycle after the release.
+    for index in (6, 8):
+        b.case.ring.append(RingOp(lost_slot(strobes[index], 0), LOST_BLOCKS, reset_kind=2, reset_offset=24,
+                                  outcomes=OUTCOME_DONE | OUTCOME_NO_RESPONSE))
+        b.read(lost_slot(strobes[index], 1), LOST_BLOCKS)
+        b.read(lost_slot(strobes[index], 3), STATUS)
+
+    # the core reset, and the first accesses after its release
+    a = strobes[-1] + 700
+    r = a + LOST_RELEASE
+    b.case.resets.append((a, r))
+    for offset, address in enumerate((LOST_BLOCKS, ID, CTRL, STATUS)):
+        b.read(r + 150 * offset, address)
+    second = r + 1000
+    counts_after = [count + 64 for count in range(14, 20)]
+    strobes_after, _ = lost_periods(b, second, counts_after, "ffffff", blocks)
+    lost_profiles(b, strobes_after, counts_after, pool, len(counts_after) - 1)
+    end = strobes_after[-1] + LOST_PERIOD
+    for offset, address in enumerate((LOST_BLOCKS, STATUS, ERASED_COUNT)):
+        b.read(end + 150 * offset, address)
+    b.case.end = end + 600
+    check_plan(b.case, first, "..eeeeeeee" + "eeeeee", "lost_resets")
+
+
+SWEEP_BLOCKS = 28
+SWEEP_SPACING = 2056
+SWEEP_OFFSETS = (0, -3)
+
+
+def lost_registers(b, after, sweep_offset):
+    """LOST_BLOCKS and ID after a core reset, ring_irq through IRQ_MASK bit 5, W1C writes of bit 5 away from
+    the event, and a sweep of W1C writes across the cycle of the event."""
+    release = lost_reset(b, after)
+    b.read(release, LOST_BLOCKS)
+    b.read(release + 150, ID)
+
+    # From period 16 every period is erased by force and nothing warms up, so every block is lost. A limit of
+    # three makes row 3 a forced commit too, so STATUS bits 0 and 5 are set by the same decision. Periods 13 to
+    # 15 close the block that the case left open.
+    b.write(release + 300, FLOOR_CFG, 0x00030004)
+    b.write(release + 450, CTRL, CTRL_RUN | CTRL_CLEAR)
+    blocks = {"quiet": None, "loud": None}
+    first = release + 1000
+    counts = list(range(13, 36))
+    strobes, _ = lost_periods(b, first, counts, "qqq" + "f" * 20, blocks)
+    opening = strobes
+    strobes = strobes[3:]
+    forced, lost = STATUS_FORCED, STATUS_BLOCK_LOST
+
+    def move_irq(index, slot, address, data, level):
+        b.write(lost_slot(strobes[index], slot), address, data)
+        b.case.ring[-1].irq_after = level
+
+    # block 1: the mask raises ring_irq, clearing bit 0 leaves it up, clearing bit 5 drops it, and the next lost
+    # block raises it again
+    b.read(lost_slot(strobes[4], 0), STATUS)
+    move_irq(4, 1, IRQ_MASK, lost, 1)
+    b.write(lost_slot(strobes[4], 3), STATUS, forced)
+    b.case.irq.append(lost_slot(strobes[5], 0) - 40)
+    b.read(lost_slot(strobes[5], 0), STATUS)
+    move_irq(5, 1, STATUS, lost, 0)
+    b.read(lost_slot(strobes[5], 3), STATUS)
+    b.case.irq.append(strobes[8])
+
+    # block 2: clearing the mask drops ring_irq with bit 5 still set
+    b.read(lost_slot(strobes[8], 0), LOST_BLOCKS)
+    move_irq(8, 2, IRQ_MASK, 0x00000000, 0)
+    b.read(lost_slot(strobes[8], 3), STATUS)
+
+    # block 3: with bits 0 and 5 both in the mask, each of them holds ring_irq up alone
+    move_irq(12, 1, IRQ_MASK, lost | forced, 1)
+    b.write(lost_slot(strobes[13], 0), STATUS, lost)
+    b.case.irq.append(lost_slot(strobes[13], 1) + 60)
+    move_irq(13, 2, STATUS, forced, 0)
+    b.case.irq.append(strobes[16])
+    move_irq(16, 2, IRQ_MASK, 0x00000000, 0)
+    b.read(lost_slot(strobes[16], 3), LOST_BLOCKS)
+
+    # Sweep: W1C writes of bits 0 and 5 around the decision of each row 3. The blocks are 2,056 cycles apart, one
+    # less than a multiple of the 11 core cycles that two ring cycles take, so the ring edge that carries each
+    # write falls about one core cycle later against its row 3 than the one before, and the writes meet the
+    # event at every offset within a ring cycle of it. The read after each write must find both bits set (the
+    # write came first, or in the same cycle, where the event wins) or both clear (the write came after).
+    last = strobes[-1]
+    start = last + LOST_PERIOD + 1536
+    row3 = []
+    sweep_strobes = []
+    for block in range(SWEEP_BLOCKS):
+        row3.append(start + SWEEP_SPACING * block)
+        for row in range(4):
+            sweep_strobes.append(row3[-1] - 1536 + 512 * row)
+            b.strobe(sweep_strobes[-1], 36 + 4 * block + row, None)
+    pool = b.profile_pool(3)
+    lost_profiles(b, opening + sweep_strobes, counts + list(range(36, 36 + 4 * SWEEP_BLOCKS)), pool,
+                  len(counts) + 4 * SWEEP_BLOCKS - 1)
+    for block, strobe in enumerate(row3):
+        offset = sweep_offset + SWEEP_OFFSETS[block * len(SWEEP_OFFSETS) // SWEEP_BLOCKS]
+        b.write(strobe + offset, STATUS, lost | forced)
+        b.read(strobe + offset + 250, STATUS, either=True, tag=3)
+    end = row3[-1] + 1200
+    for offset, address in enumerate((LOST_BLOCKS, FORCED_COUNT, ID)):
+        b.read(end + 150 * offset, address)
+    b.case.end = end + 600
+
+
 def boundary_threshold(d, var):
     """The largest K at which 16 d^2 > K var still holds."""
     return -(-16 * d * d // var) - 1
diff -ruN -x __pycache__ -x '*.pyc' a/model/idm_model.py b/model/idm_model.py
--- a/model/idm_model.py
+++ b/model/idm_model.py
@@ -8,10 +8,10 @@
 from idm_channel import BINS, MAX_AGE, ROWS, ChannelSim, Profile, decode_bin, scale
 from idm_codes import CHIPS, channel_magnitudes, gold_chips, window_start, windows
 from idm_top import (ADDRESSES, CONFIG_DEFAULTS, CUR_SLOT, ERASE_LATENCY, ERASED_COUNT, FLOOR_MEAN_A,
-                     FLOOR_MEAN_B, FORCED_COUNT, HOP_COUNT, ID, IRQ_MASK, MASK32, NAMES, NODE_ID, PEAK_A, PEAK_B,
-                     PERIOD_COUNT, RP_ERRORS, RW_MASKS, SEED_A, SEED_B, SLOT_ADDR, SLOT_DATA, SLOTS, STATUS,
-                     STATUS_ERASED, STATUS_FORCED, STATUS_HOP, STATUS_RP_ERROR, STATUS_SCHED_READY, STATUS_W1C,
-                     Top, id_value, saturate)
+                     FLOOR_MEAN_B, FORCED_COUNT, HOP_COUNT, ID, IRQ_MASK, LOST_BLOCKS, MASK32, NAMES, NODE_ID,
+                     NUMBERS, PEAK_A, PEAK_B, PERIOD_COUNT, RP_ERRORS, RW_MASKS, SEED_A, SEED_B, SLOT_ADDR,
+                     SLOT_DATA, SLOTS, STATUS, STATUS_BLOCK_LOST, STATUS_ERASED, STATUS_FORCED, STATUS_HOP,
+                     STATUS_RP_ERROR, STATUS_SCHED_READY, STATUS_W1C, Top, id_value, saturate)
 
 __all__ = ["Case", "CaseError", "CaseModel", "ChannelSim", "Profile", "RingOp", "Timeline", "Top", "code_chips",
            "decode_bin", "gold_chips", "lag_sums", "run_case", "scale"]
@@ -193,6 +193,7 @@
     index: int = 0
     expected: int = 0
     alternative: int = None
+    irq_after: int = None
 
 
 @dataclass
@@ -236,10 +237,10 @@
     words: list
 
 
-def status_after_decision(erase, forced):
+def status_after_decision(erase, forced, lost=False):
     def apply(value):
         value = (value & ~STATUS_ERASED) | (STATUS_ERASED if erase else 0)
-        return value | (STATUS_FORCED if forced else 0)
+        return value | (STATUS_FORCED if forced else 0) | (STATUS_BLOCK_LOST if lost else 0)
     return apply
 
 
@@ -360,16 +361,17 @@
     def decide(self, top, period, scan_busy, slots):
         samples = self.sample_block(period.block)
         sums_a, sums_b = lag_sums(samples, *period.seeds, period.window, self.lags)
-        decision = top.decide(period.window, sums_a, sums_b)
+        decision = top.decide(period.window, sums_a, sums_b, period.count % NUMBERS)
         period.decision = decision
         period.sums = (sums_a, sums_b)
 
         lo = period.strobe + DECISION[0]
         hi = period.strobe + DECISION[1]
         line = self.timeline
-        for address in (PERIOD_COUNT, ERASED_COUNT, FORCED_COUNT, PEAK_A, PEAK_B, FLOOR_MEAN_A, FLOOR_MEAN_B):
+        for address in (PERIOD_COUNT, ERASED_COUNT, FORCED_COUNT, PEAK_A, PEAK_B, FLOOR_MEAN_A, FLOOR_MEAN_B,
+                        LOST_BLOCKS):
             line.add(lo, hi, address, constant(top.read(address)))
-        line.add(lo, hi, STATUS, status_after_decision(decision.erase, decision.forced))
+        line.add(lo, hi, STATUS, status_after_decision(decision.erase, decision.forced, decision.lost))
 
         increment_hi = period.strobe + INCREMENT[1]
         if scan_busy >= period.strobe + INCREMENT[0]:
@@ -425,7 +427,7 @@
     def check_write(self, op, periods):
         lo, hi = op.cycle, op.cycle + RING_WINDOW
         address = op.address
-        if address in (STATUS, IRQ_MASK, SLOT_ADDR, SLOT_DATA, ID) or address in RP_ERRORS:
+        if address in (STATUS, IRQ_MASK, SLOT_ADDR, SLOT_DATA, ID, LOST_BLOCKS) or address in RP_ERRORS:
             return
         for period in periods:
             if period.cut:
@@ -564,18 +566,30 @@
             op.expected = ordered[0]
             op.alternative = ordered[-1]
 
+    def irq_levels(self, lo, hi):
+        status = self.timeline.values(STATUS, lo, hi)
+        masks = self.timeline.values(IRQ_MASK, lo, hi)
+        return {int(bool(s & m & STATUS_W1C)) for s in status for m in masks}
+
     def resolve_irq(self):
         resolved = []
         for cycle in self.case.irq:
-            lo, hi = cycle - IRQ_DELAY[1], cycle - IRQ_DELAY[0]
-            status = self.timeline.values(STATUS, lo, hi)
-            masks = self.timeline.values(IRQ_MASK, lo, hi)
-            levels = {int(bool(s & m & STATUS_W1C)) for s in status for m in masks}
+            levels = self.irq_levels(cycle - IRQ_DELAY[1], cycle - IRQ_DELAY[0])
             if len(levels) != 1:
                 raise CaseError(f"ring_irq at {cycle} is not settled")
             resolved.append((cycle, levels.pop()))
         self.irq = resolved
 
+        # a write whose own effect moves ring_irq, with nothing else near it
+        for op in self.case.ring:
+            if op.irq_after is None:
+                continue
+            before = self.irq_levels(op.cycle - 1, op.cycle - 1)
+            after = self.irq_levels(op.cycle + RING_WINDOW + 1, op.cycle + RING_WINDOW + 1)
+            if before != {1 - op.irq_after} or after != {op.irq_after}:
+                raise CaseError(f"write of {NAMES[op.address]} at {op.cycle} does not move ring_irq to "
+                                f"{op.irq_after} alone (before {sorted(before)}, after {sorted(after)})")
+
     def run(self):
         self.run_top()
         self.run_channels()
diff -ruN -x __pycache__ -x '*.pyc' a/model/idm_top.py b/model/idm_top.py
--- a/model/idm_top.py
+++ b/model/idm_top.py
@@ -28,6 +28,7 @@
 FLOOR_MEAN_B = 0x15
 PEAK_A = 0x16
 PEAK_B = 0x17
+LOST_BLOCKS = 0x18
 SLOT_ADDR = 0x20
 SLOT_DATA = 0x21
 
@@ -38,7 +39,8 @@
     ERASED_COUNT: "ERASED_COUNT", PERIOD_COUNT: "PERIOD_COUNT", ERASE_LATENCY: "ERASE_LATENCY",
     RP_ERRORS[0]: "RP_ERRORS0", RP_ERRORS[1]: "RP_ERRORS1", RP_ERRORS[2]: "RP_ERRORS2",
     RP_ERRORS[3]: "RP_ERRORS3", FLOOR_MEAN_A: "FLOOR_MEAN_A", FLOOR_MEAN_B: "FLOOR_MEAN_B",
-    PEAK_A: "PEAK_A", PEAK_B: "PEAK_B", SLOT_ADDR: "SLOT_ADDR", SLOT_DATA: "SLOT_DATA",
+    PEAK_A: "PEAK_A", PEAK_B: "PEAK_B", LOST_BLOCKS: "LOST_BLOCKS", SLOT_ADDR: "SLOT_ADDR",
+    SLOT_DATA: "SLOT_DATA",
 }
 ADDRESSES = sorted(NAMES)
 
@@ -51,7 +53,7 @@
     THRESHOLD: 0x0000FFFF,
     SCHED_CFG: 0x000FFFFF,
     SCHED_MARGIN: MASK32,
-    IRQ_MASK: 0x00000007,
+    IRQ_MASK: 0x00000027,
     SLOT_ADDR: 0x000000FF,
 }
 
@@ -72,11 +74,16 @@
 STATUS_RP_ERROR = 1 << 2
 STATUS_SCHED_READY = 1 << 3
 STATUS_ERASED = 1 << 4
-STATUS_W1C = STATUS_FORCED | STATUS_HOP | STATUS_RP_ERROR
+STATUS_BLOCK_LOST = 1 << 5
+STATUS_W1C = STATUS_FORCED | STATUS_HOP | STATUS_RP_ERROR | STATUS_BLOCK_LOST
+
+VERSION = 2
+ROWS = 4
+NUMBERS = 16
 
 
 def id_value(lags):
-    return 0x4D490100 | lags
+    return 0x4D490000 | VERSION << 8 | lags
 
 
 def saturate(value, bits):
@@ -108,6 +115,8 @@
     forced: bool
     committed: bool
     codes: tuple
+    number: int = 0
+    lost: bool = False
     increments: list = field(default_factory=list)
 
 
@@ -150,6 +159,9 @@
         self.cur_slot = 0
         self.peaks = [0, 0]
         self.slots = [0] * SLOTS
+        self.lost_run = 0
+        self.last_number = None
+        self.lost_blocks = 0
 
     # fields
     def shift(self):
@@ -209,6 +221,8 @@
             return self.peaks[0]
         if address == PEAK_B:
             return self.peaks[1]
+        if address == LOST_BLOCKS:
+            return self.lost_blocks
         if address == SLOT_DATA:
             return self.slots[self.config[SLOT_ADDR]]
         # ERASE_LATENCY depends on design timing, and RP_ERRORSN on the channels: the case timeline keeps both
@@ -218,7 +232,11 @@
         self.status |= STATUS_SCHED_READY
 
     # one period
-    def decide(self, window, sums_a, sums_b):
+    def decide(self, window, sums_a, sums_b, number=None):
+        """Decide one period. Without a number the period follows the last one decided, as a sequencer that
+        never skips a number would send it."""
+        if number is None:
+            number = 0 if self.last_number is None else (self.last_number + 1) % NUMBERS
         w = window_start(window, self.lags)
 
         if self.floor_clear:
@@ -267,8 +285,9 @@
         else:
             self.status &= ~STATUS_ERASED
         self.peaks = [c.peak | c.k << 24 for c in codes]
+        lost = self.follow_run(number, erase)
 
-        result = Decision(window, erase, warm, forced, committed, tuple(codes))
+        result = Decision(window, erase, warm, forced, committed, tuple(codes), number, lost)
         if not warm:
             for code in codes:
                 if code.detects:
@@ -277,6 +296,26 @@
                     result.increments.append(slot)
         return result
 
+    def follow_run(self, number, erase):
+        """The run of erased decisions within a block. Row 0 opens it, and each later row extends it only when
+        the decision just before was the row above in the same block and the run had reached that row."""
+        row = number % ROWS
+        previous = self.last_number
+        self.last_number = number
+        if not erase:
+            self.lost_run = 0
+        elif row == 0:
+            self.lost_run = 1
+        elif previous == (number - 1) % NUMBERS and self.lost_run == row:
+            self.lost_run = row + 1
+        else:
+            self.lost_run = 0
+        if self.lost_run < ROWS:
+            return False
+        self.lost_blocks = saturate(self.lost_blocks + 1, 16)
+        self.status |= STATUS_BLOCK_LOST
+        return True
+
     def increment(self, slot):
         self.slots[slot] = saturate(self.slots[slot] + self.weight(), 32)
 
diff -ruN -x __pycache__ -x '*.pyc' a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -13,7 +13,8 @@
 from idm_codes import (CHIPS, PERIOD, TapGenerator, gold_chips, sequence_a, sequence_b, window_start,  # noqa: E402
                        windows)
 from idm_model import Timeline, code_chips, lag_sums  # noqa: E402
-from idm_top import FLOOR_CFG, CTRL, Top, code_decision, ema  # noqa: E402
+from idm_top import (CTRL, FLOOR_CFG, ID, IRQ_MASK, LOST_BLOCKS, MASK32, NUMBERS, STATUS,  # noqa: E402
+                     STATUS_BLOCK_LOST, STATUS_FORCED, Top, code_decision, ema)
 
 
 def fails(check, *args):
@@ -190,6 +191,171 @@
     fails(check_forced, LateForce)
 
 
+# lost blocks
+QUIET = [100] * 16
+LOUD = [100] * 15 + [5000]
+
+
+def lost_run(top, plan, first=0):
+    """Decide one period per letter: q quiet, d detected, f erased by force, b both. R is a core reset, C a
+    floor clear written before the next period, and a digit skips that many period numbers. Returns the
+    numbers of the periods that completed a lost block."""
+    lost = []
+    number = first
+    for step in plan:
+        if step == "R":
+            top.reset()
+            continue
+        if step == "C":
+            top.write(CTRL, top.read(CTRL) | 0x8)
+            continue
+        if step.isdigit():
+            number += int(step)
+            continue
+        force = 0x2 if step in "fb" else 0
+        top.write(CTRL, (top.read(CTRL) & ~0x2) | force)
+        sums = LOUD if step in "db" else QUIET
+        decision = top.decide(0, sums, sums, number % NUMBERS)
+        assert decision.erase == (step != "q" and (step != "d" or not decision.warmup)), (step, number)
+        if decision.lost:
+            lost.append(number % NUMBERS)
+        number += 1
+    return lost
+
+
+def settled_top(top_class):
+    """A top past its warm-up, with a floor of quiet periods and no forced commits."""
+    top = top_class(16)
+    top.write(FLOOR_CFG, 0x00FF0404)
+    lost_run(top, "Cqqqqqq")
+    return top
+
+
+def check_lost_rule(top_class):
+    top = settled_top(top_class)
+    assert lost_run(top, "dddd" "ffff" "dfbd", 4) == [7, 11, 15]
+    assert top.read(LOST_BLOCKS) == 3 and top.read(STATUS) & STATUS_BLOCK_LOST
+
+    # three of four are not enough, whichever three, and a skipped number ends the run
+    assert lost_run(top, "dddq" "qddd" "ddqd" "ddd" "4" "d" "dddd", 0) == [7]
+    assert top.read(LOST_BLOCKS) == 4
+
+    # the run needs the four rows in order, one decision each
+    assert lost_run(top, "dd" "1" "d", 0) == []
+    assert lost_run(top, "dddd", 4) == [7]
+
+
+class RowsOnly(Top):
+    def follow_run(self, number, erase):
+        self.last_number = None if self.last_number is None else (number - 1) % NUMBERS
+        return super().follow_run(number, erase)
+
+
+class LiteralExtend(Top):
+    def follow_run(self, number, erase):
+        if erase and number % 4 and self.last_number == (number - 1) % NUMBERS and self.lost_run == 0:
+            self.lost_run = number % 4 if self.last_erased else 0
+        self.last_erased = erase
+        return super().follow_run(number, erase)
+
+    def reset(self):
+        super().reset()
+        self.last_erased = False
+
+
+def test_lost_block_rule():
+    check_lost_rule(Top)
+    fails(check_lost_rule, RowsOnly)
+    fails(check_lost_rule, LiteralExtend)
+
+
+def check_lost_example(top_class):
+    """The specification's example, erase_force from period 6 on."""
+    top = settled_top(top_class)
+    assert lost_run(top, "qq" "ff" "ffff" "ff", 4) == [11]
+    top.reset()
+    assert top.read(CTRL) & 0x2 == 0 and top.read(LOST_BLOCKS) == 0
+    assert lost_run(top, "ff" "ffff", 14) == [3] and top.read(LOST_BLOCKS) == 1
+
+    # with period 10 clean, block 2 is not counted
+    top = settled_top(top_class)
+    assert lost_run(top, "qq" "ff" "ffqf", 4) == []
+
+
+class ResetKeepsRun(Top):
+    def reset(self):
+        run, number = getattr(self, "lost_run", 0), getattr(self, "last_number", None)
+        super().reset()
+        self.lost_run, self.last_number = run, number
+
+
+def test_lost_block_example():
+    check_lost_example(Top)
+    fails(check_lost_example, ResetKeepsRun)
+
+
+def check_lost_warmup(top_class):
+    top = top_class(16)
+    assert top.warmup_left == 8
+
+    # warm-up decides but does not erase by detection, and erase_force still counts
+    assert lost_run(top, "dddd" "ffff") == [7]
+
+    # a floor clear in mid-block reloads the warm-up and leaves the run alone
+    top.write(FLOOR_CFG, 0x00FF0404)
+    assert lost_run(top, "ff" "C" "ff" "qqdd" "dddd", 8) == [11, 3]
+    assert top.read(LOST_BLOCKS) == 3
+
+
+class ClearEndsRun(Top):
+    def decide(self, window, sums_a, sums_b, number=None):
+        if self.floor_clear:
+            self.lost_run = 0
+        return super().decide(window, sums_a, sums_b, number)
+
+
+def test_lost_block_warmup_and_floor_clear():
+    check_lost_warmup(Top)
+    fails(check_lost_warmup, ClearEndsRun)
+
+
+def check_lost_registers(top_class):
+    top = settled_top(top_class)
+    assert top.read(ID) == 0x4D490200 | 16
+    top.write(IRQ_MASK, MASK32)
+    assert top.read(IRQ_MASK) == 0x27
+
+    # a W1C write clears bit 5 alone, and LOST_BLOCKS ignores writes
+    top.write(FLOOR_CFG, 0x00030004)
+    lost_run(top, "C" "ffff", 0)
+    assert top.read(STATUS) & (STATUS_BLOCK_LOST | STATUS_FORCED) == STATUS_BLOCK_LOST | STATUS_FORCED
+    top.write(STATUS, STATUS_BLOCK_LOST)
+    assert top.read(STATUS) & (STATUS_BLOCK_LOST | STATUS_FORCED) == STATUS_FORCED
+    top.write(LOST_BLOCKS, 0x1234)
+    assert top.read(LOST_BLOCKS) == 1
+
+    # the count saturates at 65,535
+    top.lost_blocks = 0xFFFE
+    lost_run(top, "ffff" "ffff", 4)
+    assert top.read(LOST_BLOCKS) == 0xFFFF
+    top.reset()
+    assert top.read(LOST_BLOCKS) == 0 and top.read(STATUS) & STATUS_BLOCK_LOST == 0
+
+
+class LostWraps(Top):
+    def follow_run(self, number, erase):
+        before = self.lost_blocks
+        lost = super().follow_run(number, erase)
+        if lost:
+            self.lost_blocks = (before + 1) & 0xFFFF
+        return lost
+
+
+def test_lost_block_registers():
+    check_lost_registers(Top)
+    fails(check_lost_registers, LostWraps)
+
+
 def noise_step_rates(top_class, seeds=range(8)):
     """Erasure rate from 64 to 192 periods after a +6 dB step, and whether a strong interferer is erased."""
     rates = []
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -6,6 +6,9 @@
 them, and run the model's own tests with ``make model-test``. Every file is read with ``$readmemh`` and begins
 with a ``//`` comment line.
 
+Release 1.1 adds a lost-block section to three cases (see Cases). Its testbench reads the vectors that the
+patched model writes into the ECO's copy of the tree, build/release-1.1/markhor_idm/src/tests/cases, and not these.
+
 The vectors are made for the LAGS of the sizes package (8 at present), which the generator reads from it, so
 they must be regenerated whenever LAGS changes. header.hex gives the LAGS a case was made for, and the
 testbench must stop with an error when it differs from the package constant.
@@ -139,7 +142,7 @@
 5      alternative expected read data
 6      bits 31:24 reset kind (0 none, 1 rst_n, 2 ring_rst_n, 3 both), 23:16 reset offset j in ring cycles,
        7:0 idle ring cycles between request bytes
-7      0
+7      bit 31 set: the access must move ring_irq to bit 0 (see below); otherwise 0
 =====  ====================================================================================================
 
 The testbench makes the accesses in file order, one at a time. An access starts at the first rising edge of
@@ -177,6 +180,15 @@
 finished when both its response (or time-out) and the release are behind it. The node leaves a ring reset two
 ring_clk edges after ring_rst_n rises, so the next access starts in the first ring cycle after that.
 
+When word 7 asks for it, ring_irq must keep its old level up to the fourth ring edge after request byte 5 was
+sent, must have the new level by the response's status byte, and must not change back within the access. Byte
+6 of a request is ignored, so the access can start once byte 5 is in, and the core's masked status then needs
+the third or fourth ring edge to reach the pin.
+
+Tag 3 marks the STATUS read after each W1C write of the same-cycle sweep in the registers case. Its expected
+and alternative data are bits 0 and 5 both set or both clear. At the end of the run bit 5 must have read set
+after some of these writes and clear after others, or the sweep missed the event.
+
 Tag 1 marks the read of ERASE_LATENCY in the workload case. The testbench prints ``FIGURE
 erasure_latency_cycles`` with bits 15:8 of its data and fails when that is above 48.
 
@@ -279,21 +291,35 @@
                       and after a gap two periods of a second sweep whose seeds differ from the first in
                       every bit; PEAK_A, PEAK_B, FLOOR_MEAN_A and FLOOR_MEAN_B read after every period, two
                       detections in slot 8 in one period, and the slot counts read at the end
-noise_step   39,764   a +6 dB noise step after ten periods, nine erased periods and a forced commit, and a
-                      strong interferer still erased a sweep later
+noise_step   76,144   a +6 dB noise step after ten periods, nine erased periods and a forced commit, and a
+                      strong interferer still erased a sweep later. Then, after a core reset, the rule for
+                      lost blocks: blocks lost by detection, by erase_force and by both, detections in
+                      warm-up that erase nothing, blocks with three erased periods (rows 0 to 2, rows 1 to
+                      3, all but row 2), a floor clear inside a lost block, and a skipped period number
+                      before a row 3, with LOST_BLOCKS and STATUS read after every block and bit 5 cleared
+                      twice
 scheduler    37,990   both codes in slot 21 in one period, a SLOT_DATA read and write while an increment of
                       the same slot is in flight, an increment after the sweep-end scan on a slot it decays, a
                       preloaded current slot and the hop that follows, and STATUS.hop cleared
-core_reset   15,700   rst_n alone in the middle of a profile twice, with the first strobe after the release at
-                      row 2 and then at row 1, and profiles that end at bin 100
+core_reset   30,980   rst_n alone in the middle of a profile twice, with the first strobe after the release at
+                      row 2 and then at row 1, and profiles that end at bin 100. Then the specification's
+                      example of lost blocks after a further core reset: erase_force from period 6, block 2
+                      lost, a ring reset inside block 2 and one after it, each followed by an access in the
+                      first ring cycle after the release, and a core reset between the decisions of periods
+                      13 and 14, after which LOST_BLOCKS, ID, CTRL and STATUS read their reset values and
+                      block 3 is not counted
 stalls       28,500   dec_ready low for eleven periods on channel 1, bursts at one bin per cycle on channels
                       1 and 2, and an over-long, a repeated and two swapped profiles on channel 3. Channel 0
                       leaves out a block and a row, then ends a row 0 at bin 100 and follows full blocks
                       with blocks that begin at row 1 or hold row 3 alone. Channel 2 later queues three
                       blocks behind a dec_ready stall, the last of which must wait for the middle one.
-registers    19,456   reset values, writable bits, read-only registers, unmapped addresses, frames for other
+registers    98,174   reset values, writable bits, read-only registers, unmapped addresses, frames for other
                       nodes, gaps between request bytes, forced erasure with forced commits, W1C bits,
-                      RP_ERRORSN, a floor clear and ring_irq
+                      RP_ERRORSN, a floor clear and ring_irq. Then, after a core reset, LOST_BLOCKS and ID
+                      in the first accesses, blocks all lost by erase_force with a forced commit at every
+                      row 3, ring_irq through IRQ_MASK bit 5 and bit 0 with the timing of each write that
+                      moves it, and a sweep of 28 W1C writes of bits 0 and 5 across the cycle of the
+                      event (tag 3)
 threshold    24,188   THRESHOLD at the boundary of code A and code B in turn, at the largest K with
                       16 d^2 > K var or one above it, with erasure off so that every period commits and K
                       moves no floor, a slot count preloaded near the top that its increment saturates, the
