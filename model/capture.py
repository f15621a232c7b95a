# ===========================================================================
# capture.py : ring write, word count and burst positions
# ===========================================================================

RING_SLOTS = 4608
RING_MACRO_WORDS = 256


class EarlyLast(RuntimeError):
    """rx_last came before 4,608 words had been taken."""


def slot_location(slot):
    """(macro, address) of a ring slot."""
    return divmod(slot, RING_MACRO_WORDS)


class Capture:
    """Ring of 4,608 words written from the write slot since the last arm."""

    def __init__(self):
        self.ring = [None] * RING_SLOTS
        self.write_slot = 0
        self.count = 0
        self.armed = False
        self.last_slot = None

    def arm(self):
        self.armed = True
        self.count = 0
        self.last_slot = None

    def take(self, word, last=False):
        """One clk_rx cycle with rx_valid high. True when the replay starts."""
        if not self.armed:
            return False
        self.ring[self.write_slot] = word
        slot = self.write_slot
        self.write_slot = (self.write_slot + 1) % RING_SLOTS
        self.count = min(self.count + 1, RING_SLOTS)
        if not last:
            return False
        self.armed = False
        if self.count < RING_SLOTS:
            raise EarlyLast("rx_last on word %d" % self.count)
        self.last_slot = slot
        return True

    def burst_words(self):
        """Words of burst positions 0 .. 4607."""
        return [self.ring[(self.last_slot + 1 + p) % RING_SLOTS] for p in range(RING_SLOTS)]
