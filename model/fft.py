# ===========================================================================
# fft.py : 1024-point radix-2^2 SDF FFT, stage by stage
# ===========================================================================

from .fixed import bitrev, round_k, sat
from .tables import COS, SIN

FFT_N = 1024
STAGES = 5
INPUT_BITS = 16
OUTPUT_BITS = 22

# advances from a frame's local index 0 to its output number 0, without
# pipeline registers
LATENCY = sum(3 * (FFT_N >> (2 * k)) // 4 for k in range(STAGES))

TWIDDLE_ORDER = (0, 2, 1, 3)


class DelayLine:
    """Circular buffer of fixed length, one read and one write per advance."""

    def __init__(self, length):
        self.re = [0] * length
        self.im = [0] * length

    def swap(self, index, re, im):
        old = (self.re[index], self.im[index])
        self.re[index] = re
        self.im[index] = im
        return old


class Stage:
    """BF2I, BF2II and twiddle multiplier of stage k, own local counters."""

    def __init__(self, k):
        self.k = k
        self.size = FFT_N >> (2 * k)
        self.half = self.size // 2
        self.quarter = self.size // 4
        self.width = INPUT_BITS + k
        self.line1 = DelayLine(self.half)
        self.line2 = DelayLine(self.quarter)
        self.count1 = 0
        self.count2 = (-self.half) % self.size
        self.count3 = (-self.half - self.quarter) % self.size
        self.max_abs = 0

    def bf2i(self, xr, xi):
        c = self.count1
        self.count1 = (c + 1) % self.size
        slot = c % self.half
        zr, zi = self.line1.re[slot], self.line1.im[slot]
        if c < self.half:
            self.line1.swap(slot, xr, xi)
            return zr, zi
        self.line1.swap(slot, zr - xr, zi - xi)
        return zr + xr, zi + xi

    def bf2ii(self, xr, xi):
        c = self.count2
        self.count2 = (c + 1) % self.size

        # trivial twiddle -j
        if c >= 3 * self.quarter:
            xr, xi = xi, -xr

        slot = c % self.quarter
        zr, zi = self.line2.re[slot], self.line2.im[slot]
        if c % self.half < self.quarter:
            self.line2.swap(slot, xr, xi)
            return zr, zi
        self.line2.swap(slot, zr - xr, zi - xi)
        return zr + xr, zi + xi

    def twiddle(self, xr, xi):
        c = self.count3
        self.count3 = (c + 1) % self.size
        if self.k == STAGES - 1:
            return xr, xi
        q, m = divmod(c, self.quarter)
        exponent = (m * TWIDDLE_ORDER[q] * (4 ** self.k)) % FFT_N
        cos, sin = COS[exponent], SIN[exponent]
        yr = sat(round_k(xr * cos + xi * sin, 15), self.width + 1)
        yi = sat(round_k(xi * cos - xr * sin, 15), self.width + 1)
        return yr, yi

    def advance(self, xr, xi):
        xr, xi = self.bf2i(xr, xi)
        xr, xi = self.bf2ii(xr, xi)
        self.max_abs = max(self.max_abs, abs(xr), abs(xi))
        return self.twiddle(xr, xi)


class Pipeline:
    """The five stages in series. One call of advance is one advance."""

    def __init__(self):
        self.stages = [Stage(k) for k in range(STAGES)]

    def advance(self, xr, xi):
        for stage in self.stages:
            xr, xi = stage.advance(xr, xi)
        return xr, xi


def fft_stream(frames):
    """Run frames back to back through one pipeline, then drain with zeros.

    Returns one list of 1,024 (re, im) outputs per frame in output order n.
    """
    pipeline = Pipeline()
    stream = [sample for frame in frames for sample in frame]
    for frame in frames:
        if len(frame) != FFT_N:
            raise ValueError("frame length %d" % len(frame))
    for xr, xi in stream:
        if not (-(1 << 15) <= xr < (1 << 15) and -(1 << 15) <= xi < (1 << 15)):
            raise ValueError("FFT input exceeds 16 bits")
    stream += [(0, 0)] * LATENCY
    outputs = [pipeline.advance(xr, xi) for xr, xi in stream]
    return [outputs[LATENCY + f * FFT_N:LATENCY + (f + 1) * FFT_N] for f in range(len(frames))]


def fft_frame(x):
    """Outputs of one frame in output order n (bin bitrev10(n))."""
    return fft_stream([list(x)])[0]


def by_bin(outputs):
    """Reorder one frame's outputs from output order to bin order."""
    bins = [None] * FFT_N
    for n, value in enumerate(outputs):
        bins[bitrev(n)] = value
    return bins


def fft_bins(x):
    return by_bin(fft_frame(x))
