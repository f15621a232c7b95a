#!/usr/bin/env python3
# ===========================================================================
# pwe_rotator_vectors.py : random vectors for the rotator testbench
# ===========================================================================
"""Writes stimulus and expected outputs of the rotator testbench.

stimulus.hex holds one 128-bit word per cycle: flags (bit 120 valid, bit 121
first), side band in 119:112, phase in 111:80, increment in 79:48, I in 31:16
and Q in 15:0. expected.hex holds one 64-bit word per valid input: side band
in 39:32, I in 31:16 and Q in 15:0."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.rotator import rotate  # noqa: E402


def sample(rng):
    pick = rng.random()
    if pick < 0.05:
        return rng.choice([-32768, 32767, 0, -1])
    return rng.randint(-32768, 32767)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "build" / "unit" / "pwe_rotator"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=40)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected value, to see the testbench fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    stimulus = []
    expected = []
    phase = 0
    for job in range(args.jobs):
        start = rng.getrandbits(32)
        inc = rng.getrandbits(32)
        if job % 4 == 0:
            inc = rng.choice([0, 1 << 22, (1 << 32) - (1 << 22), 0x80000000, 0x7FFFFFFF])
        length = rng.randint(1, 300)
        first = True
        while length:
            if rng.random() < 0.1:
                stimulus.append((0, 0, 0, rng.getrandbits(32), inc, sample(rng), sample(rng)))
                continue
            phase = start if first else (phase + inc) & 0xFFFFFFFF
            re = sample(rng)
            im = sample(rng)
            side = rng.getrandbits(8)
            stimulus.append((1, int(first), side, start if first else rng.getrandbits(32), inc, re, im))
            yr, yi = rotate(re, im, phase)
            assert -32768 <= yr < 32768 and -32768 <= yi < 32768
            expected.append((side, yr, yi))
            first = False
            length -= 1

    if args.corrupt:
        side, yr, yi = expected[len(expected) // 2]
        expected[len(expected) // 2] = (side, yr ^ 1, yi)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stimulus.hex", "w") as f:
        for valid, first, side, phase_in, inc, re, im in stimulus:
            word = ((first << 121) | (valid << 120) | (side << 112) | (phase_in << 80)
                    | (inc << 48) | ((re & 0xFFFF) << 16) | (im & 0xFFFF))
            f.write("%032x\n" % word)
    with open(out / "expected.hex", "w") as f:
        for side, yr, yi in expected:
            f.write("%016x\n" % ((side << 32) | ((yr & 0xFFFF) << 16) | (yi & 0xFFFF)))
    with open(out / "counts.hex", "w") as f:
        f.write("%08x\n%08x\n" % (len(stimulus), len(expected)))
    print("%d cycles, %d samples in %s" % (len(stimulus), len(expected), out))


if __name__ == "__main__":
    main()
