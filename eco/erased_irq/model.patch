diff -ruN -x __pycache__ -x '*.pyc' a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -18,7 +18,7 @@
                      FLOOR_CFG, FLOOR_MEAN_A, FLOOR_MEAN_B, FORCED_COUNT, HOP_COUNT, ID, IRQ_MASK, LOST_BLOCKS,
                      MASK32, NAMES, PEAK_A, PEAK_B, PERIOD_COUNT, RP_ERRORS, RW_MASKS, SCHED_CFG, SCHED_MARGIN,
                      SEED_A, SEED_B, SLOT_ADDR, SLOT_DATA, STATUS, STATUS_BLOCK_LOST, STATUS_FORCED,
-                     STATUS_RP_ERROR, STATUS_SCHED_READY, THRESHOLD, Top, seeds)
+                     STATUS_PERIOD_ERASED, STATUS_RP_ERROR, STATUS_SCHED_READY, THRESHOLD, Top, seeds)
 
 ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases"
 PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "idm_pkg.sv"
@@ -598,6 +598,7 @@
         b.read(step(250), address)
     b.case.end = last + 300
     lost_registers(b, b.case.end, SWEEP_AT)
+    erased_registers(b, b.case.end, SWEEP_AT)
     return b.case
 
 
@@ -815,6 +816,99 @@
     b.case.end = end + 600
 
 
+# Release 1.3: STATUS and IRQ_MASK bit 6, period_erased. The section follows release 1.1's part of the registers
+# case after a core reset of its own, and its sweep takes the timing of release 1.1's.
+ERASED_SWEEP = 22
+ERASED_SPACING = 527
+
+
+def erased_registers(b, after, sweep_offset):
+    """ID and STATUS in the first accesses, bit 6 set by erased decisions and kept by clean ones, ring_irq through
+    IRQ_MASK bit 6, a ring reset that leaves the bit, a sweep of W1C writes across the event, and a core reset
+    that clears it."""
+    release = lost_reset(b, after)
+    b.read(release, STATUS)
+    b.read(release + 150, ID)
+
+    # A limit of 255 keeps the erased periods of the first part from forcing a commit, and no four erased
+    # periods make a block, so that bit 6 is the only W1C bit set there.
+    b.write(release + 300, FLOOR_CFG, 0x00FF0004)
+    b.write(release + 450, CTRL, CTRL_RUN | CTRL_CLEAR)
+    blocks = {"quiet": None, "loud": None}
+    first = release + 1000
+    start = max(count for _, count, _ in b.case.strobes) + 1
+    counts = list(range(start, start + 9))
+    strobes, control = lost_periods(b, first, counts, "qfqqqfqqq", blocks)
+    erased = STATUS_PERIOD_ERASED
+
+    def move_irq(index, slot, address, data, level):
+        b.write(lost_slot(strobes[index], slot), address, data)
+        b.case.ring[-1].irq_after = level
+
+    # set by the erased period 1 and kept by period 2, with ring_irq low while the mask leaves bit 6 out
+    b.read(lost_slot(strobes[1], 0), STATUS)
+    b.read(lost_slot(strobes[2], 0), STATUS)
+    b.case.irq.append(lost_slot(strobes[2], 1))
+    b.read(lost_slot(strobes[3], 0), STATUS)
+    b.write(lost_slot(strobes[3], 1), IRQ_MASK, 0x00000027)
+    b.case.irq.append(lost_slot(strobes[4], 0) - 40)
+
+    # the mask bit raises ring_irq, and the W1C write drops it
+    move_irq(4, 1, IRQ_MASK, erased, 1)
+    b.read(lost_slot(strobes[4], 3), IRQ_MASK)
+    move_irq(5, 0, STATUS, erased, 0)
+    b.read(lost_slot(strobes[5], 1), STATUS)
+
+    # the erased period 5 raises it again, and clearing the mask drops it with bit 6 still set
+    b.case.irq.append(strobes[6] - 40)
+    b.read(lost_slot(strobes[6], 0), STATUS)
+    move_irq(6, 1, IRQ_MASK, 0x00000000, 0)
+    b.read(lost_slot(strobes[6], 3), STATUS)
+
+    # A ring reset 24 ring cycles into a read leaves bit 6 and its mask bit, and ring_irq comes back after the
+    # release.
+    move_irq(7, 0, IRQ_MASK, erased, 1)
+    b.case.ring.append(RingOp(lost_slot(strobes[7], 1), STATUS, reset_kind=2, reset_offset=24,
+                              outcomes=OUTCOME_DONE | OUTCOME_NO_RESPONSE))
+    b.read(lost_slot(strobes[7], 3), STATUS)
+    b.case.irq.append(strobes[7] + 450)
+    b.read(lost_slot(strobes[8], 0), IRQ_MASK)
+
+    # Sweep: W1C writes of bits 0 and 6 around the decision of each period. With a limit of 0 every erased
+    # period is a forced commit, so one decision sets both bits. The periods are 527 cycles apart, one less than
+    # a multiple of two ring cycles at both grades (11 and 12 core cycles), so the ring edge of each write falls about
+    # one core cycle later against its decision than the one before, and within a few periods the writes meet
+    # the event at every offset of a ring cycle. The read after each write must find both bits set or both clear.
+    gap = strobes[-1] + LOST_PERIOD
+    b.write(gap, FLOOR_CFG, 0x00000004)
+    b.write(gap + 150, CTRL, control | CTRL_FORCE)
+    sweep = [gap + 500 + ERASED_SPACING * index for index in range(ERASED_SWEEP + 1)]
+    sweep_counts = list(range(counts[-1] + 1, counts[-1] + 2 + ERASED_SWEEP))
+    for strobe, count in zip(sweep, sweep_counts):
+        b.strobe(strobe, count, None)
+
+    # The profiles also let the channels give up row 3 of the block that release 1.1's sweep left open. Without
+    # them its stored rows would wait for that row, and period numbers of this section would meet them again.
+    lost_profiles(b, strobes + sweep, counts + sweep_counts, b.profile_pool(3), len(counts + sweep_counts) - 1)
+
+    # each write of the sweep and its read
+    for index, strobe in enumerate(sweep[:-1]):
+        offset = sweep_offset + SWEEP_OFFSETS[index * len(SWEEP_OFFSETS) // ERASED_SWEEP]
+        b.write(strobe + offset, STATUS, erased | STATUS_FORCED)
+        b.read(strobe + offset + 250, STATUS, either=True, tag=4)
+
+    # the last period sets bit 6 under its mask, and a core reset clears both
+    b.case.irq.append(sweep[-1] + 720)
+    a = sweep[-1] + 760
+    r = a + LOST_RELEASE
+    b.case.resets.append((a, r))
+    b.case.irq.append(r + 200)
+    for offset, address in enumerate((STATUS, IRQ_MASK, ERASED_COUNT)):
+        b.read(r + 150 * offset, address)
+    b.case.end = r + 800
+    check_plan(b.case, first, ".e...e..." + "e" * (ERASED_SWEEP + 1), "erased_registers")
+
+
 def boundary_threshold(d, var):
     """The largest K at which 16 d^2 > K var still holds."""
     return -(-16 * d * d // var) - 1
diff -ruN -x __pycache__ -x '*.pyc' a/model/idm_model.py b/model/idm_model.py
--- a/model/idm_model.py
+++ b/model/idm_model.py
@@ -11,7 +11,7 @@
                      FLOOR_MEAN_B, FORCED_COUNT, HOP_COUNT, ID, IRQ_MASK, LOST_BLOCKS, MASK32, NAMES, NODE_ID,
                      NUMBERS, PEAK_A, PEAK_B, PERIOD_COUNT, RP_ERRORS, RW_MASKS, SEED_A, SEED_B, SLOT_ADDR,
                      SLOT_DATA, SLOTS, STATUS, STATUS_BLOCK_LOST, STATUS_ERASED, STATUS_FORCED, STATUS_HOP,
-                     STATUS_RP_ERROR, STATUS_SCHED_READY, STATUS_W1C, Top, id_value, saturate)
+                     STATUS_PERIOD_ERASED, STATUS_RP_ERROR, STATUS_SCHED_READY, STATUS_W1C, Top, id_value, saturate)
 
 __all__ = ["Case", "CaseError", "CaseModel", "ChannelSim", "Profile", "RingOp", "Timeline", "Top", "code_chips",
            "decode_bin", "gold_chips", "lag_sums", "run_case", "scale"]
@@ -239,7 +239,7 @@
 
 def status_after_decision(erase, forced, lost=False):
     def apply(value):
-        value = (value & ~STATUS_ERASED) | (STATUS_ERASED if erase else 0)
+        value = (value & ~STATUS_ERASED) | (STATUS_ERASED | STATUS_PERIOD_ERASED if erase else 0)
         return value | (STATUS_FORCED if forced else 0) | (STATUS_BLOCK_LOST if lost else 0)
     return apply
 
diff -ruN -x __pycache__ -x '*.pyc' a/model/idm_top.py b/model/idm_top.py
--- a/model/idm_top.py
+++ b/model/idm_top.py
@@ -53,7 +53,7 @@
     THRESHOLD: 0x0000FFFF,
     SCHED_CFG: 0x000FFFFF,
     SCHED_MARGIN: MASK32,
-    IRQ_MASK: 0x00000027,
+    IRQ_MASK: 0x00000067,
     SLOT_ADDR: 0x000000FF,
 }
 
@@ -75,9 +75,10 @@
 STATUS_SCHED_READY = 1 << 3
 STATUS_ERASED = 1 << 4
 STATUS_BLOCK_LOST = 1 << 5
-STATUS_W1C = STATUS_FORCED | STATUS_HOP | STATUS_RP_ERROR | STATUS_BLOCK_LOST
+STATUS_PERIOD_ERASED = 1 << 6
+STATUS_W1C = STATUS_FORCED | STATUS_HOP | STATUS_RP_ERROR | STATUS_BLOCK_LOST | STATUS_PERIOD_ERASED
 
-VERSION = 2
+VERSION = 3
 ROWS = 4
 NUMBERS = 16
 
@@ -281,7 +282,7 @@
         self.period_count = saturate(self.period_count + 1, 32)
         if erase:
             self.erased_count = saturate(self.erased_count + 1, 32)
-            self.status |= STATUS_ERASED
+            self.status |= STATUS_ERASED | STATUS_PERIOD_ERASED
         else:
             self.status &= ~STATUS_ERASED
         self.peaks = [c.peak | c.k << 24 for c in codes]
diff -ruN -x __pycache__ -x '*.pyc' a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,9 +12,10 @@
 from idm_channel import BINS, SCALE, ChannelSim, Profile, decode_bin, join_word, scale, split_bin  # noqa: E402
 from idm_codes import (CHIPS, PERIOD, TapGenerator, gold_chips, sequence_a, sequence_b, window_start,  # noqa: E402
                        windows)
-from idm_model import Timeline, code_chips, lag_sums  # noqa: E402
-from idm_top import (CTRL, FLOOR_CFG, ID, IRQ_MASK, LOST_BLOCKS, MASK32, NUMBERS, STATUS,  # noqa: E402
-                     STATUS_BLOCK_LOST, STATUS_FORCED, Top, code_decision, ema)
+from idm_model import Case, CaseModel, Timeline, code_chips, constant, lag_sums  # noqa: E402
+from idm_top import (CTRL, ERASED_COUNT, FLOOR_CFG, ID, IRQ_MASK, LOST_BLOCKS, MASK32, NUMBERS,  # noqa: E402
+                     STATUS, STATUS_BLOCK_LOST, STATUS_ERASED, STATUS_FORCED, STATUS_PERIOD_ERASED, Top,
+                     code_decision, ema)
 
 
 def fails(check, *args):
@@ -321,9 +322,9 @@
 
 def check_lost_registers(top_class):
     top = settled_top(top_class)
-    assert top.read(ID) == 0x4D490200 | 16
+    assert top.read(ID) == 0x4D490300 | 16
     top.write(IRQ_MASK, MASK32)
-    assert top.read(IRQ_MASK) == 0x27
+    assert top.read(IRQ_MASK) == 0x67
 
     # a W1C write clears bit 5 alone, and LOST_BLOCKS ignores writes
     top.write(FLOOR_CFG, 0x00030004)
@@ -356,6 +357,86 @@
     fails(check_lost_registers, LostWraps)
 
 
+# erased periods
+def check_period_erased(top_class):
+    top = settled_top(top_class)
+    assert top.read(ID) == 0x4D490300 | 16
+    top.write(IRQ_MASK, 0x40)
+    assert top.read(IRQ_MASK) == 0x40
+
+    # set by an erased decision, and kept by the clean ones after it
+    lost_run(top, "qq", 0)
+    assert top.read(STATUS) & STATUS_PERIOD_ERASED == 0
+    lost_run(top, "dqq", 2)
+    assert top.read(STATUS) & (STATUS_PERIOD_ERASED | STATUS_ERASED) == STATUS_PERIOD_ERASED
+    assert top.read(ERASED_COUNT) == 1
+
+    # a W1C write clears bit 6 alone; a limit of 0 makes every erased period a forced commit
+    top.write(FLOOR_CFG, 0x00000404)
+    lost_run(top, "f", 5)
+    assert top.read(STATUS) & (STATUS_PERIOD_ERASED | STATUS_FORCED) == STATUS_PERIOD_ERASED | STATUS_FORCED
+    top.write(STATUS, STATUS_PERIOD_ERASED)
+    assert top.read(STATUS) & (STATUS_PERIOD_ERASED | STATUS_FORCED) == STATUS_FORCED
+    lost_run(top, "q", 6)
+    assert top.read(STATUS) & STATUS_PERIOD_ERASED == 0
+
+    # still set once ERASED_COUNT has saturated
+    top.erased_count = MASK32
+    top.write(STATUS, STATUS_FORCED)
+    lost_run(top, "f", 7)
+    assert top.read(ERASED_COUNT) == MASK32 and top.read(STATUS) & STATUS_PERIOD_ERASED
+    top.reset()
+    assert top.read(STATUS) & STATUS_PERIOD_ERASED == 0 and top.read(IRQ_MASK) == 0
+
+
+class CountedOnly(Top):
+    def decide(self, window, sums_a, sums_b, number=None):
+        held = self.status & STATUS_PERIOD_ERASED
+        before = self.erased_count
+        result = super().decide(window, sums_a, sums_b, number)
+        if self.erased_count == before:
+            self.status = self.status & ~STATUS_PERIOD_ERASED | held
+        return result
+
+
+class FollowsLast(Top):
+    def decide(self, window, sums_a, sums_b, number=None):
+        result = super().decide(window, sums_a, sums_b, number)
+        if not result.erase:
+            self.status &= ~STATUS_PERIOD_ERASED
+        return result
+
+
+def test_period_erased():
+    check_period_erased(Top)
+    fails(check_period_erased, CountedOnly)
+    fails(check_period_erased, FollowsLast)
+
+
+def check_erased_irq(levels):
+    model = CaseModel(Case(name="irq", end=0))
+    line = model.timeline
+    line.add(100, 100, STATUS, lambda value: value | STATUS_PERIOD_ERASED)
+    assert levels(model, 200) == {0}
+    line.add(300, 300, IRQ_MASK, constant(0x27))
+    assert levels(model, 400) == {0}
+    line.add(500, 500, IRQ_MASK, constant(0x40))
+    assert levels(model, 600) == {1}
+    line.add(700, 700, STATUS, lambda value: value & ~STATUS_PERIOD_ERASED)
+    assert levels(model, 800) == {0}
+
+
+def levels_without_bit_6(model, cycle):
+    status = model.timeline.values(STATUS, cycle, cycle)
+    masks = model.timeline.values(IRQ_MASK, cycle, cycle)
+    return {int(bool(s & m & 0x27)) for s in status for m in masks}
+
+
+def test_erased_irq():
+    check_erased_irq(lambda model, cycle: model.irq_levels(cycle, cycle))
+    fails(check_erased_irq, levels_without_bit_6)
+
+
 def noise_step_rates(top_class, seeds=range(8)):
     """Erasure rate from 64 to 192 periods after a +6 dB step, and whether a strong interferer is erased."""
     rates = []
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -8,6 +8,8 @@
 
 Release 1.1 adds a lost-block section to three cases (see Cases). Its testbench reads the vectors that the
 patched model writes into the ECO's copy of the tree, build/release-1.1/markhor_idm/src/tests/cases, and not these.
+Release 1.3 adds a section on STATUS bit 6 to the registers case, and its testbench reads the vectors of
+build/release-1.3/markhor_idm/src/tests/cases in the same way.
 
 The vectors are made for the LAGS of the sizes package (8 at present), which the generator reads from it, so
 they must be regenerated whenever LAGS changes. header.hex gives the LAGS a case was made for, and the
@@ -189,6 +191,10 @@
 and alternative data are bits 0 and 5 both set or both clear. At the end of the run bit 5 must have read set
 after some of these writes and clear after others, or the sweep missed the event.
 
+Tag 4 does the same for the sweep of release 1.3, whose writes clear bits 0 and 6 around forced commits. Its
+reads must find bits 0 and 6 both set or both clear, and bit 6 must have read set after some writes and clear
+after others.
+
 Tag 1 marks the read of ERASE_LATENCY in the workload case. The testbench prints ``FIGURE
 erasure_latency_cycles`` with bits 15:8 of its data and fails when that is above 48.
 
@@ -313,13 +319,17 @@
                       leaves out a block and a row, then ends a row 0 at bin 100 and follows full blocks
                       with blocks that begin at row 1 or hold row 3 alone. Channel 2 later queues three
                       blocks behind a dec_ready stall, the last of which must wait for the middle one.
-registers    98,174   reset values, writable bits, read-only registers, unmapped addresses, frames for other
+registers    120,406  reset values, writable bits, read-only registers, unmapped addresses, frames for other
                       nodes, gaps between request bytes, forced erasure with forced commits, W1C bits,
                       RP_ERRORSN, a floor clear and ring_irq. Then, after a core reset, LOST_BLOCKS and ID
                       in the first accesses, blocks all lost by erase_force with a forced commit at every
                       row 3, ring_irq through IRQ_MASK bit 5 and bit 0 with the timing of each write that
                       moves it, and a sweep of 28 W1C writes of bits 0 and 5 across the cycle of the
-                      event (tag 3)
+                      event (tag 3). Then, after a further core reset, STATUS and ID in the first accesses,
+                      bit 6 set by erased periods and kept by clean ones, ring_irq through IRQ_MASK bit 6
+                      alone, the W1C write and the mask write that drop it, a ring reset that leaves bit 6
+                      and its mask, a sweep of 22 W1C writes of bits 0 and 6 across forced commits (tag 4),
+                      and a core reset that clears bit 6 and its mask with ring_irq high
 threshold    24,188   THRESHOLD at the boundary of code A and code B in turn, at the largest K with
                       16 d^2 > K var or one above it, with erasure off so that every period commits and K
                       moves no floor, a slot count preloaded near the top that its increment saturates, the
