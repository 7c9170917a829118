# ----------------------------------------------------------------------------
# cordic.py : vectoring CORDIC for phase and magnitude
# ----------------------------------------------------------------------------

import math

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ITERATIONS   = 16
DATA_WIDTH   = 36
GUARD_BITS   = 2
ANGLE_WIDTH  = 22
PHASE_WIDTH  = 16
MAG_WIDTH    = 19
MAG_SHIFT    = 11 + GUARD_BITS
HALF_TURN    = 1 << (ANGLE_WIDTH - 1)

# round(atan(2^-i) / (2 pi) * 2^22), units of 2^-22 turn
ATAN_TABLE = (
    524288, 309505, 163534, 83012, 41667, 20854, 10430, 5215,
    2608,   1304,   652,    326,   163,   81,    41,    20,
)

assert ATAN_TABLE == tuple(round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_WIDTH))
                           for i in range(ITERATIONS))

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value

# ----------------------------------------------------------------------------
# Vectoring
# ----------------------------------------------------------------------------


def vector(re, im):
    """(x, y, z) after pre-rotation and all iterations, z in 2^-22 turn."""
    re = to_signed(int(re), 32)
    im = to_signed(int(im), 32)

    if re < 0:
        x, y, z = -re, -im, HALF_TURN
    else:
        x, y, z = re, im, 0
    x <<= GUARD_BITS
    y <<= GUARD_BITS

    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        assert -(1 << (DATA_WIDTH - 1)) <= x < (1 << (DATA_WIDTH - 1))
        assert -(1 << (DATA_WIDTH - 1)) <= y < (1 << (DATA_WIDTH - 1))
        z &= (1 << ANGLE_WIDTH) - 1

    return x, y, z


def cordic(re, im):
    """Wrapped phase (16-bit signed, 2^-16 turn) and magnitude (19-bit unsigned)."""
    x, _, z = vector(re, im)

    if to_signed(int(re), 32) == 0 and to_signed(int(im), 32) == 0:
        phase = 0
    else:
        phase = to_signed((z + (1 << (ANGLE_WIDTH - PHASE_WIDTH - 1))) >> (ANGLE_WIDTH - PHASE_WIDTH),
                          PHASE_WIDTH)

    mag = min(x >> MAG_SHIFT, (1 << MAG_WIDTH) - 1)
    return phase, mag


def cordic_word(word):
    """CORDIC of a 64-bit result word, [31:0] re and [63:32] im."""
    word = int(word)
    return cordic(word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF)
