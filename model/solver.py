# ===========================================================================
# solver.py : CORDIC vectoring, delay, window shift and frequency
# ===========================================================================

from .fixed import wrap
from .tables import ATAN

CORDIC_STEPS = 16
CORDIC_BITS = 44
RING_FIRST = 64
RING_LAST = 3520


def cordic(re, im):
    """Angle of (re, im) as a signed 16-bit value, 2^16 one turn."""
    z = 0
    if re < 0:
        re, im = -re, -im
        z = -32768
    re = wrap(re, CORDIC_BITS) >> 2
    im = wrap(im, CORDIC_BITS) >> 2
    for i in range(CORDIC_STEPS):
        if im >= 0:
            re, im = re + (im >> i), im - (re >> i)
            z += ATAN[i]
        else:
            re, im = re - (im >> i), im + (re >> i)
            z -= ATAN[i]
    return wrap(z, 16)


def delay_from_angle(angle):
    return -((angle + 32) >> 6)


def window_shift(delay, guard, windows):
    """Shift clamped to keep every job inside the burst, and the flag."""
    low = RING_FIRST - min(windows)
    high = RING_LAST - max(windows)
    wanted = delay - guard
    shift = max(low, min(high, wanted))
    return shift, shift != wanted


def frequency_step(angle, windows):
    """dinc = trunc(aF * 65536 / (W[2] - W[0]))."""
    numerator = angle * 65536
    distance = windows[2] - windows[0]
    magnitude = abs(numerator) // distance
    return -magnitude if numerator < 0 else magnitude


def solver(timing_sum, frequency_sum, guard, windows):
    """Results of the solver from the two 42-bit sums.

    Returns a dict with the angles, delay, shift, saturated and dinc.
    """
    angle_t = cordic(*timing_sum)
    angle_f = cordic(*frequency_sum)
    delay = delay_from_angle(angle_t)
    shift, saturated = window_shift(delay, guard, windows)
    return {
        "angle_t": angle_t,
        "angle_f": angle_f,
        "delay": delay,
        "shift": shift,
        "saturated": saturated,
        "dinc": frequency_step(angle_f, windows),
    }
