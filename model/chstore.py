# ===========================================================================
# chstore.py : channel store banks and tone map
# ===========================================================================

from .fixed import fits

ANTENNAS = 4
BANKS = 3
ROWS = 256
SSS_ROW_OFFSET = 123
FFT_N = 1024
TONE_BIN_OFFSET = 306


class UnwrittenRead(RuntimeError):
    """A flow read a store location that this occasion never wrote."""


def tone_bin(tone):
    return (tone - TONE_BIN_OFFSET) % FFT_N


def bin_tone(fft_bin):
    """Tone of an FFT bin, or None for the bins 306 to 717."""
    tone = (fft_bin + TONE_BIN_OFFSET) % FFT_N
    return tone if tone < 612 else None


def tone_address(tone, sss=False):
    """(bank, row) of a tone, or of its pass-1 SSS product."""
    row = tone // 3 + (SSS_ROW_OFFSET if sss else 0)
    return tone_bin(tone) % BANKS, row


class ChannelStore:
    """Twelve 256-row banks of 32-bit I and Q, empty at each occasion."""

    def __init__(self):
        self.cells = {}
        self.reads = 0
        self.writes = 0

    def write(self, antenna, bank, row, value):
        if not (0 <= antenna < ANTENNAS and 0 <= bank < BANKS and 0 <= row < ROWS):
            raise IndexError((antenna, bank, row))
        if not all(fits(part, 32) for part in value):
            raise OverflowError("store value %r exceeds 32 bits" % (value,))
        self.cells[(antenna, bank, row)] = tuple(value)
        self.writes += 1

    def read(self, antenna, bank, row):
        self.reads += 1
        try:
            return self.cells[(antenna, bank, row)]
        except KeyError:
            raise UnwrittenRead("antenna %d bank %d row %d" % (antenna, bank, row)) from None

    @staticmethod
    def word(value):
        """64-bit macro word, I in bits 31:0 and Q in 63:32."""
        return (value[0] & 0xFFFFFFFF) | ((value[1] & 0xFFFFFFFF) << 32)
