# Top of markhor-idm: noise floor, decision, slot scheduler and register file
from dataclasses import dataclass, field

from idm_codes import CHIPS, windows, window_start

MASK32 = 0xFFFFFFFF
SLOTS = 256
NODE_ID = 0x4D

ID = 0x00
CTRL = 0x01
SEED_A = 0x02
SEED_B = 0x03
FLOOR_CFG = 0x04
THRESHOLD = 0x05
SCHED_CFG = 0x06
SCHED_MARGIN = 0x07
STATUS = 0x08
IRQ_MASK = 0x09
CUR_SLOT = 0x0A
HOP_COUNT = 0x0B
FORCED_COUNT = 0x0C
ERASED_COUNT = 0x0D
PERIOD_COUNT = 0x0E
ERASE_LATENCY = 0x0F
RP_ERRORS = (0x10, 0x11, 0x12, 0x13)
FLOOR_MEAN_A = 0x14
FLOOR_MEAN_B = 0x15
PEAK_A = 0x16
PEAK_B = 0x17
SLOT_ADDR = 0x20
SLOT_DATA = 0x21

NAMES = {
    ID: "ID", CTRL: "CTRL", SEED_A: "SEED_A", SEED_B: "SEED_B", FLOOR_CFG: "FLOOR_CFG",
    THRESHOLD: "THRESHOLD", SCHED_CFG: "SCHED_CFG", SCHED_MARGIN: "SCHED_MARGIN", STATUS: "STATUS",
    IRQ_MASK: "IRQ_MASK", CUR_SLOT: "CUR_SLOT", HOP_COUNT: "HOP_COUNT", FORCED_COUNT: "FORCED_COUNT",
    ERASED_COUNT: "ERASED_COUNT", PERIOD_COUNT: "PERIOD_COUNT", ERASE_LATENCY: "ERASE_LATENCY",
    RP_ERRORS[0]: "RP_ERRORS0", RP_ERRORS[1]: "RP_ERRORS1", RP_ERRORS[2]: "RP_ERRORS2",
    RP_ERRORS[3]: "RP_ERRORS3", FLOOR_MEAN_A: "FLOOR_MEAN_A", FLOOR_MEAN_B: "FLOOR_MEAN_B",
    PEAK_A: "PEAK_A", PEAK_B: "PEAK_B", SLOT_ADDR: "SLOT_ADDR", SLOT_DATA: "SLOT_DATA",
}
ADDRESSES = sorted(NAMES)

# stored bits of the RW registers
RW_MASKS = {
    CTRL: 0x00000007,
    SEED_A: 0x01FF01FF,
    SEED_B: 0x01FF01FF,
    FLOOR_CFG: 0x00FFFF0F,
    THRESHOLD: 0x0000FFFF,
    SCHED_CFG: 0x000FFFFF,
    SCHED_MARGIN: MASK32,
    IRQ_MASK: 0x00000007,
    SLOT_ADDR: 0x000000FF,
}

CONFIG_DEFAULTS = {
    CTRL: 0x00000005,
    SEED_A: 0x01000001,
    SEED_B: 0x013C00B5,
    FLOOR_CFG: 0x00080804,
    THRESHOLD: 0x00000100,
    SCHED_CFG: 0x00040100,
    SCHED_MARGIN: 0x00000400,
    IRQ_MASK: 0x00000000,
    SLOT_ADDR: 0x00000000,
}

STATUS_FORCED = 1 << 0
STATUS_HOP = 1 << 1
STATUS_RP_ERROR = 1 << 2
STATUS_SCHED_READY = 1 << 3
STATUS_ERASED = 1 << 4
STATUS_W1C = STATUS_FORCED | STATUS_HOP | STATUS_RP_ERROR


def id_value(lags):
    return 0x4D490100 | lags


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


def seeds(value):
    return value & 0x1FF, (value >> 16) & 0x1FF


def ema(value, sample, shift):
    return value + ((sample - value) >> shift)


@dataclass
class CodeResult:
    peak: int
    k: int
    detects: bool
    mean: int
    meansq: int


@dataclass
class Decision:
    window: int
    erase: bool
    warmup: bool
    forced: bool
    committed: bool
    codes: tuple
    increments: list = field(default_factory=list)


def code_decision(sums, w, lags, mean, meansq, shift, threshold):
    """Peak, detection and working floor of one code over one lag stream."""
    count = [k for k in range(lags) if w + k < CHIPS]
    peak = max(sums[k] for k in count)
    k_peak = next(k for k in count if sums[k] == peak)

    d = peak - mean
    var = max(meansq - mean * mean, 0)
    detects = d > 0 and 16 * d * d > threshold * var

    work_mean, work_meansq = mean, meansq
    for s in sums:
        work_mean = ema(work_mean, int(s), shift)
        work_meansq = ema(work_meansq, int(s) * int(s), shift)
    return CodeResult(int(peak), k_peak, detects, work_mean, work_meansq)


class Top:
    """Register file, noise floor, decision and slot scheduler, advanced one event at a time."""

    def __init__(self, lags=16):
        self.lags = lags
        self.windows = windows(lags)
        self.reset()

    def reset(self):
        self.config = dict(CONFIG_DEFAULTS)
        self.floor = [(0, 0), (0, 0)]
        self.warmup_left = (CONFIG_DEFAULTS[FLOOR_CFG] >> 8) & 0xFF
        self.erased_run = 0
        self.floor_clear = False
        self.status = 0
        self.period_count = 0
        self.erased_count = 0
        self.forced_count = 0
        self.hop_count = 0
        self.cur_slot = 0
        self.peaks = [0, 0]
        self.slots = [0] * SLOTS

    # fields
    def shift(self):
        return self.config[FLOOR_CFG] & 0xF

    def warmup(self):
        return (self.config[FLOOR_CFG] >> 8) & 0xFF

    def limit(self):
        return (self.config[FLOOR_CFG] >> 16) & 0xFF

    def weight(self):
        return self.config[SCHED_CFG] & 0xFFFF

    def decay(self):
        return (self.config[SCHED_CFG] >> 16) & 0xF

    def seeds(self):
        return seeds(self.config[SEED_A]), seeds(self.config[SEED_B])

    # ring side
    def write(self, address, value):
        value &= MASK32
        if address == CTRL:
            if value & 0x8:
                self.floor_clear = True
            self.config[CTRL] = value & RW_MASKS[CTRL]
        elif address in RW_MASKS:
            self.config[address] = value & RW_MASKS[address]
        elif address == STATUS:
            self.status &= ~(value & STATUS_W1C)
        elif address == SLOT_DATA:
            self.slots[self.config[SLOT_ADDR]] = value

    def read(self, address):
        if address == ID:
            return id_value(self.lags)
        if address in RW_MASKS:
            return self.config[address]
        if address == STATUS:
            return self.status
        if address == CUR_SLOT:
            return self.cur_slot
        if address == HOP_COUNT:
            return self.hop_count
        if address == FORCED_COUNT:
            return self.forced_count
        if address == ERASED_COUNT:
            return self.erased_count
        if address == PERIOD_COUNT:
            return self.period_count
        if address == FLOOR_MEAN_A:
            return self.floor[0][0]
        if address == FLOOR_MEAN_B:
            return self.floor[1][0]
        if address == PEAK_A:
            return self.peaks[0]
        if address == PEAK_B:
            return self.peaks[1]
        if address == SLOT_DATA:
            return self.slots[self.config[SLOT_ADDR]]
        # ERASE_LATENCY depends on design timing, and RP_ERRORSN on the channels: the case timeline keeps both
        return 0

    def sched_ready(self):
        self.status |= STATUS_SCHED_READY

    # one period
    def decide(self, window, sums_a, sums_b):
        w = window_start(window, self.lags)

        if self.floor_clear:
            self.floor = [(0, 0), (0, 0)]
            self.warmup_left = self.warmup()
            self.erased_run = 0
            self.floor_clear = False

        threshold = self.config[THRESHOLD]
        codes = []
        for code, sums in enumerate((sums_a, sums_b)):
            mean, meansq = self.floor[code]
            codes.append(code_decision(sums, w, self.lags, mean, meansq, self.shift(), threshold))

        ctrl = self.config[CTRL]
        warm = self.warmup_left > 0
        detect = codes[0].detects or codes[1].detects
        erase = bool(ctrl & 2) or (bool(ctrl & 1) and not warm and detect)

        forced = False
        if warm:
            committed = True
            self.warmup_left -= 1
            self.erased_run = 0
        elif not erase:
            committed = True
            self.erased_run = 0
        elif self.erased_run >= self.limit():
            committed = True
            forced = True
            self.erased_run = 0
        else:
            committed = False
            self.erased_run += 1

        if committed:
            self.floor = [(c.mean, c.meansq) for c in codes]
        if forced:
            self.forced_count = saturate(self.forced_count + 1, 16)
            self.status |= STATUS_FORCED

        self.period_count = saturate(self.period_count + 1, 32)
        if erase:
            self.erased_count = saturate(self.erased_count + 1, 32)
            self.status |= STATUS_ERASED
        else:
            self.status &= ~STATUS_ERASED
        self.peaks = [c.peak | c.k << 24 for c in codes]

        result = Decision(window, erase, warm, forced, committed, tuple(codes))
        if not warm:
            for code in codes:
                if code.detects:
                    slot = ((w + code.k) % CHIPS) // 2
                    self.increment(slot)
                    result.increments.append(slot)
        return result

    def increment(self, slot):
        self.slots[slot] = saturate(self.slots[slot] + self.weight(), 32)

    def scan(self):
        decay = self.decay()
        self.slots = [c - (c >> decay) for c in self.slots]
        lowest = min(self.slots)
        best = self.slots.index(lowest)
        ctrl = self.config[CTRL]
        if ctrl & 4 and lowest + self.config[SCHED_MARGIN] < self.slots[self.cur_slot]:
            self.cur_slot = best
            self.hop_count = saturate(self.hop_count + 1, 16)
            self.status |= STATUS_HOP
            return best
        return None
