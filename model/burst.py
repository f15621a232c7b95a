# ===========================================================================
# burst.py : four-antenna synchronization burst synthesizer
# ===========================================================================

import math
from dataclasses import dataclass, field

import numpy as np

from .chstore import tone_bin
from .references import (KIND_QPSK, SYNC_FIRST, SYNC_LENGTH, TONES, has_reference,
                         qpsk_signs, refmap_fields, pss, sss)

SAMPLE_RATE = 30.72e6
FFT_N = 1024
BURST_LENGTH = 4608
ANTENNAS = 4
SYMBOLS = 4
BURST_START = 72
NORMAL_PREFIX = 72
LONG_PREFIX = 88
WINDOW_LEAD = 36
TARGET_RMS = 5000.0
PAD = 1024


@dataclass
class BurstSpec:
    n_id: int = 301
    seeds: tuple = (0x1234567, 0x2345678, 0x3456789, 0x456789A)
    refmaps: tuple = (0x01, 0x03, 0x02, 0x03)
    long_prefix: bool = False
    delay: int = 0
    cfo_hz: float = 0.0
    paths: list = None
    snr_db: float = None
    rms: float = TARGET_RMS
    seed: int = 1


@dataclass
class Burst:
    spec: BurstSpec
    samples: np.ndarray
    symbol_starts: list
    prefixes: list
    grid: np.ndarray
    unit: float
    paths: list
    clipped: int
    rms: float
    stats: dict = field(default_factory=dict)

    def positions(self):
        """Samples [p][a] = (I, Q) as the engine model takes them."""
        return [[(int(self.samples[p, a].real), int(self.samples[p, a].imag))
                  for a in range(ANTENNAS)] for p in range(BURST_LENGTH)]

    def nominal_windows(self):
        """Window starts 36 samples before the end of each prefix at zero delay."""
        return tuple(start + prefix - WINDOW_LEAD
                     for start, prefix in zip(self.symbol_starts, self.prefixes))

    def expected_channel(self, antenna, window_offset):
        """Expected product Z of every tone for a window that starts
        window_offset samples after the end of the prefix of the delayed signal
        path at delay 0, in FFT output units."""
        bins = np.array([((t - 306 + FFT_N // 2) % FFT_N) - FFT_N // 2 for t in range(TONES)])
        response = np.zeros(TONES, dtype=complex)
        for delay, gain in self.paths[antenna]:
            total = self.spec.delay + delay
            response += gain * np.exp(2j * np.pi * bins * (window_offset - total) / FFT_N)
        return 32 * self.unit * response


def random_qpsk(rng, count):
    return ((2 * rng.integers(0, 2, count) - 1) + 1j * (2 * rng.integers(0, 2, count) - 1)) / math.sqrt(2)


def not_matching(rng, reference):
    """QPSK values that differ from the reference on every tone."""
    turns = rng.integers(1, 4, len(reference))
    return reference * (1j ** turns)


def symbol_grid(spec, rng):
    """Transmitted value of every tone of every symbol, |value| = 1."""
    grid = np.zeros((SYMBOLS, TONES), dtype=complex)
    sync = slice(SYNC_FIRST, SYNC_FIRST + SYNC_LENGTH)
    for symbol in range(SYMBOLS):
        grid[symbol] = random_qpsk(rng, TONES)
    grid[0, sync] = pss(spec.n_id)
    grid[2, sync] = sss(spec.n_id)
    for symbol in (1, 3):
        if refmap_fields(spec.refmaps[symbol])[0] != KIND_QPSK:
            continue
        gold = np.array([complex(a, b) for a, b in qpsk_signs(spec.seeds[symbol])]) / math.sqrt(2)
        marked = np.array([has_reference(spec.refmaps[symbol], t) for t in range(TONES)])
        grid[symbol, marked] = gold[marked]
        grid[symbol, ~marked] = not_matching(rng, gold[~marked])
    return grid


def default_paths(rng, count=1, spacing=20):
    """Per antenna: path delays 0, spacing, ... with equal power and random phase."""
    paths = []
    for _ in range(ANTENNAS):
        magnitude = rng.uniform(0.7, 1.0) / math.sqrt(count)
        paths.append([(k * spacing, magnitude * np.exp(2j * np.pi * rng.uniform()))
                      for k in range(count)])
    return paths


def synthesize(spec):
    rng = np.random.default_rng(spec.seed)
    grid = symbol_grid(spec, rng)
    paths = spec.paths if spec.paths is not None else default_paths(rng)

    # transmitted symbols with prefixes, at unit tone amplitude
    prefixes = [LONG_PREFIX if spec.long_prefix and s == 0 else NORMAL_PREFIX for s in range(SYMBOLS)]
    starts = []
    position = BURST_START
    for prefix in prefixes:
        starts.append(position)
        position += prefix + FFT_N
    transmitted = np.zeros(BURST_LENGTH + 2 * PAD, dtype=complex)
    for symbol in range(SYMBOLS):
        spectrum = np.zeros(FFT_N, dtype=complex)
        for tone in range(TONES):
            spectrum[tone_bin(tone)] = grid[symbol, tone]
        useful = np.fft.ifft(spectrum) * FFT_N
        begin = PAD + starts[symbol]
        length = prefixes[symbol] + FFT_N
        transmitted[begin:begin + length] = useful[(np.arange(length) - prefixes[symbol]) % FFT_N]

    # channel, timing offset and frequency offset
    p = np.arange(BURST_LENGTH)
    received = np.zeros((BURST_LENGTH, ANTENNAS), dtype=complex)
    for antenna in range(ANTENNAS):
        for delay, gain in paths[antenna]:
            total = spec.delay + delay
            if abs(total) >= PAD:
                raise ValueError("delay %d beyond the synthesizer's padding" % total)
            received[:, antenna] += gain * transmitted[PAD - total:PAD - total + BURST_LENGTH]
    received *= np.exp(2j * np.pi * spec.cfo_hz * p / SAMPLE_RATE)[:, None]

    # level, noise and 16-bit samples
    active = np.abs(received).sum(axis=1) > 0
    level = np.sqrt(np.mean(np.abs(received[active]) ** 2) / 2)
    unit = spec.rms / level
    received *= unit
    if spec.snr_db is not None:
        sigma = spec.rms / 10 ** (spec.snr_db / 20)
        received += sigma * (rng.standard_normal(received.shape) + 1j * rng.standard_normal(received.shape))
    rounded = np.round(received.real) + 1j * np.round(received.imag)
    clipped = int(np.sum(np.abs(rounded.real) > 32767) + np.sum(np.abs(rounded.imag) > 32767)
                  + np.sum(rounded.real < -32768) + np.sum(rounded.imag < -32768))
    samples = np.clip(rounded.real, -32768, 32767) + 1j * np.clip(rounded.imag, -32768, 32767)
    peak = max(np.max(np.abs(samples.real)), np.max(np.abs(samples.imag)))
    return Burst(spec, samples, starts, prefixes, grid, unit, paths, clipped, spec.rms,
                 {"peak": float(peak)})
