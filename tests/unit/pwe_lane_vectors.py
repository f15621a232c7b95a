#!/usr/bin/env python3
# ===========================================================================
# pwe_lane_vectors.py : job streams for the lane testbench
# ===========================================================================
"""Writes the sample streams of one lane over a pass 1 and a pass 2, with the
store accesses and frequency sum that the reference model expects.

stimulus.hex holds one 128-bit word per job sample: bit 127 first, 126
window, 123:118 tag, 117 clear_sums, 95:64 phase, 63:32 increment, 31:0
sample. The testbench streams the jobs of a pass back to back and then
flushes until the lane is idle. The other files are as for the estimator."""

import argparse
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(HERE))

from model.fft import fft_stream  # noqa: E402
from model.references import gold  # noqa: E402
from model.rotator import rotator  # noqa: E402
from pwe_estimator_vectors import CASES, Estimator  # noqa: E402

JOB_LENGTH = 1152
MARGIN = 64
FFT_N = 1024
LANE_ANTENNAS = (0, 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", choices=sorted(CASES), default="a")
    parser.add_argument("--out")
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected write, to see the testbench fail")
    args = parser.parse_args()
    case = dict(CASES[args.case], pass1_runs=1)
    out = pathlib.Path(args.out or ROOT / "build" / "unit" / ("pwe_lane_" + args.case))
    rng = random.Random(args.seed + ord(args.case))

    store = {(a, k, r): rng.getrandbits(64) for a in range(4) for k in range(3) for r in range(256)}
    start = dict(store)
    model = Estimator(case, store)

    words = []
    pass_jobs = []
    for pass2 in (False, True):
        inc = rng.getrandbits(32)
        frames = []
        tags = []
        for symbol in range(4):
            for antenna in LANE_ANTENNAS:
                phase = rng.getrandbits(32)
                tag = (1 << 5) | (int(pass2) << 4) | (symbol << 2) | antenna
                amplitude = rng.choice([300, 3000, 12000])
                samples = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                           for _ in range(JOB_LENGTH)]
                for p, (re, im) in enumerate(samples):
                    first = int(p == 0)
                    window = int(MARGIN <= p < MARGIN + FFT_N)
                    clear = int(first and not pass2 and symbol == 0 and antenna == LANE_ANTENNAS[0])
                    words.append((first << 127) | (window << 126) | (tag << 118) | (clear << 117)
                                 | (phase << 64) | (inc << 32) | ((im & 0xFFFF) << 16) | (re & 0xFFFF))
                window_samples = samples[MARGIN:MARGIN + FFT_N]
                frames.append(rotator(window_samples, (phase + MARGIN * inc) & 0xFFFFFFFF, inc))
                tags.append((pass2, symbol, antenna))
        pass_jobs.append(len(frames))
        for (pass2_tag, symbol, antenna), outputs in zip(tags, fft_stream(frames)):
            for n, y in enumerate(outputs):
                model.output(pass2_tag, symbol, antenna, n, y)

    if args.corrupt:
        antenna, bank, row, value = model.writes[len(model.writes) // 3]
        model.writes[len(model.writes) // 3] = (antenna, bank, row, value ^ 1)

    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stimulus.hex", "w") as f:
        for word in words:
            f.write("%032x\n" % word)
    with open(out / "config.hex", "w") as f:
        for value in (case["n_id"], case["mu"], case["prod_shift"]) + tuple(case["refmaps"]):
            f.write("%08x\n" % value)
    with open(out / "refbits.hex", "w") as f:
        for symbol in range(4):
            c = gold(case["seeds"][symbol], 2 * 1024)
            for tone in range(1024):
                f.write("%x\n" % (c[2 * tone] | (c[2 * tone + 1] << 1)))
    with open(out / "store.hex", "w") as f:
        for a in range(4):
            for k in range(3):
                for r in range(256):
                    f.write("%016x\n" % start[(a, k, r)])
    with open(out / "reads.hex", "w") as f:
        for antenna, bank, row in model.reads:
            f.write("%03x\n" % ((antenna << 10) | (bank << 8) | row))
    with open(out / "writes.hex", "w") as f:
        for antenna, bank, row, value in model.writes:
            f.write("%03x%016x\n" % ((antenna << 10) | (bank << 8) | row, value))
    with open(out / "sums.hex", "w") as f:
        for part in model.sums:
            f.write("%011x\n" % (part & ((1 << 42) - 1)))
    with open(out / "counts.hex", "w") as f:
        f.write("%08x\n%08x\n%08x\n%08x\n" % (pass_jobs[0], len(model.reads), len(model.writes),
                                              pass_jobs[1]))
    print("case %s: %d jobs, %d reads, %d writes, sums %d %d in %s"
          % (args.case, sum(pass_jobs), len(model.reads), len(model.writes),
             model.sums[0], model.sums[1], out))


if __name__ == "__main__":
    main()
