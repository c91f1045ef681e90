# ----------------------------------------------------------------------------
# estimator.py    Magnitude, fractional bin, CORDIC phase
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import tables
from fixed import bit_reverse, fits, unsigned, wrap

ANGLES = tables.cordic_angles()


@dataclass(frozen=True)
class Estimate:
    bin: int
    fraction: int
    magnitude: int
    phase: int


def square_root(value):
    """Floor square root by shift and subtract, 32-bit radicand."""
    root = 0
    remainder = 0
    for step in range(15, -1, -1):
        remainder = (remainder << 2) | ((value >> (2 * step)) & 3)
        trial = (root << 2) | 1
        root <<= 1
        if remainder >= trial:
            remainder -= trial
            root |= 1
    return root


def magnitude(sample):
    return square_root(sample[0] ** 2 + sample[1] ** 2)


def fraction(low, centre, high):
    numerator = high - low
    denominator = 2 * (2 * centre - low - high)
    if denominator <= 0:
        return 0
    value = min(16384, (abs(numerator) * 32768) // denominator)
    return -value if numerator < 0 else value


def cordic_phase(sample):
    i, q = sample
    if i < 0:
        x, y, z = -i, -q, 32768
    else:
        x, y, z = i, q, 0
    for step, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        assert fits(x, 19) and fits(y, 19)
    return unsigned(z, 16)


def estimate(data, peak):
    """Estimate of one channel from its bit-reversed transform output and peak bin."""
    def read(k):
        return data[bit_reverse(k % 512)]

    low = magnitude(read(peak - 1))
    centre = magnitude(read(peak))
    high = magnitude(read(peak + 1))
    return Estimate(peak, fraction(low, centre, high), centre, cordic_phase(read(peak)))


def doppler(phase, previous):
    """Phase change of a channel, 0 when no previous estimate is valid."""
    if previous is None:
        return 0
    return wrap(phase - previous, 16)
