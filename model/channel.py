"""Channelizer output for the test cases: QPSK bursts, noise and arrival order."""

import heapq
import math

import numpy as np

SAMPLES_PER_SYMBOL = 4
ROLL_OFF = 0.35
PULSE_SPAN = 8
CLOCK_MHZ = 115.0
NOMINAL_RATE_MSYM = 3.5
QUARTER_SCALE = 512.0


def sample_period(rate_msym):
    return CLOCK_MHZ / (SAMPLES_PER_SYMBOL * rate_msym)


def rrc_pulse():
    sps = SAMPLES_PER_SYMBOL
    beta = ROLL_OFF
    taps = []
    for n in range(-PULSE_SPAN * sps, PULSE_SPAN * sps + 1):
        t = n / sps
        if n == 0:
            value = 1.0 + beta * (4.0 / math.pi - 1.0)
        elif abs(abs(4.0 * beta * t) - 1.0) < 1e-12:
            value = (beta / math.sqrt(2.0)) * (
                (1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * beta))
                + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * beta)))
        else:
            value = (math.sin(math.pi * t * (1.0 - beta))
                     + 4.0 * beta * t * math.cos(math.pi * t * (1.0 + beta))) / (
                math.pi * t * (1.0 - (4.0 * beta * t) ** 2))
        taps.append(value)
    taps = np.array(taps)
    return taps / math.sqrt(np.sum(taps ** 2))


PULSE = rrc_pulse()


def uw_symbols(word):
    """QPSK symbols of the 64-bit UW register pair, {UW_HI, UW_LO}."""
    symbols = []
    for m in range(32):
        i_sign = (word >> (2 * m)) & 1
        q_sign = (word >> (2 * m + 1)) & 1
        symbols.append(complex(1 - 2 * i_sign, 1 - 2 * q_sign))
    return np.array(symbols)


class Track:
    """Complex baseband of one carrier on its own sample grid, before quantisation."""

    def __init__(self, rng, length, noise_sigma):
        self.rng = rng
        self.noise_sigma = noise_sigma
        self.values = (rng.normal(0.0, noise_sigma, length)
                       + 1j * rng.normal(0.0, noise_sigma, length))
        self.slots = np.zeros(length, dtype=bool)
        self.bursts = []

    def add_burst(self, start, data_symbols, uw, amplitude, offset, phase, timing_phase,
                  lead_symbols=0, weak_symbols=0, weak_gain=1.0, step_symbol=0, step_phase=0.0):
        """Symbol k peaks at sample start + timing_phase + 4k; offset is in units of Rs.

        The unique word follows lead_symbols of random data, the first weak_symbols symbols
        are sent at weak_gain times the amplitude, and symbols from step_symbol on are turned
        by step_phase.
        """
        data = ((1 - 2 * self.rng.integers(0, 2, data_symbols))
                + 1j * (1 - 2 * self.rng.integers(0, 2, data_symbols)))
        lead = np.zeros(0, dtype=complex)
        if lead_symbols:
            lead = ((1 - 2 * self.rng.integers(0, 2, lead_symbols))
                    + 1j * (1 - 2 * self.rng.integers(0, 2, lead_symbols)))
        symbols = np.concatenate([lead, uw, data])
        gains = np.ones(len(symbols), dtype=complex)
        gains[:weak_symbols] = weak_gain
        if step_symbol:
            gains[step_symbol:] *= np.exp(1j * step_phase)
        sps = SAMPLES_PER_SYMBOL
        span = PULSE_SPAN * sps
        length = len(symbols) * sps + 2 * span
        shaped = np.zeros(length, dtype=complex)
        for k, symbol in enumerate(symbols):
            shaped[k * sps:k * sps + len(PULSE)] += symbol * gains[k] * PULSE
        first = start + timing_phase - span
        n = np.arange(length) + first
        rotation = np.exp(1j * (2.0 * math.pi * offset * (n - start) / sps + phase))
        # unit-energy pulse and one symbol per four samples give a quarter of the symbol power
        shaped = shaped * rotation * amplitude * 2.0
        low = max(first, 0)
        high = min(first + length, len(self.values))
        self.values[low:high] += shaped[low - first:high - first]
        snr_db = 10.0 * math.log10(amplitude ** 2 / self.noise_sigma ** 2)
        self.bursts.append(dict(start=start, symbols=len(symbols), amplitude=amplitude,
                                offset=offset, phase=phase, timing_phase=timing_phase,
                                snr_db=snr_db, lead_symbols=lead_symbols,
                                weak_symbols=weak_symbols, step_symbol=step_symbol))

    def quantised(self):
        i = np.clip(np.round(self.values.real), -2048, 2047).astype(int)
        q = np.clip(np.round(self.values.imag), -2048, 2047).astype(int)
        return i, q


def random_burst(rng, track, start, data_symbols, uw):
    """A burst within 3 dB of a quarter of full scale (per-component RMS amplitude)."""
    amplitude = QUARTER_SCALE * 10.0 ** (rng.uniform(-3.0, 3.0) / 20.0)
    offset = rng.uniform(-0.98, 0.98) / 8.0
    phase = rng.uniform(0.0, 2.0 * math.pi)
    timing_phase = int(rng.integers(0, 4))
    track.add_burst(start, data_symbols, uw, amplitude, offset, phase, timing_phase)


def noise_sigma_for(rng):
    """Noise floor 18-22 dB under a quarter-scale burst, so bursts land at 15-25 dB."""
    return QUARTER_SCALE / 10.0 ** (rng.uniform(18.0, 22.0) / 20.0)


def schedule(releases, first_cycle=0):
    """Earliest-release-first arrival, one sample per cycle.

    releases[c] is the list of release times (cycles, nondecreasing) of carrier c.
    Returns a dict cycle -> (carrier, sample index).
    """
    heap = []
    for c, times in enumerate(releases):
        if times:
            heapq.heappush(heap, (times[0], c, 0))
    placed = {}
    cycle = first_cycle
    while heap:
        release, c, k = heap[0]
        if release > cycle:
            cycle = int(math.ceil(release))
        heapq.heappop(heap)
        placed[cycle] = (c, k)
        if k + 1 < len(releases[c]):
            heapq.heappush(heap, (releases[c][k + 1], c, k + 1))
        cycle += 1
    return placed


def nominal_releases(rng, count, period, start, jitter=3.0):
    base = start + period * np.arange(count)
    return list(base + rng.uniform(0.0, jitter, count))


def varied_burst(rng, track, start, symbols, uw, amplitude, lead_symbols=0, weak_symbols=0,
                 step_symbol=0, weak_amplitude=24.0):
    """A burst of the given amplitude, with its offset anywhere in +-Rs/8.

    A fifth of the bursts have their offset within 5% of an edge of the range. A phase step,
    when asked for, is an eighth of a turn, which turns the fourth power by half a turn.
    """
    if rng.random() < 0.2:
        offset = (1 - 2 * int(rng.integers(0, 2))) * rng.uniform(0.95, 1.0) / 8.0
    else:
        offset = rng.uniform(-1.0, 1.0) / 8.0
    phase = rng.uniform(0.0, 2.0 * math.pi)
    timing_phase = int(rng.integers(0, 4))
    track.add_burst(start, symbols - lead_symbols - len(uw), uw, amplitude, offset, phase,
                    timing_phase, lead_symbols, weak_symbols, min(1.0, weak_amplitude / amplitude),
                    step_symbol, math.pi / 4.0)
