# ===========================================================================
# fixed.py : two's complement helpers
# ===========================================================================


def round_k(x, k):
    return (x + (1 << (k - 1))) >> k


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def wrap(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def fits(x, bits):
    return -(1 << (bits - 1)) <= x < (1 << (bits - 1))


def bitrev(n, bits=10):
    return int(format(n, "0%db" % bits)[::-1], 2)
