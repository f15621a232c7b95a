# ===========================================================================
# rotator.py : NCO phase and complex derotation
# ===========================================================================

from .fixed import round_k
from .tables import COS, SIN

PHASE_BITS = 32
PHASE_MASK = (1 << PHASE_BITS) - 1


def phase_at(inc, position):
    """NCO phase of burst position p, (inc * p) mod 2^32."""
    return (inc * position) & PHASE_MASK


def rotate(xr, xi, phase):
    i = (phase & PHASE_MASK) >> 22
    c, s = COS[i], SIN[i]
    return round_k(xr * c + xi * s, 15), round_k(xi * c - xr * s, 15)


def rotator(x, phase0, inc):
    """Derotate a run of samples, phase0 for the first and inc per sample."""
    out = []
    phase = phase0 & PHASE_MASK
    for xr, xi in x:
        out.append(rotate(xr, xi, phase))
        phase = (phase + inc) & PHASE_MASK
    return out
