# ===========================================================================
# handoff.py : hand-off message and result registers
# ===========================================================================

from .fixed import wrap

MARKER = 0x5057
WORDS = 612
TONES_PER_WORD = 4
WORDS_PER_ANTENNA = 153


def header_word(delay, shift, dinc, n_id, saturated, occasion=0):
    return (MARKER
            | (occasion & 0xFFFF) << 16
            | (delay & 0xFFFF) << 32
            | (shift & 0xFFFF) << 48
            | (dinc & 0xFFFFFFFF) << 64
            | (n_id & 0x3FF) << 96
            | (1 if saturated else 0) << 112)


def parse_header(word):
    return {
        "marker": word & 0xFFFF,
        "occasion": (word >> 16) & 0xFFFF,
        "delay": wrap(word >> 32, 16),
        "shift": wrap(word >> 48, 16),
        "dinc": wrap(word >> 64, 32),
        "n_id": (word >> 96) & 0x3FF,
        "saturated": (word >> 112) & 1,
        "zero": (word >> 106) & 0x3F | (word >> 113) << 6,
    }


def tone_field(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def data_word(values):
    """Four (I, Q) tone values, tone i in bits 32i+31:32i."""
    word = 0
    for i, value in enumerate(values):
        word |= tone_field(value) << (32 * i)
    return word


def word_tones(index):
    """(antenna, first tone) of data word w."""
    antenna, position = divmod(index, WORDS_PER_ANTENNA)
    return antenna, TONES_PER_WORD * position


def parse_data_word(word):
    return [(wrap(word >> (32 * i), 16), wrap(word >> (32 * i + 16), 16))
            for i in range(TONES_PER_WORD)]


def result_registers(delay, shift, dinc):
    """RES_DELAY and RES_FREQ."""
    return (delay & 0xFFFF) | ((shift & 0xFFFF) << 16), dinc & 0xFFFFFFFF
