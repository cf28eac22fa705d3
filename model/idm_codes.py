# Gold codes, lag windows and the correlator of one channel
from functools import reduce
from operator import xor

import numpy as np

CHIPS = 512
PERIOD = 511


def m_sequence(seed, taps):
    bits = [(seed >> i) & 1 for i in range(9)]
    while len(bits) < CHIPS:
        i = len(bits) - 9
        bits.append(reduce(xor, [bits[i + t] for t in taps]))
    return bits


def sequence_a(seed):
    return m_sequence(seed, (4, 0))


def sequence_b(seed):
    return m_sequence(seed, (6, 4, 3, 0))


def gold_chips(seed1, seed2):
    a = sequence_a(seed1)
    b = sequence_b(seed2)
    chips = np.array([a[i] ^ b[i] for i in range(PERIOD)] + [a[0] ^ b[0]], dtype=np.int8)
    return chips


def windows(lags):
    return (CHIPS + lags - 1) // lags


def window_start(window, lags):
    return (lags * window) % CHIPS


def window_zero_taps(chips, lags):
    taps = [int(chips[0]), int(chips[0])]
    taps += [int(chips[CHIPS - k]) for k in range(2, lags)]
    return taps[:lags]


def lag_matrix(chips, w, lags):
    n = np.arange(CHIPS)
    k = np.arange(lags)[:, None]
    index = (n[None, :] - w - k) % CHIPS
    return 1 - 2 * chips[index].astype(np.int64)


def accumulate(samples, chips, w, lags):
    """Return the I and Q sums, shape (4, lags) each, for one code and one period."""
    signs = lag_matrix(chips, w, lags)
    sums = signs @ samples.astype(np.int64)
    return sums[:, 0::2].T, sums[:, 1::2].T


def magnitude(i_sum, q_sum):
    a = np.abs(i_sum)
    b = np.abs(q_sum)
    return np.maximum(a, b) + np.minimum(a, b) // 2


def channel_magnitudes(samples, chips, w, lags):
    i_sum, q_sum = accumulate(samples, chips, w, lags)
    return magnitude(i_sum, q_sum)


class TapGenerator:
    """Chip-by-chip copy of one code's generator, tap register and shadow."""

    def __init__(self, seed1, seed2, lags, zero_from_seeds=True):
        self.seed1 = seed1
        self.seed2 = seed2
        self.lags = lags
        self.zero_from_seeds = zero_from_seeds
        self.chips = gold_chips(seed1, seed2)
        self.shadow = None

    def seed_state(self):
        a = [(self.seed1 >> i) & 1 for i in range(9)]
        b = [(self.seed2 >> i) & 1 for i in range(9)]
        return (a, b, 0)

    def step(self, state):
        a, b, index = state
        if index == PERIOD:
            return (a, b, 0)
        a = a[1:] + [a[4] ^ a[0]]
        b = b[1:] + [b[6] ^ b[4] ^ b[3] ^ b[0]]
        return (a, b, index + 1)

    def run_period(self, window):
        """Yield the tap register (list of chips, tap 0 first) at every chip of a period."""
        w = window_start(window, self.lags)
        if window == 0 and (self.zero_from_seeds or self.shadow is None):
            state = self.seed_state()
            taps = window_zero_taps(self.chips, self.lags)
        else:
            state, taps = self.shadow
        for n in range(CHIPS):
            if n > 0:
                state = self.step(state)
                a, b, _ = state
                taps = [a[0] ^ b[0]] + taps[:-1]
            if n == CHIPS - self.lags:
                self.shadow = (state, list(taps))
            yield n, w, taps
