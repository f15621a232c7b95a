# ===========================================================================
# references.py : PSS, SSS, Gold sequence and reference map
# ===========================================================================

TONES = 612
SYNC_FIRST = 243
SYNC_LAST = 369
SYNC_LENGTH = 127

KIND_NONE = 0
KIND_PSS = 1
KIND_SSS = 2
KIND_QPSK = 3

GOLD_OFFSET = 1600
GOLD_LENGTH = 2 * TONES


def m_sequence(initial, taps, length=SYNC_LENGTH):
    """x(i+7) = sum of x(i + tap) mod 2, initial = [x(0) .. x(6)]."""
    x = list(initial)
    while len(x) < length:
        i = len(x) - 7
        x.append(sum(x[i + tap] for tap in taps) % 2)
    return x


# [x(6) .. x(0)] = [1 1 1 0 1 1 0]
PSS_X = m_sequence([0, 1, 1, 0, 1, 1, 1], (4, 0))

# [x(6) .. x(0)] = [0 0 0 0 0 0 1] for both
SSS_X0 = m_sequence([1, 0, 0, 0, 0, 0, 0], (4, 0))
SSS_X1 = m_sequence([1, 0, 0, 0, 0, 0, 0], (1, 0))


def pss(n_id):
    n_id2 = n_id % 3
    return [1 - 2 * PSS_X[(n + 43 * n_id2) % SYNC_LENGTH] for n in range(SYNC_LENGTH)]


def sss(n_id):
    n_id1, n_id2 = divmod(n_id, 3)
    m0 = 15 * (n_id1 // 112) + 5 * n_id2
    m1 = n_id1 % 112
    return [(1 - 2 * SSS_X0[(n + m0) % SYNC_LENGTH]) * (1 - 2 * SSS_X1[(n + m1) % SYNC_LENGTH])
            for n in range(SYNC_LENGTH)]


def gold(seed, length=GOLD_LENGTH):
    """c(n) for n = 0 .. length - 1 with x2 initialized from the seed."""
    total = GOLD_OFFSET + length
    x1 = [1] + [0] * 30
    x2 = [(seed >> i) & 1 for i in range(31)]
    for n in range(total - 31):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + GOLD_OFFSET] + x2[n + GOLD_OFFSET]) % 2 for n in range(length)]


def qpsk_signs(seed):
    """(a, b) of every tone, a = 1 - 2 c(2t) and b = 1 - 2 c(2t + 1)."""
    c = gold(seed)
    return [(1 - 2 * c[2 * t], 1 - 2 * c[2 * t + 1]) for t in range(TONES)]


def qpsk_bits(seed, tone):
    """ref_bits of a tone: bit 0 c(2t), bit 1 c(2t + 1)."""
    c = gold(seed, 2 * tone + 2)
    return c[2 * tone] | (c[2 * tone + 1] << 1)


# reference map
def refmap_fields(value):
    return value & 3, (value >> 2) & 3, (value >> 4) & 7


def refmap_value(kind, spacing_log2=0, offset=0):
    return kind | (spacing_log2 << 2) | (offset << 4)


def has_reference(refmap, tone):
    kind, spacing_log2, offset = refmap_fields(refmap)
    if kind in (KIND_PSS, KIND_SSS):
        return SYNC_FIRST <= tone <= SYNC_LAST
    if kind == KIND_QPSK:
        return tone % (1 << spacing_log2) == offset
    return False


def is_first(refmaps, symbol, tone):
    if not has_reference(refmaps[symbol], tone):
        return False
    return not any(has_reference(refmaps[s], tone) for s in range(symbol))


def has_any(refmaps, tone):
    return any(has_reference(refmap, tone) for refmap in refmaps)


class SymbolReference:
    """Reference of every tone of one symbol in pass 2."""

    def __init__(self, refmap, n_id, seed):
        self.refmap = refmap
        self.kind = refmap_fields(refmap)[0]
        if self.kind == KIND_PSS:
            self.sequence = pss(n_id)
        elif self.kind == KIND_SSS:
            self.sequence = sss(n_id)
        elif self.kind == KIND_QPSK:
            self.signs = qpsk_signs(seed)

    def has(self, tone):
        return has_reference(self.refmap, tone)

    def value(self, tone):
        """Sign d for PSS and SSS, (a, b) for QPSK."""
        if self.kind == KIND_QPSK:
            return self.signs[tone]
        return self.sequence[tone - SYNC_FIRST]
