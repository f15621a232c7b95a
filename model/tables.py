# ===========================================================================
# tables.py : sine, cosine and arctangent tables
# ===========================================================================

import math

TABLE_SIZE = 1024

COS = [round(16384 * math.cos(2 * math.pi * i / TABLE_SIZE)) for i in range(TABLE_SIZE)]
SIN = [round(16384 * math.sin(2 * math.pi * i / TABLE_SIZE)) for i in range(TABLE_SIZE)]

# CORDIC step angles, 2^16 is one turn
ATAN = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]


def quarter_wave_check():
    """True when both tables follow from COS[0..256] by symmetry."""
    quarter = COS[:257]
    for i in range(TABLE_SIZE):
        q, r = divmod(i, 256)
        cos_value = [quarter[r], -quarter[256 - r], -quarter[r], quarter[256 - r]][q]
        sin_value = [quarter[256 - r], quarter[r], -quarter[256 - r], -quarter[r]][q]
        if COS[i] != cos_value or SIN[i] != sin_value:
            return False
    return True
