# ----------------------------------------------------------------------------
# frame.py : one frame from input strips to output map beats
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from . import correlator

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

U_BITS        = 20
MAG_BITS      = 19
CELL_BITS     = 32
FRACTION_BITS = 16
GRID_COLS     = 16
KERNEL_LINES  = 256

# Reset value of SOLVE.ITERATIONS: the most iterations whose solve of a full
# frame at the reset tap counts fits 32 x 16,384/8 cycles
DEFAULT_ITERATIONS = 8


def measurement_word(u, mag):
    return ((int(mag) & ((1 << MAG_BITS) - 1)) << U_BITS) | (int(u) & ((1 << U_BITS) - 1))


def measurement_fields(word):
    word = int(word)
    return int(correlator.signed(word, U_BITS)), word >> U_BITS


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, int(value)))


def cell_value(mantissa, exponent):
    shift = int(exponent) + FRACTION_BITS
    if shift >= 0:
        return saturate(int(mantissa) << shift, CELL_BITS)
    return saturate(int(mantissa) >> -shift, CELL_BITS)


def map_beats(cells):
    beats = []
    for k in range(0, len(cells), 2):
        beats.append(((cells[k + 1] & 0xFFFFFFFF) << 32) | (cells[k] & 0xFFFFFFFF))
    return beats

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------


@dataclass
class Settings:
    pairs:         list
    frame_strips:  int = 32
    iterations:    int | None = None
    forward_taps:  int = 9
    normal_taps:   int = 30
    mag_threshold: int = 0
    kernel:        list = field(default_factory=lambda: [0] * KERNEL_LINES)

    def pair_register(self, j):
        angle_a, angle_b, scale = self.pairs[j]
        return (scale & 0x3FF) << 16 | (angle_b & 7) << 4 | (angle_a & 7)

    def solve_register(self):
        return (self.normal_taps & 0x1F) << 16 | (self.forward_taps & 0x1F) << 8 | (self.resolved_iterations() & 0xFF)

    def resolved_iterations(self):
        return DEFAULT_ITERATIONS if self.iterations is None else self.iterations

# ----------------------------------------------------------------------------
# Front end: correlation, CORDIC and unwrap
# ----------------------------------------------------------------------------


def strip_measurements(beats, pairs):
    """Measurement words of the 256 items of one strip, item order."""
    from . import cordic, unwrap

    re, im = correlator.correlate_strip(beats, pairs)
    words = []

    for patch in range(correlator.PATCHES):
        phases = []
        magnitudes = []
        for j in range(correlator.PAIRS):
            item = patch * correlator.PAIRS + j
            phase, mag = cordic.cordic(int(re[item]), int(im[item]))
            phases.append(phase)
            magnitudes.append(mag)
        unwrapped = unwrap.unwrap_patch(phases, [pair[2] for pair in pairs])
        words.extend(measurement_word(u, mag) for u, mag in zip(unwrapped, magnitudes))

    return words


def frame_measurements(strips, pairs):
    """Measurement words of a frame in slot order, slot = strip*256 + item."""
    words = []
    for beats in strips:
        words.extend(strip_measurements(beats, pairs))
    return words

# ----------------------------------------------------------------------------
# Whole frame
# ----------------------------------------------------------------------------


def frame_cells(strips, settings):
    from . import solver

    measurements = frame_measurements(strips, settings.pairs)
    solution = solver.solve(measurements, len(strips), settings.kernel, settings.resolved_iterations(),
                            settings.forward_taps, settings.normal_taps, settings.mag_threshold)
    cells = [cell_value(m, solution["exponent"]) for m in solution["x"]]
    if cells != solution["out"]:
        raise AssertionError("solver output cells differ from the output format")
    return cells


def run_frame(strips, settings):
    """Output beats of one frame: 8 * strips beats, two cells a beat."""
    if len(strips) != settings.frame_strips:
        raise ValueError(f"frame of {len(strips)} strips, settings say {settings.frame_strips}")
    return map_beats(frame_cells(strips, settings))


def run_stream(strips, settings):
    """Maps of every whole frame in a stream of strips; frames are independent."""
    count = settings.frame_strips
    return [run_frame(strips[f * count:(f + 1) * count], settings) for f in range(len(strips) // count)]


def strip_array(beats):
    """(1024, 8) sample words from 1024 beats given as 256-bit integers."""
    return np.array([correlator.unpack_beat(beat) for beat in beats], dtype=np.int64)
