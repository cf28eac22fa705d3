# Range-profile store, erasure table and Hadamard decoder of one channel
from collections import deque
from dataclasses import dataclass, field

BINS = 256
ROWS = 4
NUMBERS = 16
MAX_AGE = 8

HADAMARD = ((1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1))
SCALE = (16384, 21845, 32768, 65536)

# Cycle timing the model assumes for the design. Only flow control and the margins of the cases depend on it;
# no checked value does.
RESET_EXIT = 8
READ_LATENCY = 4
OUTPUT_WORDS = 12


def scale(total, absent):
    if absent >= ROWS:
        return 0
    y = (total * SCALE[absent] + (1 << 15)) >> 16
    return max(-32768, min(32767, y))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split_bin(word):
    return signed16(word >> 16), signed16(word)


def join_word(i, q):
    return (i & 0xFFFF) << 16 | (q & 0xFFFF)


def decode_bin(rows):
    """rows: four (I, Q) pairs, or None for a row that is absent or erased. Returns four dec_data words."""
    absent = sum(1 for row in rows if row is None)
    words = []
    for t in range(ROWS):
        total_i = sum(HADAMARD[t][m] * row[0] for m, row in enumerate(rows) if row is not None)
        total_q = sum(HADAMARD[t][m] * row[1] for m, row in enumerate(rows) if row is not None)
        words.append(join_word(scale(total_i, absent), scale(total_q, absent)))
    return words


@dataclass
class Profile:
    stamp: int
    count: int
    data: list
    rate: int = 2
    length: int = BINS
    block: int = None


@dataclass
class Stored:
    count: int
    data: list
    start: int
    held: int = None
    written: int = 0
    end: int = None


@dataclass
class Block:
    block: int
    words: list = field(default_factory=list)
    first: int = None
    last: int = None
    periods: set = field(default_factory=set)


@dataclass
class Fate:
    count: int
    number: int
    stored: bool
    offered: int
    stamp: int
    age: int = None
    transferred: int = None
    queued: bool = False
    throttled: bool = False


class ChannelSim:
    """Cycle-stepped channel with the testbench's profile source and dec_ready in front of it."""

    def __init__(self, strobes, resets, bits, profiles, ready_changes, end):
        self.strobes = dict(strobes)
        self.resets = resets
        self.bits = bits
        self.queue = deque(sorted(profiles, key=lambda p: p.stamp))
        self.ready_changes = dict(ready_changes)
        self.end = end

        self.source = None
        self.source_bin = 0
        self.source_next = 0
        self.dec_ready = False
        self.throttled = False

        self.fates = []
        self.errors = []
        self.blocks = []
        self.bit_users = {}
        self.clear()

    def clear(self):
        self.seen = {}
        self.first_seen = None
        self.current = None
        self.fate = {}
        self.stored = {}
        self.sram_block = [None] * ROWS
        self.decoder_block = None
        self.decoder_bin = 0
        self.pipeline = deque()
        self.fifo = deque()
        self.channel_bin = 0
        self.channel_profile = None
        self.offer_marked = False

    def in_reset(self, cycle):
        return any(a <= cycle < r + RESET_EXIT for a, r in self.resets)

    # period bookkeeping
    def age(self, number):
        return (self.current - number) % NUMBERS

    def mark_missing(self, number):
        if self.current is None:
            return
        for seen_number, count in self.seen.items():
            if self.age(seen_number) > self.age(number) and count not in self.fate:
                self.fate[count] = "missing"

    def start_profile(self, cycle, number):
        count = self.seen.get(number)
        stored = (count is not None and 0 <= self.age(number) <= MAX_AGE and count not in self.fate)
        age = self.age(number) if count is not None else None
        self.fates.append(Fate(count, number, stored, cycle, self.source.stamp, age, queued=self.throttled))
        if stored:
            row = count % ROWS
            profile = Stored(count, self.source.data, self.source_bin, self.sram_block[row])
            self.stored[count] = profile
            self.fate[count] = "stored"
            self.sram_block[row] = count // ROWS
            return profile
        if count is not None and count not in self.fate:
            self.fate[count] = "missing"
        return "dropped"

    # flow control
    def can_write(self, profile, address):
        if address >= BINS:
            return True
        held = profile.held
        if held is None:
            return True
        decoder_block, decoder_bin = self.decoder_before
        if decoder_block is None:
            return False
        if decoder_block > held:
            return True
        return decoder_block == held and decoder_bin > address

    # decoder
    def row_state(self, count, address):
        if self.first_seen is not None and count < self.first_seen:
            return "absent"
        state = self.fate.get(count)
        if state == "missing":
            return "absent"
        if state == "stored":
            profile = self.stored[count]
            if address < profile.written:
                return "present"
            if profile.end is not None and address > profile.end:
                return "absent"
        return "pending"

    def bit(self, count, cycle):
        entry = self.bits.get(count)
        if entry is None or entry[0] > cycle:
            return None
        return entry[1]

    def decoder_step(self, cycle):
        if self.decoder_block is None:
            return
        counts = [self.decoder_block * ROWS + m for m in range(ROWS)]
        if self.decoder_bin == 0 and all(self.row_state(c, 0) == "absent" for c in counts):
            if all(self.fate.get(c) == "missing" or (self.first_seen is not None and c < self.first_seen)
                   for c in counts):
                self.decoder_block += 1
                return
        queued = len(self.fifo) + sum(len(words) for _, _, words in self.pipeline)
        if queued + ROWS > OUTPUT_WORDS:
            return
        rows = []
        for count in counts:
            state = self.row_state(count, self.decoder_bin)
            if state == "pending":
                return
            if state == "absent":
                rows.append(None)
                continue
            erased = self.bit(count, cycle)
            if erased is None:
                return
            self.bit_users.setdefault(self.decoder_block, set()).add(count)
            profile = self.stored[count]
            rows.append(None if erased else split_bin(profile.data[(profile.start + self.decoder_bin) % BINS]))
        words = decode_bin(rows)
        tags = [(self.decoder_block, self.decoder_bin * ROWS + t, words[t]) for t in range(ROWS)]
        self.pipeline.append((cycle + READ_LATENCY, self.decoder_block, tags))
        self.decoder_bin += 1
        if self.decoder_bin == BINS:
            self.decoder_block += 1
            self.decoder_bin = 0

    def output_step(self, cycle):
        while self.pipeline and self.pipeline[0][0] <= cycle:
            self.fifo.extend(self.pipeline.popleft()[2])
        if self.dec_ready and self.fifo:
            block, index, word = self.fifo.popleft()
            if not self.blocks or self.blocks[-1].block != block or len(self.blocks[-1].words) == BINS * ROWS:
                self.blocks.append(Block(block, first=cycle, periods=self.bit_users.get(block, set())))
            current = self.blocks[-1]
            current.words.append(word)
            current.last = cycle

    # source
    def source_step(self, cycle, resetting):
        if self.source is None:
            if self.queue and self.queue[0].stamp <= cycle and cycle >= self.source_next:
                self.source = self.queue.popleft()
                self.source_bin = 0
                self.source_next = cycle
            else:
                self.throttled = False
                return
        if cycle < self.source_next or resetting:
            return

        number = self.source.count % NUMBERS
        if self.channel_bin == 0 and self.channel_profile is None:
            if not self.offer_marked:
                self.mark_missing(number)
                self.offer_marked = True
            self.channel_profile = self.start_profile(cycle, number)

        profile = self.channel_profile
        if profile != "dropped" and not self.can_write(profile, self.channel_bin):
            self.throttled = True
            return

        if self.fates and self.fates[-1].transferred is None:
            self.fates[-1].transferred = cycle
            self.fates[-1].throttled = self.throttled
            if profile == "dropped":
                self.errors.append((cycle, "drop"))
        if profile != "dropped" and self.channel_bin < BINS:
            profile.written = self.channel_bin + 1

        last = self.source_bin == self.source.length - 1
        if last:
            if self.channel_bin != BINS - 1:
                self.errors.append((cycle, "length"))
            if profile != "dropped":
                profile.end = min(self.channel_bin, BINS - 1)
            self.channel_bin = 0
            self.channel_profile = None
            self.offer_marked = False
            self.source = None
            self.source_next = cycle + 1
        else:
            self.channel_bin += 1
            self.source_bin += 1
            self.source_next = cycle + self.source.rate

    def run(self):
        resetting_before = False
        for cycle in range(self.end):
            if cycle in self.ready_changes:
                self.dec_ready = self.ready_changes[cycle]
            resetting = self.in_reset(cycle)
            if resetting and not resetting_before:
                self.clear()
                if self.source is not None:
                    self.source_next = cycle
            resetting_before = resetting

            if not resetting and cycle in self.strobes:
                count = self.strobes[cycle]
                self.check_reuse(count)
                self.current = count % NUMBERS
                self.seen[count % NUMBERS] = count
                self.fate.pop(count, None)
                if self.first_seen is None:
                    self.first_seen = count
                    self.decoder_block = count // ROWS
                    self.decoder_bin = 0

            self.decoder_before = (self.decoder_block, self.decoder_bin)
            if not resetting:
                self.output_step(cycle)
                self.decoder_step(cycle)
            self.source_step(cycle, resetting)
        return self

    def check_reuse(self, count):
        old = count - NUMBERS
        if self.decoder_block is not None and old >= self.decoder_block * ROWS and self.fate.get(old) == "stored":
            raise ValueError(f"period {count} reuses the number of a stored period not yet decoded")
