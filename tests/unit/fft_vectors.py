#!/usr/bin/env python3
# ===========================================================================
# fft_vectors.py : stimulus and expected outputs for the FFT testbench
# ===========================================================================

import argparse
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import fft                  # noqa: E402
from model.fixed import bitrev         # noqa: E402

FFT_N = 1024

# pipeline registers of the RTL, so a drain of FFT_N + PIPELINE advances is
# the shortest one after which a real frame is complete
PIPELINE = 23


# ---------------------------------------------------------------------------
# Frame-wise arithmetic as section 5.3 states it
# ---------------------------------------------------------------------------

COS = [round(16384 * math.cos(2 * math.pi * i / FFT_N)) for i in range(FFT_N)]
SIN = [round(16384 * math.sin(2 * math.pi * i / FFT_N)) for i in range(FFT_N)]


def sat(x, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, x))


def spec_frame(frame):
    """Outputs in order n, and the number of saturated twiddle results."""
    x = list(frame)
    clipped = 0
    for k in range(5):
        size = FFT_N >> (2 * k)
        half, quarter = size // 2, size // 4
        width = 16 + k

        # BF2I over blocks of size
        y = list(x)
        for base in range(0, FFT_N, size):
            for c in range(half):
                (ar, ai), (br, bi) = x[base + c], x[base + c + half]
                y[base + c] = (ar + br, ai + bi)
                y[base + c + half] = (ar - br, ai - bi)

        # BF2II over half blocks, -j on the last quarter
        x = list(y)
        for base in range(0, FFT_N, half):
            for c in range(quarter):
                ar, ai = y[base + c]
                br, bi = y[base + c + quarter]
                if (base + c + quarter) % size >= 3 * quarter:
                    br, bi = bi, -br
                x[base + c] = (ar + br, ai + bi)
                x[base + c + quarter] = (ar - br, ai - bi)

        # twiddle
        if k == 4:
            break
        for n in range(FFT_N):
            q, m = divmod(n % size, quarter)
            e = (m * (0, 2, 1, 3)[q] * 4 ** k) % FFT_N
            c, s = COS[e], SIN[e]
            xr, xi = x[n]
            yr = (xr * c + xi * s + (1 << 14)) >> 15
            yi = (xi * c - xr * s + (1 << 14)) >> 15
            x[n] = (sat(yr, width + 1), sat(yi, width + 1))
            clipped += (x[n] != (yr, yi))
    return x, clipped


def dft_error(frame, outputs):
    """Largest |16 Y - DFT| per component, over the largest bin magnitude."""
    reference = np.fft.fft(np.array([complex(r, i) for r, i in frame]))
    bins = np.zeros(FFT_N, dtype=complex)
    for n, (r, i) in enumerate(outputs):
        bins[bitrev(n)] = complex(r, i)
    error = 16 * bins - reference
    peak = max(np.max(np.abs(error.real)), np.max(np.abs(error.imag)))
    return peak, np.max(np.abs(reference))


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------

def tag_word(real, pass2=0, symbol=0, antenna=0):
    return (real << 5) | (pass2 << 4) | (symbol << 2) | antenna


def random_frame(rng, amplitude):
    values = rng.integers(-amplitude, amplitude, size=(FFT_N, 2), endpoint=False)
    return [(int(r), int(i)) for r, i in values]


def tone_frame(bin_number, amplitude):
    frame = []
    for n in range(FFT_N):
        phase = 2 * math.pi * bin_number * n / FFT_N
        frame.append((max(-32768, min(32767, round(amplitude * math.cos(phase)))),
                      max(-32768, min(32767, round(amplitude * math.sin(phase))))))
    return frame


def clipping_frame(rng):
    """Each group of four samples spaced by 256 adds up in one stage-0 output."""
    frame = [None] * FFT_N
    for m in range(FFT_N // 4):
        turn = int(rng.integers(0, 4))
        for group in range(4):
            r, i = 32767, 32767
            for _ in range((turn * group) % 4):
                r, i = -i, r
            frame[m + 256 * group] = (r, i)
    return frame


def build(rng):
    """List of (real, tag, samples) in input order."""
    full = 1 << 15
    drain = [(0, 0)] * (FFT_N + PIPELINE)
    return [
        (1, tag_word(1, 0, 0, 0), random_frame(rng, full)),
        (1, tag_word(1, 0, 0, 2), [(-full, -full)] * FFT_N),
        (1, tag_word(1, 0, 1, 0), tone_frame(37, 32767)),
        (1, tag_word(1, 1, 1, 2), [((-full if n & 1 else full - 1), (full - 1 if n & 2 else -full))
                                   for n in range(FFT_N)]),
        (0, tag_word(0, 0, 3, 2), drain),
        (1, tag_word(1, 1, 2, 1), random_frame(rng, 16384)),
        (1, tag_word(1, 0, 0, 1), clipping_frame(rng)),
        (1, tag_word(1, 1, 3, 3), tone_frame(-300, 23170)),
        (0, tag_word(0, 1, 0, 1), drain),
        (0, tag_word(0, 0, 2, 3), random_frame(rng, full)[:300]),
        (1, tag_word(1, 0, 2, 2), random_frame(rng, 2000)),
        (0, tag_word(0, 1, 3, 3), drain + [(0, 0)] * 100),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit", "fft"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip bit 0 of the real part of this expected output")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    frames = build(rng)
    os.makedirs(args.out, exist_ok=True)

    # model against the spec's arithmetic and against a floating-point DFT
    expected = []
    mismatches = 0
    for number, (real, tag, samples) in enumerate(frames):
        if not real:
            continue
        outputs = fft.fft_frame(samples)
        own, clipped = spec_frame(samples)
        if own != list(outputs):
            mismatches += 1
            first = next(n for n in range(FFT_N) if own[n] != outputs[n])
            print("frame %d: model and spec differ first at n = %d (%s against %s)"
                  % (number, first, outputs[first], own[first]))
        peak, largest = dft_error(samples, outputs)
        print("frame %2d: tag %02x, largest bin %9.0f, peak |16 Y - DFT| %6.1f, %4d clipped"
              % (number, tag, largest, peak, clipped))
        for n, (yr, yi) in enumerate(outputs):
            expected.append((tag, n, yr, yi))
    if mismatches:
        print("model and spec differ in %d frames" % mismatches)
        sys.exit(1)

    if 0 <= args.corrupt < len(expected):
        tag, n, yr, yi = expected[args.corrupt]
        expected[args.corrupt] = (tag, n, yr ^ 1, yi)
        print("expected output %d corrupted" % args.corrupt)

    # one line an advance: start, tag, re, im
    with open(os.path.join(args.out, "fft_in.txt"), "w") as stream:
        for real, tag, samples in frames:
            for n, (xr, xi) in enumerate(samples):
                stream.write("%x %02x %04x %04x\n" % (int(n == 0), tag, xr & 0xFFFF, xi & 0xFFFF))

    # one line an output of a real frame: tag, index, re, im
    with open(os.path.join(args.out, "fft_expect.txt"), "w") as stream:
        for tag, n, yr, yi in expected:
            stream.write("%02x %03x %06x %06x\n" % (tag, n, yr & 0x3FFFFF, yi & 0x3FFFFF))

    print("%d advances, %d expected outputs in %s"
          % (sum(len(f[2]) for f in frames), len(expected), args.out))


if __name__ == "__main__":
    main()
