# Reference model of markhor-idm, and the run of one test case through it
from dataclasses import dataclass, field
from functools import lru_cache
from itertools import permutations

import numpy as np

from idm_channel import BINS, MAX_AGE, ROWS, ChannelSim, Profile, decode_bin, scale
from idm_codes import CHIPS, channel_magnitudes, gold_chips, window_start, windows
from idm_top import (ADDRESSES, CONFIG_DEFAULTS, CUR_SLOT, ERASE_LATENCY, ERASED_COUNT, FLOOR_MEAN_A,
                     FLOOR_MEAN_B, FORCED_COUNT, HOP_COUNT, ID, IRQ_MASK, MASK32, NAMES, NODE_ID, PEAK_A, PEAK_B,
                     PERIOD_COUNT, RP_ERRORS, RW_MASKS, SEED_A, SEED_B, SLOT_ADDR, SLOT_DATA, SLOTS, STATUS,
                     STATUS_ERASED, STATUS_FORCED, STATUS_HOP, STATUS_RP_ERROR, STATUS_SCHED_READY, STATUS_W1C,
                     Top, id_value, saturate)

__all__ = ["Case", "CaseError", "CaseModel", "ChannelSim", "Profile", "RingOp", "Timeline", "Top", "code_chips",
           "decode_bin", "gold_chips", "lag_sums", "run_case", "scale"]

CHANNELS = 4

# Windows, in clk cycles from the event named, in which the model lets the design act. The cases keep every
# checked read clear of them, so the checks hold for any design timing inside the specification's budgets.
RING_WINDOW = 200
RING_SPACING = 150
WRITE_EFFECT = 100
DECISION = (505, 580)
INCREMENT = (505, 720)
SCAN = (505, 1800)
SCHED_CLEAR = (256, 360)
ERROR_WINDOW = (-32, 64)
STROBE_GUARD = 32
FATE_MARGIN = 24
QUEUED_FATE_MARGIN = 96
CUT_MARGIN = 64
IRQ_DELAY = (20, 120)

# entries of an expected decoded stream
BLOCK = 0
CUT = 1
RESET_MARK = 2

OUTCOME_DONE = 1
OUTCOME_NOT_READY = 2
OUTCOME_NO_REGISTER = 4
OUTCOME_NO_RESPONSE = 8


class CaseError(Exception):
    pass


# correlation
@lru_cache(maxsize=None)
def code_chips(seed1, seed2):
    return gold_chips(seed1, seed2)


def lag_sums(samples, seeds_a, seeds_b, window, lags):
    w = window_start(window, lags)
    sums = []
    for seed in (seeds_a, seeds_b):
        mags = channel_magnitudes(samples, code_chips(*seed), w, lags)
        sums.append([int(x) for x in mags.sum(axis=0)])
    return sums


def erasure_bit_delay(lags):
    return 511 + 18 + lags + 3


# register timeline
@dataclass
class Op:
    lo: int
    hi: int
    key: object
    apply: object
    rank: tuple = None


def overlaps(a, b):
    return a[0] <= b[1] and b[0] <= a[1]


def in_order(first, second):
    """Whether first may act before second: never against their windows, nor against ranks of one domain."""
    if second[1] < first[0]:
        return False
    if first[3] is None or second[3] is None or first[3][0] != second[3][0]:
        return True
    return first[3][1] <= second[3][1]


def linear_orders(items):
    for order in permutations(items):
        if all(in_order(order[i], order[j]) for i in range(len(order)) for j in range(i + 1, len(order))):
            yield order


class Timeline:
    """Register values as a set of timed operations, each somewhere inside its own window."""

    def __init__(self, defaults):
        self.defaults = defaults
        self.ops = {}

    def add(self, lo, hi, key, apply, rank=None):
        self.ops.setdefault(key, []).append(Op(lo, hi, key, apply, rank))

    def default(self, key):
        if isinstance(key, tuple):
            return 0
        return self.defaults.get(key, 0)

    def values(self, key, lo, hi, rank=None):
        """Every value that a read of key anywhere in [lo, hi] can return."""
        read = (lo, hi, None, rank)
        items = sorted([(op.lo, op.hi, op.apply, op.rank) for op in self.ops.get(key, [])] + [read],
                       key=lambda item: item[0])
        states = {self.default(key)}
        cluster = []
        reach = None
        for item in items + [None]:
            if item is not None and (reach is None or item[0] <= reach):
                cluster.append(item)
                reach = item[1] if reach is None else max(reach, item[1])
                continue
            result = self.cluster_values(key, cluster, states)
            if any(entry[2] is None for entry in cluster):
                return result
            states = result
            cluster = [item] if item is not None else []
            reach = item[1] if item is not None else None
        return states

    @staticmethod
    def cluster_values(key, cluster, states):
        ops = [entry for entry in cluster if entry[2] is not None]
        read = next((entry for entry in cluster if entry[2] is None), None)
        commute = all(f[2](g[2](s)) == g[2](f[2](s)) for f in ops for g in ops for s in states)
        if commute:
            if read is None:
                result = set()
                for state in states:
                    for entry in ops:
                        state = entry[2](state)
                    result.add(state)
                return result
            before = [entry for entry in ops if not in_order(read, entry)]
            maybe = [entry for entry in ops if entry not in before and in_order(entry, read)]
            if len(maybe) > 10:
                raise CaseError(f"too many operations near a read of {key}")
            result = set()
            for state in states:
                for entry in before:
                    state = entry[2](state)
                for mask in range(1 << len(maybe)):
                    value = state
                    for bit, entry in enumerate(maybe):
                        if mask >> bit & 1:
                            value = entry[2](value)
                    result.add(value)
            return result
        if len(cluster) > 7:
            raise CaseError(f"too many operations near a read of {key}")
        result = set()
        for order in linear_orders(cluster):
            for state in states:
                value = state
                for entry in order:
                    if entry[2] is None:
                        break
                    value = entry[2](value)
                result.add(value)
        return result


# case description
@dataclass
class RingOp:
    cycle: int
    address: int
    write: bool = False
    data: int = 0
    mask: int = MASK32
    node: int = NODE_ID
    tag: int = 0
    gap: int = 0
    outcomes: int = OUTCOME_DONE
    reset_kind: int = 0
    reset_offset: int = 0
    either: bool = False
    index: int = 0
    expected: int = 0
    alternative: int = None


@dataclass
class Case:
    name: str
    end: int
    lags: int = 16
    release: int = 40
    strobes: list = field(default_factory=list)
    samples: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    ring: list = field(default_factory=list)
    profiles: list = field(default_factory=lambda: [[] for _ in range(CHANNELS)])
    profile_data: list = field(default_factory=list)
    ready: list = field(default_factory=lambda: [[] for _ in range(CHANNELS)])
    irq: list = field(default_factory=list)
    steady: tuple = None
    ambiguous_slots: set = field(default_factory=set)
    ring_resolved: bool = False
    nominal: int = None

    def profile(self, channel, stamp, count, block, rate=2, length=BINS):
        self.profiles[channel].append(Profile(stamp, count, self.profile_data[block], rate, length, block))


@dataclass
class Period:
    count: int
    strobe: int
    window: int
    block: int
    decision: object = None
    cut: bool = False
    seeds: tuple = None
    sums: tuple = None


@dataclass
class Expected:
    kind: int
    words: list


def status_after_decision(erase, forced):
    def apply(value):
        value = (value & ~STATUS_ERASED) | (STATUS_ERASED if erase else 0)
        return value | (STATUS_FORCED if forced else 0)
    return apply


def constant(value):
    return lambda _: value


def add_saturating(amount):
    return lambda value: saturate(value + amount, 32)


def decay(shift):
    return lambda value: value - (value >> shift)


def rp_count(shift):
    def apply(value):
        field_value = min(((value >> shift) & 0xFF) + 1, 0xFF)
        return (value & ~(0xFF << shift)) | field_value << shift
    return apply


class CaseModel:
    def __init__(self, case):
        self.case = case
        self.lags = case.lags
        self.windows = windows(case.lags)
        self.resets = [(0, case.release)] + list(case.resets)
        defaults = dict(CONFIG_DEFAULTS)
        defaults[ID] = id_value(case.lags)
        self.timeline = Timeline(defaults)

    # periods
    def seen_periods(self):
        periods = []
        ordinal = 0
        epoch = 0
        strobes = sorted(self.case.strobes)
        for index, (cycle, count, block) in enumerate(strobes):
            if index and cycle - strobes[index - 1][0] < CHIPS:
                raise CaseError(f"strobes at {strobes[index - 1][0]} and {cycle} are closer than 512 cycles")
            for a, r in self.resets:
                if r <= cycle < r + STROBE_GUARD:
                    raise CaseError(f"strobe at {cycle} is too close to the release at {r}")
            if any(a <= cycle < r + STROBE_GUARD for a, r in self.resets):
                continue
            current_epoch = max(i for i, (a, r) in enumerate(self.resets) if a <= cycle)
            if current_epoch != epoch:
                epoch = current_epoch
                ordinal = 0
            periods.append(Period(count, cycle, ordinal % self.windows, block))
            ordinal += 1
        for period in periods:
            for a, r in self.resets:
                if period.strobe <= a < period.strobe + DECISION[1]:
                    if a >= period.strobe + DECISION[0] - 8:
                        raise CaseError(f"reset at {a} falls on the decision of period {period.count}")
                    period.cut = True
        return periods

    # top
    def run_top(self):
        periods = self.seen_periods()
        events = []
        for a, r in self.resets[1:]:
            events.append((a, 0, "reset", (a, r)))
        for a, r in self.resets:
            events.append((r + SCHED_CLEAR[0], 1, "ready", (a, r)))
        for period in periods:
            events.append((period.strobe, 2, "strobe", period))
            if not period.cut:
                events.append((period.strobe + DECISION[0], 3, "decide", period))
        if not self.case.ring_resolved:
            self.case.ring.sort(key=lambda op: op.cycle)
            for before, after in zip(self.case.ring, self.case.ring[1:]):
                if after.cycle - before.cycle < RING_SPACING:
                    raise CaseError(f"ring accesses at {before.cycle} and {after.cycle} are too close")
        slot_address = 0
        for index, op in enumerate(self.case.ring):
            op.index = index
            if self.case.ring_resolved:
                continue
            if op.write and op.node == NODE_ID and op.reset_kind == 0:
                if op.address == SLOT_ADDR:
                    slot_address = op.data & 0xFF
                events.append((op.cycle + WRITE_EFFECT, 4, "write", (op, slot_address)))
        events.sort(key=lambda event: (event[0], event[1]))

        top = Top(self.lags)
        sweep_seeds = top.seeds()
        scan_busy = -1
        slots = []
        for time, _, kind, payload in events:
            if kind == "reset":
                a, r = payload
                top.reset()
                self.timeline_reset(a, r)
            elif kind == "ready":
                a, r = payload
                top.sched_ready()
                self.timeline.add(r + SCHED_CLEAR[0], r + SCHED_CLEAR[1], STATUS,
                                  lambda value: value | STATUS_SCHED_READY)
            elif kind == "strobe":
                if payload.window == 0:
                    sweep_seeds = top.seeds()
                payload.seeds = sweep_seeds
            elif kind == "decide":
                scan_busy = self.decide(top, payload, scan_busy, slots)
            elif kind == "write":
                op, slot_address = payload
                self.check_write(op, periods)
                top.write(op.address, op.data)
                self.timeline_write(op, slot_address)
        self.periods = periods
        self.slot_commands = slots
        return periods

    def decide(self, top, period, scan_busy, slots):
        samples = self.sample_block(period.block)
        sums_a, sums_b = lag_sums(samples, *period.seeds, period.window, self.lags)
        decision = top.decide(period.window, sums_a, sums_b)
        period.decision = decision
        period.sums = (sums_a, sums_b)

        lo = period.strobe + DECISION[0]
        hi = period.strobe + DECISION[1]
        line = self.timeline
        for address in (PERIOD_COUNT, ERASED_COUNT, FORCED_COUNT, PEAK_A, PEAK_B, FLOOR_MEAN_A, FLOOR_MEAN_B):
            line.add(lo, hi, address, constant(top.read(address)))
        line.add(lo, hi, STATUS, status_after_decision(decision.erase, decision.forced))

        increment_hi = period.strobe + INCREMENT[1]
        if scan_busy >= period.strobe + INCREMENT[0]:
            increment_hi = max(increment_hi, scan_busy + 64)
        for slot in decision.increments:
            line.add(period.strobe + INCREMENT[0], increment_hi, ("slot", slot), add_saturating(top.weight()),
                     rank=("scheduler", period.strobe))

        if period.window == self.windows - 1:
            hop = top.scan()
            lo = period.strobe + SCAN[0]
            hi = period.strobe + SCAN[1]
            for slot in range(SLOTS):
                line.add(lo, hi, ("slot", slot), decay(top.decay()), rank=("scheduler", period.strobe + 0.5))
            line.add(lo, hi, CUR_SLOT, constant(top.read(CUR_SLOT)))
            line.add(lo, hi, HOP_COUNT, constant(top.read(HOP_COUNT)))
            if hop is not None:
                line.add(lo, hi, STATUS, lambda value: value | STATUS_HOP)
                slots.append((lo, hi + 100, hop))
            for slot in self.case.ambiguous_slots:
                if len(line.values(("slot", slot), lo - 1, lo - 1)) > 1:
                    raise CaseError(f"slot {slot} is ambiguous at the scan after period {period.count}")
            scan_busy = hi
        return scan_busy

    def sample_block(self, block):
        if block is None:
            return np.zeros((CHIPS, 2 * CHANNELS), dtype=np.int64)
        return self.case.samples[block]

    def timeline_reset(self, a, r):
        for key in list(self.timeline.ops) + list(ADDRESSES):
            if key == SLOT_DATA:
                continue
            default = self.timeline.default(key)
            self.timeline.add(a, a, key, constant(default))
        for slot in range(SLOTS):
            self.timeline.add(a, a, ("slot", slot), constant(0))

    def timeline_write(self, op, slot_address):
        lo, hi = op.cycle, op.cycle + RING_WINDOW
        address = op.address
        rank = ("ring", op.index)
        if address in RW_MASKS:
            self.timeline.add(lo, hi, address, constant(op.data & RW_MASKS[address]), rank)
        elif address == STATUS:
            self.timeline.add(lo, hi, STATUS, lambda value, clear=op.data & STATUS_W1C: value & ~clear, rank)
        elif address in RP_ERRORS:
            self.timeline.add(lo, hi, address, constant(0), rank)
        elif address == SLOT_DATA:
            self.timeline.add(lo, hi, ("slot", slot_address), constant(op.data & MASK32), rank)

    def check_write(self, op, periods):
        lo, hi = op.cycle, op.cycle + RING_WINDOW
        address = op.address
        if address in (STATUS, IRQ_MASK, SLOT_ADDR, SLOT_DATA, ID) or address in RP_ERRORS:
            return
        for period in periods:
            if period.cut:
                continue
            use = (period.strobe + DECISION[0] - 16, period.strobe + INCREMENT[1])
            if period.window == self.windows - 1:
                use = (use[0], period.strobe + SCAN[1])
            if address in (SEED_A, SEED_B):
                use = (period.strobe - CHIPS, period.strobe + CHIPS) if period.window == 0 else None
            if use and overlaps((lo, hi), use):
                raise CaseError(f"write of {NAMES.get(address)} at {op.cycle} meets period {period.count}")

    # channels
    def bits(self):
        bits = {}
        for period in self.periods:
            if period.decision is not None:
                bits[period.count] = (period.strobe + erasure_bit_delay(self.lags), int(period.decision.erase))
        return bits

    def channel_sim(self, channel, resets):
        """Run one channel. With fewer resets than the case has, periods that a later reset cuts get a clean
        placeholder bit, and blocks that read one are never listed."""
        strobes = [(cycle, count) for cycle, count, _ in self.case.strobes]
        changes = self.case.ready[channel]
        bits = dict(self.bits_table)
        if len(resets) < len(self.resets):
            for cycle, count, _ in self.case.strobes:
                bits.setdefault(count, (cycle + erasure_bit_delay(self.lags), 0))
        sim = ChannelSim(strobes, resets, bits, self.case.profiles[channel], changes, self.case.end)
        try:
            return sim.run()
        except ValueError as error:
            raise CaseError(f"channel {channel}: {error}") from error

    def run_channels(self):
        self.bits_table = self.bits()
        strobe_cycles = sorted(cycle for cycle, _, _ in self.case.strobes)
        decoded = []
        errors = []
        sims = []
        for channel in range(CHANNELS):
            expected = []
            epochs = self.resets[1:]
            for e in range(len(epochs) + 1):
                sim = self.channel_sim(channel, self.resets[:e + 1])
                start = self.resets[e][1]
                blocks = [b for b in sim.blocks if b.first > start]
                if e < len(epochs):
                    cut_at = epochs[e][0]
                    for block in blocks:
                        if block.last + CUT_MARGIN < cut_at:
                            expected.append(Expected(BLOCK, self.whole(block, channel)))
                        elif block.first - CUT_MARGIN <= cut_at:
                            expected.append(Expected(CUT, self.whole(block, channel)))
                    expected.append(Expected(RESET_MARK, []))
                else:
                    for block in blocks:
                        if block.last + CUT_MARGIN > self.case.end:
                            raise CaseError(f"channel {channel} block {block.block} ends too late")
                        expected.append(Expected(BLOCK, self.whole(block, channel)))
                    self.check_fates(sim, strobe_cycles, channel)
                    errors.append(sim.errors)
                    sims.append(sim)
            decoded.append(expected)
        self.decoded = decoded
        self.errors = errors
        self.sims = sims
        for channel, channel_errors in enumerate(errors):
            for cycle, kind in channel_errors:
                lo, hi = cycle + ERROR_WINDOW[0], cycle + ERROR_WINDOW[1]
                self.timeline.add(lo, hi, RP_ERRORS[channel], rp_count(0 if kind == "drop" else 8))
                self.timeline.add(lo, hi, STATUS, lambda value: value | STATUS_RP_ERROR)

    def whole(self, block, channel):
        if not block.periods <= set(self.bits_table):
            raise CaseError(f"channel {channel} block {block.block} depends on a period that a reset cuts")
        if len(block.words) != BINS * ROWS:
            raise CaseError(f"channel {channel} block {block.block} is not whole ({len(block.words)} words)")
        return block.words

    def check_fates(self, sim, strobe_cycles, channel):
        """A profile's fate must not hang on the exact cycle of a strobe. Around a first bin whose timing went
        through flow control the window is wider, because the model only estimates flow control, but it never
        reaches back before the profile's own event."""
        numbers = {cycle: count % 16 for cycle, count, _ in self.case.strobes}
        for fate in sim.fates:
            if fate.transferred is None:
                raise CaseError(f"channel {channel}: profile of period number {fate.number} never taken")
            early = fate.offered - (QUEUED_FATE_MARGIN if fate.queued else FATE_MARGIN)
            early = max(early, fate.stamp - FATE_MARGIN)
            late = fate.transferred + (QUEUED_FATE_MARGIN if fate.throttled else FATE_MARGIN)
            ages = set() if fate.age is None else {fate.age}
            for cycle in strobe_cycles:
                if fate.age is None and early < cycle < late and numbers[cycle] == fate.number:
                    raise CaseError(f"channel {channel}: profile of number {fate.number} at {fate.transferred} "
                                    f"meets the first strobe of its number at {cycle}")
                if fate.age is not None and early < cycle <= fate.transferred:
                    ages.add(fate.age - 1)
                if fate.age is not None and fate.transferred < cycle < late:
                    ages.add(fate.age + 1)
            if len({0 <= age <= MAX_AGE for age in ages}) > 1:
                raise CaseError(f"channel {channel}: profile of number {fate.number} taken at {fate.transferred} "
                                f"with age {fate.age} is too near a strobe")

    # ring
    def resolve_ring(self):
        slot_address = 0
        for op in self.case.ring:
            if op.node != NODE_ID:
                op.outcomes = 0
                continue
            if op.address not in NAMES:
                op.outcomes = OUTCOME_NO_REGISTER
                op.expected = 0
                op.mask = 0 if op.write else MASK32
                continue
            if op.write:
                op.expected = op.data
                if op.address == SLOT_ADDR:
                    slot_address = op.data & 0xFF
                continue
            if op.address == ERASE_LATENCY:
                decided = [p for p in self.periods if p.decision is not None]
                if any(p.strobe + CHIPS <= op.cycle + RING_WINDOW for p in decided):
                    op.mask = 0
                    continue
            key = ("slot", slot_address) if op.address == SLOT_DATA else op.address
            window = (op.cycle, op.cycle + RING_WINDOW)
            values = {v & op.mask for v in self.timeline.values(key, *window, ("ring", op.index))}
            if op.address == ID:
                values = {id_value(self.lags) & op.mask}
            if len(values) > 2 or (len(values) == 2 and not op.either):
                raise CaseError(f"read of {NAMES[op.address]} at {op.cycle} can return {sorted(values)}")
            ordered = sorted(values)
            op.expected = ordered[0]
            op.alternative = ordered[-1]

    def resolve_irq(self):
        resolved = []
        for cycle in self.case.irq:
            lo, hi = cycle - IRQ_DELAY[1], cycle - IRQ_DELAY[0]
            status = self.timeline.values(STATUS, lo, hi)
            masks = self.timeline.values(IRQ_MASK, lo, hi)
            levels = {int(bool(s & m & STATUS_W1C)) for s in status for m in masks}
            if len(levels) != 1:
                raise CaseError(f"ring_irq at {cycle} is not settled")
            resolved.append((cycle, levels.pop()))
        self.irq = resolved

    def run(self):
        self.run_top()
        self.run_channels()
        if not self.case.ring_resolved:
            self.resolve_ring()
        self.resolve_irq()
        return self


def run_case(case):
    return CaseModel(case).run()
