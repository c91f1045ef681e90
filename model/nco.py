# ----------------------------------------------------------------------------
# nco.py    Chirp replica, sine and cosine, dechirp mixer
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy

import tables
from fixed import unsigned, wrap

SINE = tables.sine_table()
SINE_ARRAY = numpy.array(SINE, dtype=numpy.int64)


@dataclass(frozen=True)
class ReplicaSet:
    phase: int            # P16, 2^16 is one cycle
    frequency: int        # F, 2^32 is one cycle per sample
    fine: int             # f, 1/256 clk_ref cycle
    phase_per_cycle: int  # A1
    rate_per_cycle: int   # R1
    fine_phase: int       # FINEA
    fine_frequency: int   # FINER
    identifier: int = 0


def replica_set(phase, frequency_word, fine, start_frequency, rate, identifier=0):
    """Replica set for the posted words, as the tracker computes it."""
    frequency = wrap(start_frequency + frequency_word, 32)
    phase_per_cycle = wrap((frequency * 21845) >> 16, 32)
    rate_per_cycle = wrap((wrap(rate, 32) * 21845) >> 16, 32)
    fine_phase = wrap((phase_per_cycle * (fine * 15)) >> 11, 32)
    fine_frequency = wrap((rate_per_cycle * (fine * 15)) >> 11, 32)
    return ReplicaSet(unsigned(phase, 16), frequency, fine, phase_per_cycle, rate_per_cycle,
                      fine_phase, fine_frequency, identifier & 3)


def initial_phase(replica, offset):
    """Phase and frequency of the chirp's first sample, pre-advanced by offset d."""
    phase = unsigned((replica.phase << 16) + offset * replica.phase_per_cycle - replica.fine_phase, 32)
    frequency = unsigned(replica.frequency + offset * replica.rate_per_cycle - replica.fine_frequency, 32)
    return phase, frequency


def phases(replica, offset, rate, count):
    """Phase words of samples 0 .. count-1 of a chirp."""
    phase, frequency = initial_phase(replica, offset)
    rate = unsigned(rate, 32)
    words = []
    for _ in range(count):
        words.append(phase)
        phase = unsigned(phase + frequency, 32)
        frequency = unsigned(frequency + rate, 32)
    return words


def sine_cosine(phase):
    index = phase >> 22
    quadrant = index >> 8
    k = index & 255
    if quadrant == 0:
        return SINE[k], SINE[255 - k]
    if quadrant == 1:
        return SINE[255 - k], -SINE[k]
    if quadrant == 2:
        return -SINE[k], -SINE[255 - k]
    return -SINE[255 - k], SINE[k]


def mix(i, q, sine, cosine):
    """One channel times e^(-j phase), 16-bit result."""
    out_i = (i * cosine + q * sine + 128) >> 8
    out_q = (q * cosine - i * sine + 128) >> 8
    return out_i, out_q


# ----------------------------------------------------------------------------
# Vectorized forms, exact in int64
# ----------------------------------------------------------------------------

def phases_array(replica, offset, rate, count):
    """Closed form of phases(): phase0 + n*freq0 + RATE*n*(n-1)/2, modulo 2^32."""
    phase, frequency = initial_phase(replica, offset)
    n = numpy.arange(count, dtype=numpy.int64)
    triangle = (n * (n - 1)) // 2
    words = (phase + n * frequency) & 0xFFFFFFFF
    words = (words + (triangle * unsigned(rate, 32)) % (1 << 32)) & 0xFFFFFFFF
    return words


def sine_cosine_array(words):
    index = words >> 22
    quadrant = index >> 8
    k = index & 255
    low = SINE_ARRAY[k]
    high = SINE_ARRAY[255 - k]
    sine = numpy.select([quadrant == 0, quadrant == 1, quadrant == 2], [low, high, -low], -high)
    cosine = numpy.select([quadrant == 0, quadrant == 1, quadrant == 2], [high, -low, -high], low)
    return sine, cosine


def mix_array(i, q, sine, cosine):
    out_i = (i * cosine + q * sine + 128) >> 8
    out_q = (q * cosine - i * sine + 128) >> 8
    return out_i, out_q
