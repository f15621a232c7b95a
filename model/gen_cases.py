#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py : writes the testbench cases from the model
# ===========================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.burst import BurstSpec, synthesize                 # noqa: E402
from model.config import Config                               # noqa: E402
from model.engine import run_occasion, words_from_burst       # noqa: E402
from model.references import KIND_QPSK, refmap_value          # noqa: E402
from model.solver import RING_FIRST, RING_LAST                # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUT = os.path.join(REPOSITORY, "tests", "cases")
SAMPLE_RATE = 30.72e6
COMB_4 = refmap_value(KIND_QPSK, 2, 0)
COMB_ODD = refmap_value(KIND_QPSK, 1, 1)
COMB_4_OFFSET_3 = refmap_value(KIND_QPSK, 2, 3)
COMB_8_OFFSET_5 = refmap_value(KIND_QPSK, 3, 5)


def increment(hertz):
    return round(hertz / SAMPLE_RATE * 2 ** 32)


# name, burst, window offset from nominal, configuration fields, bound to hit
CASES = [
    ("nominal",
     BurstSpec(n_id=301, seeds=(0x0A5C3E1, 0x1B7D002, 0x2C9E113, 0x3DBF224),
               delay=5, cfo_hz=1500.0, snr_db=30.0, seed=11),
     0, {}, None),
    ("long_prefix",
     BurstSpec(n_id=77, seeds=(0x13579B, 0x2468AC, 0x0F0F0F0, 0x7654321),
               long_prefix=True, delay=0, cfo_hz=-3000.0, snr_db=25.0, seed=12),
     0, {"mu": 2}, None),
    ("sparse",
     BurstSpec(n_id=1000, seeds=(0x55AA55A, 0x7FFFFFFF, 0x1, 0x3C3C3C3),
               refmaps=(0x01, COMB_4, 0x02, COMB_4), delay=-8, cfo_hz=800.0,
               snr_db=30.0, seed=13),
     0, {"nco_inc": increment(1000.0), "prod_shift": 3, "ho_shift": 1}, None),
    ("two_path",
     BurstSpec(n_id=5, seeds=(0x100, 0x200, 0x300, 0x400), delay=0, cfo_hz=500.0,
               paths=[[(0, 0.7071), (20, 0.7071j)], [(0, -0.7071), (20, 0.7071)],
                      [(0, 0.7071j), (20, -0.7071j)], [(0, 0.5 + 0.5j), (20, 0.5 - 0.5j)]],
               seed=14),
     0, {"guard": 36}, None),
    ("margin_low",
     BurstSpec(n_id=600, seeds=(0x1111111, 0x2222222, 0x3333333, 0x4444444),
               delay=-50, cfo_hz=700.0, snr_db=30.0, seed=15),
     -20, {}, None),
    ("margin_high",
     BurstSpec(n_id=123, seeds=(0x0ABCDEF, 0x1234567, 0x7EDCBA9, 0x0000001),
               delay=130, cfo_hz=-700.0, snr_db=30.0, seed=16),
     0, {}, None),
    ("margin_exact",
     BurstSpec(n_id=999, seeds=(0x6000001, 0x5000002, 0x4000003, 0x3000004),
               delay=-44, cfo_hz=-1200.0, snr_db=30.0, seed=17),
     0, {}, "low"),
    ("combs",
     BurstSpec(n_id=417, seeds=(0x2468ACE, 0x13579BD, 0x0FEDCBA, 0x7000001),
               delay=-3, cfo_hz=-2200.0, snr_db=25.0, seed=18),
     0, {"refmaps": (COMB_ODD, COMB_8_OFFSET_5, COMB_4_OFFSET_3, 0x00), "prod_shift": 8,
         "mu": 1, "ho_shift": 2}, None),
]


def case_config(spec, burst, window_offset, fields):
    config = Config(n_id=spec.n_id, seeds=spec.seeds, refmaps=spec.refmaps,
                    windows=tuple(w + window_offset for w in burst.nominal_windows()))
    for name, value in fields.items():
        setattr(config, name, value)
    return config


def hit_bound(positions, config, bound):
    """Set the guard so that the wanted shift equals the bound exactly."""
    target = RING_FIRST - min(config.windows) if bound == "low" else RING_LAST - max(config.windows)
    occasion = run_occasion(positions, config)
    config.guard = occasion.result["delay"] - target
    if not 0 <= config.guard < 512:
        raise ValueError("guard %d out of range" % config.guard)
    return target


def notes_line(name, spec, config, occasion):
    result = occasion.result
    paths = ", ".join("%d" % delay for delay, _ in (spec.paths or [[(0, 1)]])[0])
    noise = "no noise" if spec.snr_db is None else "SNR %g dB" % spec.snr_db
    return ("%s: delay %+d samples, CFO %+g Hz, path delays %s, %s, %s prefix, N_ID %d, "
            "NCO_INC %d, GUARD %d, windows %s, REFMAP %s; model d %d, shift %d, dinc %d, "
            "saturated %d\n" % (
                name, spec.delay, spec.cfo_hz, paths, noise,
                "long first" if spec.long_prefix else "normal", spec.n_id,
                config.nco_inc, config.guard, "/".join(map(str, config.windows)),
                "/".join("0x%02X" % r for r in config.refmaps),
                result["delay"], result["shift"], result["dinc"], int(result["saturated"])))


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def generate(name, spec, window_offset, fields, bound, out):
    burst = synthesize(spec)
    if burst.clipped:
        raise ValueError("%s: %d clipped samples" % (name, burst.clipped))
    positions = burst.positions()
    config = case_config(spec, burst, window_offset, fields)
    if bound:
        target = hit_bound(positions, config, bound)
    occasion = run_occasion(positions, config)
    if bound and (occasion.result["shift"] != target or occasion.result["saturated"]):
        raise ValueError("%s: shift %d misses bound %d" % (name, occasion.result["shift"], target))

    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "burst.hex"), words_from_burst(positions), 32)
    write_lines(os.path.join(folder, "config.hex"), config.registers(), 8)
    write_lines(os.path.join(folder, "expect.hex"), occasion.message, 32)
    write_lines(os.path.join(folder, "results.hex"), [occasion.res_delay, occasion.res_freq], 8)
    with open(os.path.join(folder, "notes.txt"), "w") as handle:
        handle.write(notes_line(name, spec, config, occasion))
    return occasion, burst


def main():
    parser = argparse.ArgumentParser(description="Write tests/cases from the reference model.")
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("cases", nargs="*", help="case names, all when none")
    args = parser.parse_args()
    for name, spec, window_offset, fields, bound in CASES:
        if args.cases and name not in args.cases:
            continue
        occasion, burst = generate(name, spec, window_offset, fields, bound, args.out)
        result = occasion.result
        print("%-13s d %4d  shift %4d  saturated %d  dinc %8d  input peak %5d  FFT peak %6d" % (
            name, result["delay"], result["shift"], result["saturated"], result["dinc"],
            burst.stats["peak"], occasion.stats["fft_peak"]))


if __name__ == "__main__":
    main()
