# ----------------------------------------------------------------------------
# correlator.py : sample rounding, item correlation and lane schedule
# ----------------------------------------------------------------------------

import numpy as np

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

ANGLES        = 8
PAIRS         = 16
PATCHES       = 16
STRIP_ROWS    = 8
STRIP_COLS    = 128
STRIP_BEATS   = STRIP_ROWS * STRIP_COLS
PATCH_COLS    = STRIP_COLS // PATCHES
PATCH_SAMPLES = STRIP_ROWS * PATCH_COLS
ITEMS         = PATCHES * PAIRS
ROUND_CYCLES  = 64
SAMPLE_MAX    = 2047

# ----------------------------------------------------------------------------
# Words and samples
# ----------------------------------------------------------------------------


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return (value ^ (1 << (bits - 1))) - (1 << (bits - 1))


def wrap32(value):
    return signed(value, 32)


def pack_beat(words):
    beat = 0
    for k, word in enumerate(words):
        beat |= (int(word) & 0xFFFFFFFF) << (32 * k)
    return beat


def unpack_beat(beat):
    return [(int(beat) >> (32 * k)) & 0xFFFFFFFF for k in range(ANGLES)]


def sample_parts(words):
    words = np.asarray(words, dtype=np.int64)
    return signed(words, 16), signed(words >> 16, 16)


def round12(x16):
    x16 = np.asarray(x16, dtype=np.int64)
    return np.minimum((x16 + 8) >> 4, SAMPLE_MAX)


def angle_word_address(beat):
    row, column = divmod(beat, STRIP_COLS)
    return row * (STRIP_COLS // 4) + column // 4, column % 4


def patch_word_addresses(patch):
    return [row * (STRIP_COLS // 4) + 2 * patch + half for row in range(STRIP_ROWS) for half in range(2)]

# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------


def strip_planes(beats):
    """Rounded I and Q of a strip, indexed [angle, row, column]."""
    words = np.asarray(beats, dtype=np.int64).reshape(STRIP_ROWS, STRIP_COLS, ANGLES)
    i16, q16 = sample_parts(words)
    return round12(i16).transpose(2, 0, 1), round12(q16).transpose(2, 0, 1)


def patch_samples(plane, angle, patch):
    columns = slice(PATCH_COLS * patch, PATCH_COLS * (patch + 1))
    return plane[angle, :, columns].reshape(PATCH_SAMPLES)


def correlate(a_i, a_q, b_i, b_q):
    a_i, a_q, b_i, b_q = (np.asarray(v, dtype=np.int64) for v in (a_i, a_q, b_i, b_q))
    re = int(np.sum(a_i * b_i + a_q * b_q))
    im = int(np.sum(a_q * b_i - a_i * b_q))
    return int(wrap32(re)), int(wrap32(im))


def correlate_item(planes, pairs, item):
    plane_i, plane_q = planes
    patch, pair = divmod(item, PAIRS)
    angle_a, angle_b = pairs[pair][0], pairs[pair][1]
    return correlate(patch_samples(plane_i, angle_a, patch), patch_samples(plane_q, angle_a, patch),
                     patch_samples(plane_i, angle_b, patch), patch_samples(plane_q, angle_b, patch))


def correlate_strip(beats, pairs):
    """Results of the 256 items of a strip as (re, im) arrays, item i = patch*16 + pair."""
    plane_i, plane_q = strip_planes(beats)
    re = np.zeros(ITEMS, dtype=np.int64)
    im = np.zeros(ITEMS, dtype=np.int64)

    for j, pair in enumerate(pairs):
        a_i, a_q = plane_i[pair[0]], plane_q[pair[0]]
        b_i, b_q = plane_i[pair[1]], plane_q[pair[1]]
        real = (a_i * b_i + a_q * b_q).reshape(STRIP_ROWS, PATCHES, PATCH_COLS).sum(axis=(0, 2))
        imaginary = (a_q * b_i - a_i * b_q).reshape(STRIP_ROWS, PATCHES, PATCH_COLS).sum(axis=(0, 2))
        re[j::PAIRS] = real
        im[j::PAIRS] = imaginary

    return wrap32(re), wrap32(im)


def result_word(re, im):
    return ((int(im) & 0xFFFFFFFF) << 32) | (int(re) & 0xFFFFFFFF)

# ----------------------------------------------------------------------------
# Lane schedule
# ----------------------------------------------------------------------------


def global_item(strip_count, item):
    return strip_count * ITEMS + item


def round_wraps(item, lanes):
    """A round based at `item` would run into the next strip."""
    return item + lanes > ITEMS


def round_plan(strip_count, item, lanes, next_full):
    """Lanes and next base of the round based at item `item` of strip `strip_count`.

    Returns the (strip_count, item) of each used lane in lane order and the base
    of the next round. A round that would run into the next strip takes that
    strip's first items only if its angle bank is full at issue time (the round
    then also waits for that strip's result bank). Otherwise the round is
    partial: it ends at item 255 with the other lanes idle, and the next round
    starts at item 0 of the next strip.
    """
    first = global_item(strip_count, item)
    count = lanes if (next_full or not round_wraps(item, lanes)) else ITEMS - item
    lanes_used = [divmod(index, ITEMS) for index in range(first, first + count)]
    if count < lanes:
        return lanes_used, (strip_count + 1, 0)
    return lanes_used, divmod(first + count, ITEMS)
