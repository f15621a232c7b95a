# ===========================================================================
# test_fft.py : FFT model against a floating-point DFT
# ===========================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import fft                                  # noqa: E402
from model.fixed import bitrev                         # noqa: E402
from model.tables import COS, SIN, quarter_wave_check  # noqa: E402
from model.testing import run_tests                    # noqa: E402

# Bound on |16 Y - DFT| per component, in input LSB. The fixed part is
# mostly the bias of round-half-up at the trivial twiddles, which adds up
# coherently near bin 0. The scaled part is the 14-bit coefficients.
ERROR_FIXED = 400
ERROR_SCALED = 2.0 ** -15
ERROR_RMS = 32

# a rotator output never exceeds 23,170 in magnitude
ROTATOR_RANGE = 16384


def random_frame(rng, amplitude=ROTATOR_RANGE):
    values = rng.integers(-amplitude - 1, amplitude + 1, size=(fft.FFT_N, 2))
    return [(int(r), int(i)) for r, i in values]


def dft_error(frame):
    """Peak error over its bound, and rms error, of 16 Y against the DFT."""
    x = np.array([complex(r, i) for r, i in frame])
    reference = np.fft.fft(x)
    y = np.array([complex(r, i) for r, i in fft.fft_bins(frame)])
    error = 16 * y - reference
    peak = max(np.max(np.abs(error.real)), np.max(np.abs(error.imag)))
    bound = ERROR_FIXED + ERROR_SCALED * np.max(np.abs(reference))
    rms = np.sqrt(np.mean(np.abs(error) ** 2) / 2)
    return peak / bound, rms, peak


def test_tables():
    assert quarter_wave_check()
    assert COS[0] == 16384 and SIN[0] == 0 and SIN[256] == 16384 and COS[256] == 0


def test_latency():
    assert fft.LATENCY == 1023


def test_bitrev_banks():
    for n in range(fft.FFT_N):
        assert bitrev(n) % 3 == (2 * n) % 3


def test_random_frames():
    rng = np.random.default_rng(1)
    worst_ratio, worst_rms, worst_peak = 0.0, 0.0, 0.0
    for amplitude in (ROTATOR_RANGE, 4096, 256):
        for _ in range(4):
            ratio, rms, peak = dft_error(random_frame(rng, amplitude))
            worst_ratio = max(worst_ratio, ratio)
            worst_rms = max(worst_rms, rms)
            worst_peak = max(worst_peak, peak)
    print("random frames: peak error %.0f (%.2f of bound), rms error %.1f"
          % (worst_peak, worst_ratio, worst_rms))
    assert worst_ratio <= 1.0
    assert worst_rms <= ERROR_RMS


def test_tones_and_impulse():
    n = np.arange(fft.FFT_N)
    for k in (0, 1, 5, 300, 511, 512, 700, 1023):
        phase = 2 * np.pi * k * n / fft.FFT_N
        frame = [(int(round(16000 * np.cos(p))), int(round(16000 * np.sin(p)))) for p in phase]
        ratio, _, peak = dft_error(frame)
        assert ratio <= 1.0, (k, peak)
        bins = fft.fft_bins(frame)
        assert abs(bins[k][0] - 16000 * 64) <= 16 and abs(bins[k][1]) <= 16, (k, bins[k])
    impulse = [(0, 0)] * fft.FFT_N
    impulse[0] = (32767, -32768)
    bins = fft.fft_bins(impulse)
    assert all(abs(r - 2048) <= 1 and abs(i + 2048) <= 1 for r, i in bins)


def test_extremes_saturate_safely():
    # every input at the negative limit puts the whole energy in bin 0
    frame = [(-32768, -32768)] * fft.FFT_N
    bins = fft.fft_bins(frame)
    assert bins[0] == (-(1 << 21), -(1 << 21))
    assert all(value == (0, 0) for value in bins[1:])


def test_frames_independent():
    rng = np.random.default_rng(2)
    frames = [random_frame(rng) for _ in range(3)]
    joined = fft.fft_stream(frames)
    for frame, outputs in zip(frames, joined):
        assert outputs == fft.fft_frame(frame)


def test_output_width():
    rng = np.random.default_rng(3)
    for value in fft.fft_frame(random_frame(rng)):
        assert all(-(1 << 21) <= part < (1 << 21) for part in value)


if __name__ == "__main__":
    run_tests(globals(), sys.argv[1:])
