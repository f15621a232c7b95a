#!/usr/bin/env python3
# ===========================================================================
# pwe_solver_vectors.py : store images and results for the solver test
# ===========================================================================
"""Writes solver test cases from the reference model: the configuration,
the lane frequency sums, the stored PSS and SSS products and the expected
angles and results."""

import argparse
import cmath
import math
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import estimator as est                      # noqa: E402
from model.chstore import ChannelStore, tone_address    # noqa: E402
from model.fixed import wrap                            # noqa: E402
from model.solver import cordic, solver                 # noqa: E402

SYNC_FIRST = 243
SYNC_LENGTH = 127
SUM_BITS = 42
DEFAULT_WINDOWS = [108, 1204, 2300, 3396]


def timing_sum(store, prod_shift):
    total = (0, 0)
    for antenna in range(4):
        for sss in (False, True):
            values = [store.read(antenna, *tone_address(SYNC_FIRST + n, sss=sss))
                      for n in range(SYNC_LENGTH)]
            operands = [est.operand(v, prod_shift) for v in values]
            for n in range(SYNC_LENGTH - 1):
                total = est.accumulate(total, est.conj_product(operands[n], operands[n + 1]))
    return total


def random_sum(rng):
    kind = rng.random()
    if kind < 0.1:
        return rng.choice([-(1 << 41), (1 << 41) - 1, 0, -1, 1])
    bits = rng.randint(1, SUM_BITS - 1)
    return rng.randint(-(1 << bits), (1 << bits) - 1)


def random_windows(rng, case):
    if case % 4 == 0:
        return list(DEFAULT_WINDOWS)
    return sorted(rng.sample(range(64, 3521), 4))


def fill_store(rng, store, case):
    """PSS and SSS products with a phase slope over the tones."""
    slope = rng.uniform(-math.pi, math.pi)
    scale = 2 ** rng.uniform(4, 31)
    noise = rng.uniform(0, 0.5)
    for antenna in range(4):
        for sss in (False, True):
            start = rng.uniform(-math.pi, math.pi)
            for n in range(SYNC_LENGTH):
                value = cmath.exp(1j * (start + n * slope))
                value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
                value *= scale
                if case % 7 == 3:
                    value = complex(rng.randint(-(1 << 31), (1 << 31) - 1),
                                    rng.randint(-(1 << 31), (1 << 31) - 1))
                part = (max(-(1 << 31), min((1 << 31) - 1, int(value.real))),
                        max(-(1 << 31), min((1 << 31) - 1, int(value.imag))))
                store.write(antenna, *tone_address(SYNC_FIRST + n, sss=sss), part)


# lanes of the RTL, whose sums the bench drives
LANES = int(re.search(r"localparam int LANES\s*=\s*(\d+)",
                      (ROOT / "rtl" / "pwe_pkg.sv").read_text()).group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path,
                        default=ROOT / "build" / "unit" / "pwe_solver_vectors.txt")
    parser.add_argument("--cases", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = ["%d" % args.cases]
    for case in range(args.cases):
        store = ChannelStore()
        fill_store(rng, store, case)
        prod_shift = rng.randint(0, 15) if case % 3 else 2
        guard = rng.randint(0, 511) if case % 5 else 36
        windows = random_windows(rng, case)
        lanes = [(random_sum(rng), random_sum(rng)) for _ in range(2)]
        lanes = lanes[:LANES] + [(0, 0)] * (2 - LANES)
        f_sum = est.accumulate(est.accumulate((0, 0), lanes[0]), lanes[1])
        t_sum = timing_sum(store, prod_shift)
        result = solver(t_sum, f_sum, guard, windows)
        assert result["angle_t"] == cordic(*t_sum)

        mask = (1 << SUM_BITS) - 1
        lines.append("%x %x %s" % (prod_shift, guard, " ".join("%x" % w for w in windows)))
        lines.append(" ".join("%011x %011x" % (re & mask, im & mask) for re, im in lanes))
        for (antenna, bank, row), value in sorted(store.cells.items()):
            lines.append("%x %x %02x %016x" % (antenna, bank, row, ChannelStore.word(value)))
        lines.append("%04x %04x %04x %04x %08x %x" % (
            result["angle_t"] & 0xFFFF, result["angle_f"] & 0xFFFF,
            result["delay"] & 0xFFFF, result["shift"] & 0xFFFF,
            wrap(result["dinc"], 32) & 0xFFFFFFFF, int(result["saturated"])))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
