# ===========================================================================
# estimator.py : per-tone products, filter and solver operands
# ===========================================================================

from .fixed import round_k, sat, wrap
from .references import KIND_QPSK

SUM_BITS = 42
STORE_BITS = 32
QPSK_SCALE = 181


def product_sign(y, d):
    """Z = d Y for a PSS or SSS sign d."""
    return d * y[0], d * y[1]


def product_qpsk(y, signs):
    """Z = Y (a - j b) / sqrt(2), with the 181 / 256 approximation."""
    yr, yi = y
    a, b = signs
    return round_k(QPSK_SCALE * (yr * a + yi * b), 8), round_k(QPSK_SCALE * (yi * a - yr * b), 8)


def product(y, kind, reference):
    if kind == KIND_QPSK:
        return product_qpsk(y, reference)
    return product_sign(y, reference)


def stored(z):
    """Stored form of a product, four fraction bits."""
    return 16 * z[0], 16 * z[1]


def filter_update(h, z, mu):
    """H + ((16 Z - H) >>> mu), both components."""
    return tuple(hc + ((16 * zc - hc) >> mu) for hc, zc in zip(h, z))


def operand(h, prod_shift):
    """Solver operand v(H) = sat16((H >>> 4) >>> PROD_SHIFT)."""
    return tuple(sat((hc >> 4) >> prod_shift, 16) for hc in h)


def conj_product(u, v):
    """conj(u) v."""
    return u[0] * v[0] + u[1] * v[1], u[0] * v[1] - u[1] * v[0]


def accumulate(total, term):
    return wrap(total[0] + term[0], SUM_BITS), wrap(total[1] + term[1], SUM_BITS)


def handoff_value(h, ho_shift):
    return tuple(sat(hc >> (4 + ho_shift), 16) for hc in h)
