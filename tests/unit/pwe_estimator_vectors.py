#!/usr/bin/env python3
# ===========================================================================
# pwe_estimator_vectors.py : frame vectors for the estimator testbench
# ===========================================================================
"""Writes FFT output frames, reference bits, the channel store's start
contents and the expected store accesses and frequency sum of the estimator
testbench, with the reference model's per-tone arithmetic.

Files: config.hex (n_id, mu, prod_shift, REFMAP0..3), stimulus.hex (one
128-bit word per cycle: bit 100 clear_sums, bit 99 valid, 98:89 index, 88:83
tag, 43:22 I, 21:0 Q), refbits.hex (symbol * 1024 + tone), store.hex (start
contents, antenna * 768 + bank * 256 + row), reads.hex, writes.hex, sums.hex
and counts.hex."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import estimator as est  # noqa: E402
from model.chstore import ChannelStore, bin_tone, tone_address  # noqa: E402
from model.fixed import bitrev, wrap  # noqa: E402
from model.references import (SYNC_FIRST, SYNC_LENGTH, SymbolReference, gold,  # noqa: E402
                              is_first, pss, refmap_value, sss)

Y_BITS = 22
LANE_ANTENNAS = (0, 2)

# n_id, mu, prod_shift, refmaps, seeds, pass-1 runs
CASES = {
    "a": dict(n_id=0x173, mu=2, prod_shift=3,
              refmaps=(refmap_value(1), refmap_value(3, 1, 1), refmap_value(2), refmap_value(3)),
              seeds=(0x1234567, 0x7FFFFFFF, 0x2AAAAAAA, 0x0F0F0F1), pass1_runs=2),
    "b": dict(n_id=1007, mu=7, prod_shift=0,
              refmaps=(refmap_value(3, 2, 3), refmap_value(0), refmap_value(1), refmap_value(3, 1, 0)),
              seeds=(1, 0x55555555, 0x6B8B4567, 0), pass1_runs=1),
    "c": dict(n_id=335, mu=0, prod_shift=15,
              refmaps=(refmap_value(2), refmap_value(1), refmap_value(3, 3, 7), refmap_value(3, 2, 5)),
              seeds=(0x600DF00D, 3, 0x7654321, 0x11111111), pass1_runs=1),
}


def word(value):
    return ChannelStore.word(value)


def signed32(value):
    return wrap(value, 32)


def unpack(word_value):
    return signed32(word_value & 0xFFFFFFFF), signed32(word_value >> 32)


def random_y(rng):
    top = 1 << (Y_BITS - 1)
    pick = rng.random()
    if pick < 0.03:
        return rng.choice([-top, top - 1]), rng.choice([-top, top - 1])
    if pick < 0.5:
        return rng.randint(-top, top - 1), rng.randint(-top, top - 1)
    return rng.randint(-4000, 4000), rng.randint(-4000, 4000)


class Estimator:
    """The estimator's store accesses, in the order the RTL makes them."""

    def __init__(self, case, store):
        self.case = case
        self.store = store
        self.reads = []
        self.writes = []
        self.sums = (0, 0)
        self.pss = pss(case["n_id"])
        self.sss = sss(case["n_id"])
        self.references = [SymbolReference(case["refmaps"][s], case["n_id"], case["seeds"][s])
                           for s in range(4)]

    def read(self, antenna, bank, row):
        self.reads.append((antenna, bank, row))
        return unpack(self.store[(antenna, bank, row)])

    def write(self, antenna, bank, row, value):
        self.writes.append((antenna, bank, row, word(value)))
        self.store[(antenna, bank, row)] = word(value)

    def output(self, pass2, symbol, antenna, n, y):
        tone = bin_tone(bitrev(n))
        if tone is None:
            return
        case = self.case
        if not pass2:
            index = tone - SYNC_FIRST
            if not 0 <= index < SYNC_LENGTH or symbol not in (0, 2):
                return
            if symbol == 0:
                z = est.product_sign(y, self.pss[index])
                self.write(antenna, *tone_address(tone), est.stored(z))
            else:
                z = est.product_sign(y, self.sss[index])
                p_value = self.read(antenna, *tone_address(tone))
                s_value = est.stored(z)
                term = est.conj_product(est.operand(p_value, case["prod_shift"]),
                                        est.operand(s_value, case["prod_shift"]))
                self.sums = est.accumulate(self.sums, term)
                self.write(antenna, *tone_address(tone, sss=True), s_value)
            return
        reference = self.references[symbol]
        if not reference.has(tone):
            return
        z = est.product(y, reference.kind, reference.value(tone))
        address = tone_address(tone)
        if is_first(case["refmaps"], symbol, tone):
            self.write(antenna, *address, est.stored(z))
        else:
            h = self.read(antenna, *address)
            self.write(antenna, *address, est.filter_update(h, z, case["mu"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", choices=sorted(CASES), default="a")
    parser.add_argument("--out")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected write, to see the testbench fail")
    args = parser.parse_args()
    case = CASES[args.case]
    out = pathlib.Path(args.out or ROOT / "build" / "unit" / ("pwe_estimator_" + args.case))
    rng = random.Random(args.seed + ord(args.case))

    store = {(a, k, r): rng.getrandbits(64) for a in range(4) for k in range(3) for r in range(256)}
    start = dict(store)
    model = Estimator(case, store)

    # frames of lane 0, pass 1 (once or twice) then pass 2
    frames = []
    for _ in range(case["pass1_runs"]):
        frames += [(False, s, a) for s in range(4) for a in LANE_ANTENNAS]
    frames += [(True, s, a) for s in range(4) for a in LANE_ANTENNAS]

    stimulus = []
    clear_pending = False
    for number, (pass2, symbol, antenna) in enumerate(frames):
        if not pass2 and symbol == 0 and antenna == LANE_ANTENNAS[0]:
            model.sums = (0, 0)
            clear_pending = True
        for _ in range(rng.choice([0, 0, 3, 70])):
            stimulus.append((int(clear_pending), 0, 0, 0, 0, 0))
            clear_pending = False
        pause_at = rng.randint(1, 1023) if rng.random() < 0.5 else None
        tag = (1 << 5) | (int(pass2) << 4) | (symbol << 2) | antenna
        for n in range(1024):
            if n == pause_at:
                for _ in range(rng.randint(64, 140)):
                    stimulus.append((0, 0, 0, 0, 0, 0))
            y = random_y(rng)
            stimulus.append((int(clear_pending), 1, n, tag, y[0], y[1]))
            clear_pending = False
            model.output(pass2, symbol, antenna, n, y)

    if args.corrupt:
        antenna, bank, row, value = model.writes[len(model.writes) // 2]
        model.writes[len(model.writes) // 2] = (antenna, bank, row, value ^ (1 << 40))

    out.mkdir(parents=True, exist_ok=True)
    mask = (1 << Y_BITS) - 1
    with open(out / "stimulus.hex", "w") as f:
        for clear, valid, n, tag, yr, yi in stimulus:
            f.write("%032x\n" % ((clear << 100) | (valid << 99) | (n << 89) | (tag << 83)
                                 | ((yr & mask) << 22) | (yi & mask)))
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
        f.write("%08x\n%08x\n%08x\n%08x\n" % (len(stimulus), len(model.reads), len(model.writes),
                                              len(frames)))
    print("case %s: %d cycles, %d frames, %d reads, %d writes, sums %d %d in %s"
          % (args.case, len(stimulus), len(frames), len(model.reads), len(model.writes),
             model.sums[0], model.sums[1], out))


if __name__ == "__main__":
    main()
