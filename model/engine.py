# ===========================================================================
# engine.py : one occasion, from burst to hand-off message
# ===========================================================================

from dataclasses import dataclass, field

from . import estimator as est
from .chstore import ChannelStore, bin_tone, tone_address
from .config import Config
from .fft import FFT_N, fft_frame
from .fixed import bitrev, wrap
from .handoff import WORDS, data_word, header_word, result_registers, word_tones
from .references import SYNC_FIRST, SYNC_LENGTH, SymbolReference, has_any, is_first, pss, sss
from .rotator import phase_at, rotator
from .solver import solver

BURST_LENGTH = 4608
ANTENNAS = 4
SYMBOLS = 4
JOB_LENGTH = 1152
JOB_MARGIN = 64


@dataclass
class Occasion:
    """Everything one occasion produces, plus level statistics."""
    message: list
    res_delay: int
    res_freq: int
    result: dict
    timing_sum: tuple
    frequency_sum: tuple
    lane_frequency_sums: list
    pass2_inc: int
    store: ChannelStore
    stats: dict = field(default_factory=dict)


# burst words
def burst_from_words(words):
    """Samples [p][a] = (I, Q) from 128-bit rx_data words."""
    burst = []
    for word in words:
        burst.append([(wrap(word >> (32 * a), 16), wrap(word >> (32 * a + 16), 16))
                      for a in range(ANTENNAS)])
    return burst


def words_from_burst(burst):
    words = []
    for samples in burst:
        word = 0
        for a, (i, q) in enumerate(samples):
            word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * a)
        words.append(word)
    return words


# jobs
def jobs(lanes):
    """(job, lane, symbol, antenna) in dealing order."""
    return [(j, j % lanes, j // ANTENNAS, j % ANTENNAS) for j in range(SYMBOLS * ANTENNAS)]


def job_outputs(burst, antenna, window, inc, stats=None):
    """FFT outputs of one job in output order, with its start phase."""
    start = window - JOB_MARGIN
    if start < 0 or start + JOB_LENGTH > BURST_LENGTH:
        raise IndexError("job at %d leaves the burst" % start)
    start_phase = phase_at(inc, start)
    samples = [burst[p][antenna] for p in range(window, window + FFT_N)]
    rotated = rotator(samples, start_phase + JOB_MARGIN * inc, inc)
    outputs = fft_frame(rotated)
    if stats is not None:
        stats["rotator_peak"] = max(stats.get("rotator_peak", 0),
                                    max(max(abs(r), abs(i)) for r, i in rotated))
        stats["fft_peak"] = max(stats.get("fft_peak", 0),
                                max(max(abs(r), abs(i)) for r, i in outputs))
    return start_phase, outputs


def tone_outputs(outputs):
    """(n, tone, Y) for the outputs that carry a tone, in output order."""
    for n, value in enumerate(outputs):
        tone = bin_tone(bitrev(n))
        if tone is not None:
            yield n, tone, value


def count_operand_saturation(stats, h, prod_shift):
    raw = [(part >> 4) >> prod_shift for part in h]
    if any(not -32768 <= part <= 32767 for part in raw):
        stats["operand_saturated"] = stats.get("operand_saturated", 0) + 1


# pass 1
def pass1(burst, config, store, lanes, stats):
    pss_sequence = pss(config.n_id)
    sss_sequence = sss(config.n_id)
    lane_sums = [(0, 0)] * lanes
    for _, lane, symbol, antenna in jobs(lanes):
        _, outputs = job_outputs(burst, antenna, config.windows[symbol], config.nco_inc, stats)
        if symbol not in (0, 2):
            continue
        for _, tone, y in tone_outputs(outputs):
            n = tone - SYNC_FIRST
            if not 0 <= n < SYNC_LENGTH:
                continue
            if symbol == 0:
                z = est.product_sign(y, pss_sequence[n])
                store.write(antenna, *tone_address(tone), est.stored(z))
            else:
                z = est.product_sign(y, sss_sequence[n])
                p_value = store.read(antenna, *tone_address(tone))
                s_value = est.stored(z)
                count_operand_saturation(stats, p_value, config.prod_shift)
                count_operand_saturation(stats, s_value, config.prod_shift)
                term = est.conj_product(est.operand(p_value, config.prod_shift),
                                        est.operand(s_value, config.prod_shift))
                lane_sums[lane] = est.accumulate(lane_sums[lane], term)
                store.write(antenna, *tone_address(tone, sss=True), s_value)
    return lane_sums


# solver
def timing_sum(config, store):
    total = (0, 0)
    for antenna in range(ANTENNAS):
        for sss_rows in (False, True):
            values = [store.read(antenna, *tone_address(SYNC_FIRST + n, sss=sss_rows))
                      for n in range(SYNC_LENGTH)]
            operands = [est.operand(v, config.prod_shift) for v in values]
            for n in range(SYNC_LENGTH - 1):
                total = est.accumulate(total, est.conj_product(operands[n], operands[n + 1]))
    return total


def frequency_sum(lane_sums):
    total = (0, 0)
    for part in lane_sums:
        total = est.accumulate(total, part)
    return total


# pass 2
def pass2(burst, config, store, lanes, shift, inc, stats):
    references = [SymbolReference(config.refmaps[s], config.n_id, config.seeds[s])
                  for s in range(SYMBOLS)]
    for _, _, symbol, antenna in jobs(lanes):
        _, outputs = job_outputs(burst, antenna, config.windows[symbol] + shift, inc, stats)
        reference = references[symbol]
        for _, tone, y in tone_outputs(outputs):
            if not reference.has(tone):
                continue
            z = est.product(y, reference.kind, reference.value(tone))
            address = tone_address(tone)
            if is_first(config.refmaps, symbol, tone):
                store.write(antenna, *address, est.stored(z))
            else:
                h = store.read(antenna, *address)
                store.write(antenna, *address, est.filter_update(h, z, config.mu))


# hand-off
def handoff_words(config, store, stats):
    words = []
    for w in range(WORDS):
        antenna, first_tone = word_tones(w)
        values = []
        for tone in range(first_tone, first_tone + 4):
            if has_any(config.refmaps, tone):
                h = store.read(antenna, *tone_address(tone))
                raw = [part >> (4 + config.ho_shift) for part in h]
                if any(not -32768 <= part <= 32767 for part in raw):
                    stats["handoff_saturated"] = stats.get("handoff_saturated", 0) + 1
                values.append(est.handoff_value(h, config.ho_shift))
            else:
                values.append((0, 0))
        words.append(data_word(values))
    return words


def run_occasion(burst, config=None, lanes=2, occasion=0):
    """Run both passes, the solver and the hand-off on one burst."""
    config = config or Config()
    config.check()
    if len(burst) != BURST_LENGTH:
        raise ValueError("burst of %d positions" % len(burst))
    stats = {}
    store = ChannelStore()

    lane_sums = pass1(burst, config, store, lanes, stats)
    f_sum = frequency_sum(lane_sums)
    t_sum = timing_sum(config, store)
    result = solver(t_sum, f_sum, config.guard, config.windows)

    inc = wrap(config.nco_inc + result["dinc"], 32)
    pass2(burst, config, store, lanes, result["shift"], inc, stats)

    header = header_word(result["delay"], result["shift"], result["dinc"], config.n_id,
                         result["saturated"], occasion)
    message = [header] + handoff_words(config, store, stats)
    res_delay, res_freq = result_registers(result["delay"], result["shift"], result["dinc"])
    return Occasion(message, res_delay, res_freq, result, t_sum, f_sum, lane_sums, inc,
                    store, stats)
