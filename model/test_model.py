# Self-tests of the reference model; every check also runs once on a broken copy, where it must fail
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import idm_codes  # noqa: E402
import idm_top  # noqa: E402
from idm_channel import BINS, SCALE, ChannelSim, Profile, decode_bin, join_word, scale, split_bin  # noqa: E402
from idm_codes import (CHIPS, PERIOD, TapGenerator, gold_chips, sequence_a, sequence_b, window_start,  # noqa: E402
                       windows)
from idm_model import Timeline, code_chips, lag_sums  # noqa: E402
from idm_top import FLOOR_CFG, CTRL, Top, code_decision, ema  # noqa: E402


def fails(check, *args):
    with pytest.raises(AssertionError):
        check(*args)


# codes
def periodic_correlation(x, y):
    sx = 1 - 2 * np.array(x[:PERIOD])
    sy = 1 - 2 * np.array(y[:PERIOD])
    return {int(np.dot(sx, np.roll(sy, shift))) for shift in range(PERIOD)}


def check_preferred_pair(make_a, make_b):
    a = make_a(0x1A5)
    b = make_b(0x0F3)
    for seq in (a, b):
        assert sum(seq[:PERIOD]) == 256
        assert periodic_correlation(seq, seq) == {PERIOD, -1}
    assert periodic_correlation(a, b) <= {-1, -33, 31}


def test_preferred_pair():
    check_preferred_pair(idm_codes.sequence_a, idm_codes.sequence_b)
    fails(check_preferred_pair, idm_codes.sequence_a, lambda seed: idm_codes.sequence_a(seed ^ 0x1FF))


def check_gold_layout(make):
    seed1, seed2 = 0x0B5, 0x13C
    chips = make(seed1, seed2)
    assert len(chips) == CHIPS
    a, b = sequence_a(seed1), sequence_b(seed2)
    for i in range(9):
        assert chips[i] == ((seed1 >> i) & 1) ^ ((seed2 >> i) & 1)
    assert all(chips[i] == a[i] ^ b[i] for i in range(PERIOD))
    assert chips[511] == chips[0]
    assert not make(0, 0).any()
    assert list(make(0, seed2)[:PERIOD]) == b[:PERIOD]


def reversed_seed_chips(seed1, seed2):
    flip = lambda seed: int(f"{seed:09b}"[::-1], 2)  # noqa: E731
    return gold_chips(flip(seed1), flip(seed2))


def test_gold_layout():
    check_gold_layout(gold_chips)
    fails(check_gold_layout, reversed_seed_chips)


# lag window
def check_taps(lags, zero_from_seeds):
    generator = TapGenerator(0x0B5, 0x13C, lags, zero_from_seeds)
    chips = generator.chips
    for period in range(windows(lags) + 1):
        window = period % windows(lags)
        for n, w, taps in generator.run_period(window):
            if n in (0, w - 1, w, CHIPS - lags) or n % 7 == 0:
                expected = [int(chips[(n - w - k) % CHIPS]) for k in range(lags)]
                assert taps == expected, (lags, window, n)


@pytest.mark.parametrize("lags", [8, 16, 24])
def test_tap_register(lags):
    check_taps(lags, True)


def test_window_zero_from_last_shadow_fails_at_24():
    check_taps(16, False)
    fails(check_taps, 24, False)


def test_window_zero_taps_at_24():
    chips = gold_chips(0x0B5, 0x13C)
    taps = idm_codes.window_zero_taps(chips, 24)
    assert taps[:2] == [chips[0], chips[0]]
    assert taps[2:] == [chips[512 - k] for k in range(2, 24)]
    assert taps[2:] != [chips[496 - k] for k in range(2, 24)]


def injected(lag, code_seeds, amplitude=8.0, sigma=20.0, seed=3):
    rng = np.random.default_rng(seed)
    chips = code_chips(*code_seeds)
    n = np.arange(CHIPS)
    sign = 1 - 2 * chips[(n - lag) % CHIPS].astype(float)
    block = rng.normal(0.0, sigma, (CHIPS, 8))
    block[:, 0::2] += amplitude * sign[:, None]
    return np.clip(np.rint(block), -512, 511).astype(np.int64)


def check_peak_period(lags, lag, sums_of, decide):
    seeds_a, seeds_b = (1, 256), (181, 316)
    block = injected(lag, seeds_a)
    found = []
    for window in range(windows(lags)):
        sums = sums_of(block, seeds_a, seeds_b, window, lags)[0]
        result = decide(sums, window_start(window, lags), lags, 0, 0, 4, 256)
        if result.peak > 10000:
            found.append((window, result.k))
    assert found == [(lag // lags, lag % lags)], (lags, lag, found)


def stuck_window_sums(block, seeds_a, seeds_b, window, lags):
    return lag_sums(block, seeds_a, seeds_b, 0, lags)


def decide_every_lag(sums, w, lags, mean, meansq, shift, threshold):
    return code_decision(sums, 0, lags, mean, meansq, shift, threshold)


@pytest.mark.parametrize("lags", [8, 16, 24])
@pytest.mark.parametrize("lag", [0, 15, 16, 17, 300, 511])
def test_foreign_code_peak(lags, lag):
    check_peak_period(lags, lag, lag_sums, code_decision)


def test_foreign_code_peak_fails_when_broken():
    fails(check_peak_period, 16, 300, stuck_window_sums, code_decision)
    fails(check_peak_period, 24, 6, lag_sums, decide_every_lag)


# floor and decision
def check_ema(update):
    assert update(10, 3, 1) == 6
    assert update(10, 17, 1) == 13
    assert update(100, 0, 4) == 93
    assert update(0, 5, 0) == 5


def test_floor_update():
    check_ema(ema)
    fails(check_ema, lambda value, sample, shift: value + int((sample - value) / 2 ** shift))


def check_boundary(boundary):
    for d, var in ((1, 16), (5, 7), (246, 17377), (427, 41584), (3, 65535)):
        k = boundary(d, var)
        assert 16 * d * d > k * var
        assert not 16 * d * d > (k + 1) * var


def test_threshold_boundary():
    import gen_cases
    check_boundary(gen_cases.boundary_threshold)
    fails(check_boundary, lambda d, var: gen_cases.boundary_threshold(d, var) + 1)
    fails(check_boundary, lambda d, var: 16 * d * d // var)


def forced_pattern(top_class):
    top = top_class(16)
    top.write(FLOOR_CFG, 0x00020104)
    top.write(CTRL, 0xB)
    quiet = [100] * 16
    pattern = [top.decide(p % 32, quiet, quiet) for p in range(10)]
    return [(d.warmup, d.committed, d.forced) for d in pattern], top.forced_count


def check_forced(top_class):
    pattern, count = forced_pattern(top_class)
    assert pattern[0] == (True, True, False)
    assert [f for _, _, f in pattern[1:]] == [False, False, True] * 3
    assert [c for _, c, _ in pattern[1:]] == [False, False, True] * 3
    assert count == 3


class LateForce(Top):
    def limit(self):
        return super().limit() + 1


def test_forced_commit():
    check_forced(Top)
    fails(check_forced, LateForce)


def noise_step_rates(top_class, seeds=range(8)):
    """Erasure rate from 64 to 192 periods after a +6 dB step, and whether a strong interferer is erased."""
    rates = []
    interferer_erased = []
    for seed in seeds:
        rng = np.random.default_rng(seed)
        top = top_class(16)
        seeds_a, seeds_b = top.seeds()
        chips_b = code_chips(*seeds_b)
        n = np.arange(CHIPS)
        interferer = 20.0 * (1 - 2 * chips_b[(n - 200) % CHIPS].astype(float))
        erased = []
        for period in range(48 + 192):
            sigma = 30.0 if period < 48 else 60.0
            block = rng.normal(0.0, sigma, (CHIPS, 8))
            window = period % 32
            if period >= 48 + 64:
                block[:, 0::2] += interferer[:, None]
            block = np.clip(np.rint(block), -512, 511).astype(np.int64)
            decision = top.decide(window, *lag_sums(block, seeds_a, seeds_b, window, 16))
            if period >= 48 + 64:
                if window == 200 // 16:
                    interferer_erased.append(decision.erase)
                else:
                    erased.append(decision.erase)
        rates.append(np.mean(erased))
    return float(np.mean(rates)), interferer_erased


def check_noise_step(top_class):
    rate, interferer_erased = noise_step_rates(top_class)
    assert rate < 0.05, rate
    assert interferer_erased and all(interferer_erased)


class NeverForced(Top):
    def limit(self):
        return 255


def test_noise_step_recovers():
    check_noise_step(Top)
    fails(check_noise_step, NeverForced)


# scheduler
def slot_counts(top_class, lags, lag, sweeps):
    rng = np.random.default_rng(9)
    top = top_class(lags)
    seeds_a, seeds_b = top.seeds()
    blocks = [injected(lag, seeds_a, amplitude=10.0, seed=s) for s in range(4)]
    increments = []
    for period in range(sweeps * windows(lags)):
        window = period % windows(lags)
        block = blocks[int(rng.integers(4))]
        decision = top.decide(window, *lag_sums(block, seeds_a, seeds_b, window, lags))
        increments.append((period // windows(lags), decision.increments))
        if window == windows(lags) - 1:
            top.scan()
    return top, increments


def check_one_increment_per_sweep(top_class):
    top, increments = slot_counts(top_class, 24, 6, 3)
    per_sweep = [sum(incs.count(3) for s, incs in increments if s == sweep) for sweep in range(1, 3)]
    assert per_sweep == [1, 1], per_sweep


class EveryLagCounts(Top):
    def decide(self, window, sums_a, sums_b):
        saved = idm_top.code_decision
        idm_top.code_decision = decide_every_lag
        try:
            return super().decide(window, sums_a, sums_b)
        finally:
            idm_top.code_decision = saved


def test_last_window_counts_once():
    check_one_increment_per_sweep(Top)
    fails(check_one_increment_per_sweep, EveryLagCounts)


class SingleIncrement(Top):
    def increment(self, slot):
        self.slots[slot] = max(self.slots[slot], self.weight())


def check_double_add(top_class):
    top = top_class(24)
    top.warmup_left = 0
    sums = [1000] * 24
    sums_a = list(sums)
    sums_b = list(sums)
    sums_a[6] = 50000
    sums_b[7] = 50000
    top.floor = [(1000, 1000 * 1000 + 10000), (1000, 1000 * 1000 + 10000)]
    decision = top.decide(0, sums_a, sums_b)
    assert decision.increments == [3, 3]
    assert top.slots[3] == 2 * top.weight()


def test_two_detections_one_slot():
    check_double_add(Top)
    fails(check_double_add, SingleIncrement)


def steady_interferer(top_class, sweeps=90):
    """Synthetic lag sums: a steady floor and one interferer at lag 0, the current slot."""
    rng = np.random.default_rng(4)
    top = top_class(16)
    before_scan = []
    hops = []
    for period in range(sweeps * 32):
        window = period % 32
        sums_a = [int(x) for x in rng.normal(5000, 300, 16)]
        sums_b = [int(x) for x in rng.normal(5000, 300, 16)]
        if window == 0:
            sums_a[0] = 30000
        top.decide(window, sums_a, sums_b)
        if window == 31:
            before_scan.append(top.slots[0])
            hop = top.scan()
            if hop is not None:
                hops.append((period // 32, hop))
    return before_scan, hops, top


def check_steady_interferer(top_class):
    before_scan, hops, top = steady_interferer(top_class)
    target = top.weight() << top.decay()
    assert abs(before_scan[-1] - target) <= top.weight(), (before_scan[-1], target)
    assert hops and hops[0][1] != 0
    assert top.config[idm_top.SCHED_MARGIN] == 0x400


class HalvingScan(Top):
    def decay(self):
        return 1


def test_steady_interferer_settles_and_hops():
    check_steady_interferer(Top)
    fails(check_steady_interferer, HalvingScan)


# decoder
def check_scaling(scaler):
    assert scaler(1, 0) == 0
    assert scaler(2, 0) == 1
    assert scaler(-2, 0) == 0
    assert scaler(-3, 0) == -1
    assert scaler(3, 1) == 1
    assert scaler(-3, 1) == -1
    assert scaler(5, 2) == 3
    assert scaler(-5, 2) == -2
    assert scaler(-7, 3) == -7
    assert scaler(123, 4) == 0
    assert scaler(4 * 32767 + 4, 0) == 32767
    assert scaler(2 * 32767 + 1, 2) == 32767
    assert scaler(-2 * 32768, 2) == -32768
    assert scaler(-4 * 32768 - 4, 0) == -32768


def rounding_toward_zero(total, absent):
    if absent >= 4:
        return 0
    y = int(total * SCALE[absent] / 65536 + 0.5)
    return max(-32768, min(32767, y))


def unsaturated(total, absent):
    return 0 if absent >= 4 else (total * SCALE[absent] + 32768) >> 16


def test_scaling():
    check_scaling(scale)
    fails(check_scaling, rounding_toward_zero)
    fails(check_scaling, unsaturated)


def check_decode_bin(decoder):
    rows = [(100, -4), (20, 8), None, (-40, 0)]
    words = decoder(rows)
    sums_i = [100 + 20 - 40, 100 - 20 + 40, 100 + 20 + 40, 100 - 20 - 40]
    sums_q = [-4 + 8, -4 - 8, -4 + 8, -4 - 8]
    for t in range(4):
        assert split_bin(words[t]) == (scale(sums_i[t], 1), scale(sums_q[t], 1))
    assert decoder([None] * 4) == [0] * 4


def test_decode_bin():
    check_decode_bin(decode_bin)
    fails(check_decode_bin, lambda rows: decode_bin([row if row is not None else (0, 0) for row in rows]))


# profile store
PROFILE_DATA = [[join_word(10 * m + b % 7, -b) for b in range(BINS)] for m in range(8)]


def store_run(max_age=8):
    """One channel with strobes every 512 cycles and profiles that are stored, cut short or dropped."""
    import idm_channel
    saved = idm_channel.MAX_AGE
    idm_channel.MAX_AGE = max_age
    strobe = lambda i: 1000 + 512 * i  # noqa: E731
    try:
        strobes = [(strobe(i), i) for i in range(24)]
        profiles = [Profile(strobe(count + 1) + 32, count, PROFILE_DATA[count], 1) for count in range(4)]
        profiles += [
            Profile(strobe(5) + 32, 4, PROFILE_DATA[4], 1, 101),
            Profile(strobe(5) + 300, 2, PROFILE_DATA[5], 1),
            Profile(strobe(7) + 32, 6, PROFILE_DATA[6], 1),
            Profile(strobe(7) + 300, 5, PROFILE_DATA[7], 1),
            Profile(strobe(8) + 32, 7, PROFILE_DATA[0], 1),
            Profile(strobe(17) + 32, 8, PROFILE_DATA[1], 1),
            Profile(strobe(17) + 300, 16, PROFILE_DATA[2], 1),
        ]
        bits = {count: (cycle + 560, int(count == 1)) for cycle, count in strobes}
        sim = ChannelSim(strobes, [(0, 40)], bits, profiles, [(0, True)], 14000)
        return sim.run()
    finally:
        idm_channel.MAX_AGE = saved


def row(data, b):
    return split_bin(PROFILE_DATA[data][b])


def check_store(run):
    sim = run()
    fates = [(f.count, f.stored) for f in sim.fates]
    assert fates == [(0, True), (1, True), (2, True), (3, True), (4, True), (2, False), (6, True),
                     (5, False), (7, True), (8, False), (16, True)], fates
    assert [kind for _, kind in sim.errors] == ["length", "drop", "drop", "drop"]
    assert [b.block for b in sim.blocks] == [0, 1]
    first, second = sim.blocks[0].words, sim.blocks[1].words
    assert len(first) == len(second) == 1024
    for b in range(BINS):
        assert first[4 * b:4 * b + 4] == decode_bin([row(0, b), None, row(2, b), row(3, b)])
        early = row(4, b) if b <= 100 else None
        assert second[4 * b:4 * b + 4] == decode_bin([early, None, row(6, b), row(0, b)])


def test_profile_fates():
    check_store(store_run)
    fails(check_store, lambda: store_run(max_age=9))


def reset_run(sim_class):
    """Steady profiles, and rst_n alone from bin 84 of the row-0 profile until the row-1 period is under way."""
    strobe = lambda i: 1000 + 512 * i  # noqa: E731
    strobes = [(strobe(i), i) for i in range(12)]
    profiles = [Profile(strobe(count + 1) + 32, count, PROFILE_DATA[count % 8]) for count in range(11)]
    bits = {count: (cycle + 560, 0) for cycle, count in strobes}
    resets = [(0, 40), (strobe(5) + 200, strobe(5) + 240)]
    return sim_class(strobes, resets, bits, profiles, [(0, True)], strobe(12) + 1500).run()


class ResetKeepsPeriods(ChannelSim):
    def clear(self):
        seen, current = getattr(self, "seen", {}), getattr(self, "current", None)
        super().clear()
        self.seen, self.current = seen, current


def check_reset_pairing(sim_class):
    sim = reset_run(sim_class)
    after = [(f.number, f.stored) for f in sim.fates if f.offered > 1000 + 512 * 5 + 240]
    assert after[:4] == [(4, False), (5, False), (6, True), (7, True)], after
    assert [kind for cycle, kind in sim.errors] == ["drop", "length", "drop"]
    blocks = [b for b in sim.blocks if b.first > 1000 + 512 * 5 + 240]
    assert blocks[0].block == 1 and len(blocks[0].words) == 1024
    for b in range(BINS):
        assert blocks[0].words[4 * b:4 * b + 4] == decode_bin([None, None, row(6, b), row(7, b)])


def test_reset_pairing():
    check_reset_pairing(ChannelSim)
    fails(check_reset_pairing, ResetKeepsPeriods)


# register timeline
def check_timeline(values):
    line = Timeline({})
    line.add(100, 200, "x", lambda v: v + 1, ("scheduler", 1))
    line.add(150, 300, "x", lambda v: v * 10, ("scheduler", 2))
    assert values(line, "x", 400, 500) == {10}
    assert values(line, "x", 0, 50) == {0}
    assert values(line, "x", 160, 170) == {0, 1, 10}
    line.add(250, 260, "x", lambda v: 7, ("ring", 5))
    assert values(line, "x", 400, 500) == {7, 70}


def test_timeline():
    check_timeline(lambda line, key, lo, hi: line.values(key, lo, hi))
    fails(check_timeline, lambda line, key, lo, hi: {line.values(key, lo, hi).pop()})


# generated vectors
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
LIMITS = {5: 32, 6: 32, 7: 128, 3: 1024, 4: 1024, 8: 64, 9: 64, 10: 64, 11: 64, 12: 16}
RECORDS = {"events.hex": (3, 4), "ring.hex": (4, 8), "expected_slots.hex": (12, 3)}
BLOCKS = {"samples.hex": (5, 512), "profiles.hex": (6, 256), "decoded.hex": (7, 1024)}


def data_lines(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("//"), path
    return [line.split() for line in lines[1:]]


def check_format(folder):
    header = [int(words[0], 16) for words in data_lines(folder / "header.hex")]
    import gen_cases
    assert header[0] == 1 and header[1] == gen_cases.package_lags()
    for word, limit in LIMITS.items():
        assert header[word] <= limit, (folder.name, word)
    records = dict(RECORDS)
    records.update({f"expected_dec{channel}.hex": (8 + channel, 1) for channel in range(4)})
    files = {name: data_lines(folder / name) for name in list(records) + list(BLOCKS)}
    for name, (word, width) in records.items():
        lines = files[name]
        assert len(lines) == header[word] + 1, (folder.name, name)
        assert all(len(line) == width for line in lines), (folder.name, name)
        assert all(int(w, 16) == 0xFFFFFFFF for w in lines[-1]), (folder.name, name)
    for name, (word, size) in BLOCKS.items():
        assert len(files[name]) == header[word] * size + 1, (folder.name, name)
    cycles = [int(line[0], 16) for line in files["events.hex"][:-1]]
    assert cycles == sorted(cycles) and cycles[-1] == header[2]


def case_folders():
    return sorted(p for p in CASES.iterdir() if p.is_dir())


def test_vector_format(tmp_path):
    import gen_cases
    folders = case_folders()
    assert [folder.name for folder in folders] == sorted(gen_cases.CASES)
    for folder in folders:
        check_format(folder)
    broken = tmp_path / "workload"
    broken.mkdir()
    for path in (CASES / "workload").iterdir():
        lines = path.read_text().splitlines()
        if path.name == "ring.hex":
            lines = lines[:-2] + lines[-1:]
        (broken / path.name).write_text("\n".join(lines) + "\n")
    fails(check_format, broken)


def check_same(generated, committed):
    for path in sorted(generated.rglob("*.hex")):
        assert path.read_bytes() == (committed / path.relative_to(generated)).read_bytes(), path.name


def test_vectors_are_current(tmp_path):
    import gen_cases
    fresh = tmp_path / "fresh"
    for name, make in gen_cases.CASES.items():
        case = make(gen_cases.package_lags())
        gen_cases.write_case(case, gen_cases.run_case(case), fresh)
    check_same(fresh, CASES)
    stale = tmp_path / "stale"
    for path in fresh.rglob("*.hex"):
        target = stale / path.relative_to(fresh)
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_bytes(path.read_bytes())
    data = (stale / "core_reset" / "decoded.hex").read_text().replace("\n0", "\n1", 1)
    (stale / "core_reset" / "decoded.hex").write_text(data)
    fails(check_same, fresh, stale)
