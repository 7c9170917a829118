# ----------------------------------------------------------------------------
# unwrap.py : phase unwrap across the pairs of a patch
# ----------------------------------------------------------------------------

from .cordic import to_signed

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PAIRS        = 16
ITEMS        = 256
SCALE_WIDTH  = 10
UNWRAP_WIDTH = 20
UNWRAP_MAX   = (1 << (UNWRAP_WIDTH - 1)) - 1
UNWRAP_MIN   = -(1 << (UNWRAP_WIDTH - 1))

# ----------------------------------------------------------------------------
# Unwrap
# ----------------------------------------------------------------------------


def unwrap_step(previous, scale, phase):
    """u_j from u_{j-1}, the unsigned scale_j (1/256 units) and phi_j."""
    predicted = (previous * scale) >> 8
    difference = predicted - phase
    turns = (difference + 32768) >> 16
    return max(UNWRAP_MIN, min(UNWRAP_MAX, phase + turns * 65536))


def unwrap_patch(phases, scales):
    """Unwrapped phases of one patch, pairs in order, u_{-1} = 0."""
    unwrapped = []
    previous = 0

    for phase, scale in zip(phases, scales):
        previous = unwrap_step(previous, scale, to_signed(phase, 16))
        unwrapped.append(previous)

    return unwrapped


def unwrap_strip(phases, scales):
    """Unwrapped phases of the 256 items of a strip, item = patch*16 + pair."""
    unwrapped = []

    for patch in range(ITEMS // PAIRS):
        unwrapped += unwrap_patch(phases[PAIRS * patch:PAIRS * (patch + 1)], scales)

    return unwrapped

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------


def measurement_word(unwrapped, mag):
    """[19:0] u (signed), [38:20] mag."""
    return ((mag & 0x7FFFF) << 20) | (unwrapped & 0xFFFFF)


def measurement_slot(strip, item):
    return strip * ITEMS + item


def store_location(slot):
    """Measurement SRAM and its address for a slot."""
    return slot // 2048, slot % 2048
