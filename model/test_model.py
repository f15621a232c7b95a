# ===========================================================================
# test_model.py : accuracy and consistency of the engine model
# ===========================================================================

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import estimator as est                                     # noqa: E402
from model.burst import SAMPLE_RATE, BurstSpec, synthesize             # noqa: E402
from model.capture import Capture, EarlyLast, slot_location          # noqa: E402
from model.chstore import ChannelStore, UnwrittenRead, tone_address    # noqa: E402
from model.config import Config, ConfigError                           # noqa: E402
from model.engine import burst_from_words, run_occasion, words_from_burst  # noqa: E402
from model.fixed import wrap                                           # noqa: E402
from model.handoff import parse_data_word, parse_header                # noqa: E402
from model.references import (KIND_QPSK, gold, has_any, pss, refmap_value,  # noqa: E402
                              sss)
from model.rotator import phase_at, rotate                             # noqa: E402
from model.solver import cordic                                        # noqa: E402
from model.testing import run_tests                                    # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
CASE_NAMES = ("nominal", "long_prefix", "sparse", "two_path",
              "margin_low", "margin_high", "margin_exact", "combs")
CASE_FILES = ("burst.hex", "config.hex", "expect.hex", "notes.txt", "results.hex")
CASE_BYTES = 200_000

# Tolerances with the pass-1 window inside the prefix, those of the
# specification's accuracy table. The offset left after NCO_INC biases
# pass 1 through inter-carrier leakage, so the wide figures apply above
# 2 kHz.
DELAY_SAMPLES = 3            # |CFO - NCO| <= 2 kHz, SNR >= 10 dB
DELAY_SAMPLES_WIDE = 7       # |CFO - NCO| <= 5 kHz, no noise or SNR 20 dB
FREQ_HZ = 160.0              # |CFO - NCO| <= 3 kHz, SNR 20 dB
FREQ_HZ_WIDE = 260.0         # |CFO - NCO| <= 5 kHz, SNR 20 dB
FREQ_HZ_CLEAN = 100.0        # |CFO - NCO| <= 2 kHz, no noise
CHANNEL_DB = -16.0           # |CFO - NCO| <= 5 kHz, SNR 20 dB
CHANNEL_DB_CLEAN = -26.0     # |CFO - NCO| <= 2 kHz, no noise
WINDOW_LEAD = 36


# helpers
def configure(spec, burst, **fields):
    config = Config(n_id=spec.n_id, seeds=spec.seeds, refmaps=spec.refmaps,
                    windows=burst.nominal_windows())
    for name, value in fields.items():
        setattr(config, name, value)
    return config


def occasion_for(spec, **fields):
    burst = synthesize(spec)
    assert burst.clipped == 0
    config = configure(spec, burst, **fields)
    return burst, config, run_occasion(burst.positions(), config)


def measured_hz(occasion):
    return wrap(occasion.pass2_inc, 32) * SAMPLE_RATE / 2 ** 32


def handoff_tones(occasion, ho_shift=0):
    values = [complex(*v) for word in occasion.message[1:] for v in parse_data_word(word)]
    return np.array(values).reshape(4, 612) * 2 ** ho_shift


def channel_error_db(burst, config, occasion, tones=None):
    """Error of the hand-off tones against the true channel, per antenna."""
    shift = occasion.result["shift"]
    offset = config.windows[1] + shift - burst.symbol_starts[1] - burst.prefixes[1]
    measured = handoff_tones(occasion, config.ho_shift)
    tones = np.arange(612) if tones is None else np.asarray(tones)
    errors = []
    for antenna in range(4):
        truth = burst.expected_channel(antenna, offset)[tones]
        error = measured[antenna, tones] - truth
        errors.append(10 * math.log10(np.mean(np.abs(error) ** 2) / np.mean(np.abs(truth) ** 2)))
    return errors


def window_in_prefix(burst, config, occasion):
    """Every pass-2 window starts inside the prefix of every path."""
    shift = occasion.result["shift"]
    for symbol in range(4):
        start = config.windows[symbol] + shift
        for antenna_paths in burst.paths:
            for delay, _ in antenna_paths:
                prefix_start = burst.symbol_starts[symbol] + burst.spec.delay + delay
                if not prefix_start <= start <= prefix_start + burst.prefixes[symbol]:
                    return False
    return True


def check_offsets(spec, delay_tolerance, freq_tolerance, channel_db, **fields):
    burst, config, occasion = occasion_for(spec, **fields)
    delay = occasion.result["delay"] - WINDOW_LEAD
    freq_error = measured_hz(occasion) - spec.cfo_hz
    errors = channel_error_db(burst, config, occasion)
    label = "delay %+d CFO %+g: d error %+d, f error %+.1f Hz, channel %.1f dB" % (
        spec.delay, spec.cfo_hz, delay - spec.delay, freq_error, max(errors))
    print("  " + label)
    assert abs(delay - spec.delay) <= delay_tolerance, label
    assert abs(freq_error) <= freq_tolerance, label
    assert max(errors) <= channel_db, label
    assert occasion.result["shift"] == occasion.result["delay"] - config.guard
    return occasion


# accuracy
def test_nominal_clean():
    check_offsets(BurstSpec(delay=5, cfo_hz=1500.0, seed=21),
                  DELAY_SAMPLES, FREQ_HZ_CLEAN, CHANNEL_DB_CLEAN)


def test_nominal_snr20():
    check_offsets(BurstSpec(delay=5, cfo_hz=1500.0, snr_db=20.0, seed=22),
                  DELAY_SAMPLES, FREQ_HZ, CHANNEL_DB)


def test_offset_sweep_snr20():
    points = [(-30, -1900.0), (-12, 1200.0), (0, 0.0), (17, -800.0), (30, 2000.0),
              (-20, -3000.0), (30, 3000.0)]
    for index, (delay, cfo) in enumerate(points):
        tolerance = DELAY_SAMPLES if abs(cfo) <= 2000 else DELAY_SAMPLES_WIDE
        check_offsets(BurstSpec(delay=delay, cfo_hz=cfo, snr_db=20.0, seed=30 + index),
                      tolerance, FREQ_HZ, CHANNEL_DB)


def test_wide_cfo_snr20():
    for index, cfo in enumerate((-5000.0, 5000.0)):
        check_offsets(BurstSpec(delay=3, cfo_hz=cfo, snr_db=20.0, seed=40 + index),
                      DELAY_SAMPLES_WIDE, FREQ_HZ_WIDE, CHANNEL_DB)


def test_low_snr_delay():
    spec = BurstSpec(delay=-7, cfo_hz=400.0, snr_db=10.0, seed=45)
    burst, config, occasion = occasion_for(spec)
    assert abs(occasion.result["delay"] - WINDOW_LEAD - spec.delay) <= DELAY_SAMPLES


def test_nco_increment_added():
    spec = BurstSpec(delay=0, cfo_hz=2200.0, snr_db=20.0, seed=46)
    nco = round(2000.0 / SAMPLE_RATE * 2 ** 32)
    occasion = check_offsets(spec, DELAY_SAMPLES, FREQ_HZ, CHANNEL_DB, nco_inc=nco)
    assert occasion.pass2_inc == wrap(nco + occasion.result["dinc"], 32)


def test_long_prefix():
    spec = BurstSpec(long_prefix=True, delay=0, cfo_hz=-3000.0, snr_db=20.0, seed=47)
    occasion = check_offsets(spec, DELAY_SAMPLES_WIDE, FREQ_HZ, CHANNEL_DB)
    assert occasion.result["saturated"] is False


def test_two_path_guard():
    paths = [[(0, 0.7071), (20, 0.7071 * np.exp(1j * a))] for a in (0.3, 1.9, 3.0, 4.4)]
    spec = BurstSpec(delay=0, cfo_hz=500.0, paths=paths, seed=48)
    burst, config, occasion = occasion_for(spec, guard=36)
    mean_delay = occasion.result["delay"] - WINDOW_LEAD
    assert abs(mean_delay - 10) <= DELAY_SAMPLES
    assert window_in_prefix(burst, config, occasion)
    assert max(channel_error_db(burst, config, occasion)) <= CHANNEL_DB_CLEAN

    # without the guard the window takes in the next symbol, and the
    # estimate misses the tolerance
    config.guard = 0
    unguarded = run_occasion(burst.positions(), config)
    assert not window_in_prefix(burst, config, unguarded)
    assert max(channel_error_db(burst, config, unguarded)) > CHANNEL_DB_CLEAN


def test_sparse_map():
    comb = refmap_value(KIND_QPSK, 2, 0)
    spec = BurstSpec(refmaps=(0x01, comb, 0x02, comb), delay=2, cfo_hz=-600.0, seed=49)
    burst, config, occasion = occasion_for(spec)
    measured = handoff_tones(occasion)
    marked = [t for t in range(612) if has_any(config.refmaps, t)]
    unmarked = [t for t in range(612) if not has_any(config.refmaps, t)]
    assert len(marked) == 127 + 153 - 32 and len(unmarked) == 612 - len(marked)
    assert np.all(measured[:, unmarked] == 0)
    assert max(channel_error_db(burst, config, occasion, marked)) <= CHANNEL_DB_CLEAN


def test_margins():
    low = BurstSpec(delay=-60, cfo_hz=300.0, snr_db=30.0, seed=50)
    occasion = occasion_for(low)[2]
    assert occasion.result["shift"] == 64 - 108 and occasion.result["saturated"]
    assert (occasion.message[0] >> 112) & 1

    high = BurstSpec(delay=140, cfo_hz=300.0, snr_db=30.0, seed=51)
    occasion = occasion_for(high)[2]
    assert occasion.result["shift"] == 3520 - 3396 and occasion.result["saturated"]

    exact = BurstSpec(delay=-44, cfo_hz=300.0, seed=52)
    occasion = occasion_for(exact)[2]
    assert occasion.result["shift"] == -44 and not occasion.result["saturated"]
    assert not (occasion.message[0] >> 112) & 1


# bit-level consistency
def test_lanes_equal():
    spec = BurstSpec(delay=4, cfo_hz=900.0, snr_db=25.0, seed=53)
    burst = synthesize(spec)
    config = configure(spec, burst)
    one = run_occasion(burst.positions(), config, lanes=1)
    two = run_occasion(burst.positions(), config, lanes=2)
    assert one.message == two.message
    assert len(one.lane_frequency_sums) == 1 and len(two.lane_frequency_sums) == 2


def test_unwritten_read_raises():
    store = ChannelStore()
    store.write(1, *tone_address(10), (5, -5))
    assert store.read(1, *tone_address(10)) == (5, -5)
    try:
        store.read(1, *tone_address(11))
    except UnwrittenRead:
        pass
    else:
        raise AssertionError("unwritten read not caught")


def test_store_addresses_unique():
    seen = set()
    for tone in range(612):
        seen.add(tone_address(tone))
    for tone in range(243, 370):
        seen.add(tone_address(tone, sss=True))
    assert len(seen) == 612 + 127
    assert {row for _, row in (tone_address(t, True) for t in range(243, 370))} == set(range(204, 247))


def test_config_registers():
    config = Config()
    values = config.registers()
    assert values[2] == 0x203 and values[3] == 36
    assert values[4:8] == [108, 1204, 2300, 3396] and values[8:12] == [1, 3, 2, 3]
    config = Config(n_id=1007, nco_inc=-5, mu=7, prod_shift=15, ho_shift=9, guard=511,
                    windows=(64, 65, 66, 3520), refmaps=(0, 0x7F, 2, 1), seeds=(1, 2, 3, 2 ** 31 - 1))
    assert Config.from_registers(config.registers()) == config
    config.check()
    for bad in (dict(windows=(63, 1204, 2300, 3396)), dict(windows=(108, 1204, 2300, 3521)),
                dict(windows=(108, 108, 2300, 3396)), dict(n_id=1008)):
        try:
            Config(**bad).check()
        except ConfigError:
            continue
        raise AssertionError("accepted %r" % bad)


def test_header_and_words():
    spec = BurstSpec(delay=-3, cfo_hz=-1000.0, snr_db=30.0, seed=54)
    burst, config, occasion = occasion_for(spec)
    header = parse_header(occasion.message[0])
    assert header["marker"] == 0x5057 and header["occasion"] == 0 and header["zero"] == 0
    assert header["delay"] == occasion.result["delay"] and header["shift"] == occasion.result["shift"]
    assert header["dinc"] == occasion.result["dinc"] and header["n_id"] == spec.n_id
    assert occasion.res_delay == (header["delay"] & 0xFFFF) | (header["shift"] & 0xFFFF) << 16
    assert burst_from_words(words_from_burst(burst.positions())) == burst.positions()
    assert len(occasion.message) == 613 and all(0 <= w < 2 ** 128 for w in occasion.message)


def test_capture():
    capture = Capture()
    capture.take(99)
    capture.arm()
    for word in range(5000):
        started = capture.take(word, last=word == 4999)
    assert started and capture.last_slot == 391
    words = capture.burst_words()
    assert words[0] == 392 and words[4607] == 4999
    assert slot_location(4607) == (17, 255)
    for early in (1, 4607):
        capture.arm()
        try:
            for word in range(early):
                capture.take(word, last=word == early - 1)
        except EarlyLast:
            continue
        raise AssertionError("rx_last on word %d accepted" % early)


# references and steps
def test_references():
    assert [1 - 2 * x for x in (0, 1, 1, 0, 1, 1, 1)] == pss(0)[:7]
    for a in range(3):
        for b in range(3):
            correlation = int(np.dot(pss(a), pss(b)))
            assert correlation == (127 if a == b else -1)
    assert len({tuple(sss(n)) for n in range(1008)}) == 1008
    c = gold(0x1234567)
    assert 560 <= sum(c) <= 664


def test_rotator_and_products():
    rng = np.random.default_rng(55)
    for _ in range(500):
        xr, xi = (int(v) for v in rng.integers(-32768, 32768, 2))
        phase = int(rng.integers(0, 2 ** 32))
        yr, yi = rotate(xr, xi, phase)
        exact = complex(xr, xi) * np.exp(-2j * np.pi * (phase >> 22) / 1024) / 2
        assert abs(yr - exact.real) <= 2 and abs(yi - exact.imag) <= 2
        a, b = (int(v) for v in 2 * rng.integers(0, 2, 2) - 1)
        z = est.product_qpsk((xr, xi), (a, b))
        exact = complex(xr, xi) * complex(a, -b) / math.sqrt(2)
        assert abs(z[0] - exact.real) <= 1 + 3e-4 * abs(exact) and abs(z[1] - exact.imag) <= 1 + 3e-4 * abs(exact)
    assert phase_at(-1, 3) == 2 ** 32 - 3


def test_cordic():
    rng = np.random.default_rng(56)
    for _ in range(2000):
        angle = rng.uniform(-math.pi, math.pi)
        radius = 10 ** rng.uniform(6, 12.3)
        z = cordic(int(radius * math.cos(angle)), int(radius * math.sin(angle)))
        error = (z - angle / (2 * math.pi) * 65536 + 32768) % 65536 - 32768
        assert abs(error) <= 4, (angle, radius, z)
    assert cordic(-(2 ** 41), 0) == -32768 and cordic(0, 2 ** 41 - 1) == 16384


# generated cases
def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def test_cases_match_model():
    for name in CASE_NAMES:
        folder = os.path.join(CASES, name)
        assert sorted(os.listdir(folder)) == sorted(CASE_FILES), name
        assert sum(os.path.getsize(os.path.join(folder, f)) for f in CASE_FILES) < CASE_BYTES
        burst = burst_from_words(read_hex(os.path.join(folder, "burst.hex")))
        config = Config.from_registers(read_hex(os.path.join(folder, "config.hex")))
        occasion = run_occasion(burst, config)
        assert read_hex(os.path.join(folder, "expect.hex")) == occasion.message, name
        assert read_hex(os.path.join(folder, "results.hex")) == [occasion.res_delay, occasion.res_freq], name
        saturated = bool(occasion.result["saturated"])
        assert saturated == (name in ("margin_low", "margin_high")), name


if __name__ == "__main__":
    run_tests(globals(), sys.argv[1:])
