# ----------------------------------------------------------------------------
# stimulus.py    Converter stimulus and testbench timing
# ----------------------------------------------------------------------------

import math
import random
from dataclasses import dataclass

import numpy

# ----------------------------------------------------------------------------
# Testbench timing, in picoseconds
# ----------------------------------------------------------------------------

RESET_RELEASE = 1_000_000
REF_FIRST_EDGE = 12_500
REF_PERIOD = 25_000
ADC_FIRST_EDGE = 7_000
ADC_PERIOD = 40_000
SAMPLE_START = 96_000_000
CHIRP_CYCLES = 4000
INTERVAL_SAMPLES = 2500


def next_edge(time, first, period):
    """First clock edge strictly after time."""
    return first + period * ((time - first) // period + 1)


def reference_release():
    """Edge at which the second flop of the clk_ref reset synchronizer goes high."""
    return next_edge(next_edge(RESET_RELEASE, REF_FIRST_EDGE, REF_PERIOD), REF_FIRST_EDGE, REF_PERIOD)


def chirp_start(j):
    """clk_ref edge at which chirp_start rises for chirp j."""
    return reference_release() + (j + 1) * CHIRP_CYCLES * REF_PERIOD


def first_line_edge():
    """clk_adc edge at which the block captures line 0."""
    return next_edge(SAMPLE_START, ADC_FIRST_EDGE, ADC_PERIOD)


def nominal_first_sample(j):
    """First line captured at or after the chirp start edge."""
    return -((first_line_edge() - chirp_start(j)) // ADC_PERIOD)


def chirp_position(j):
    """Chirp start in line units (fractional)."""
    return (chirp_start(j) - first_line_edge()) / ADC_PERIOD


# ----------------------------------------------------------------------------
# Peer chirp
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Path:
    delay_ns: float
    amplitude: float
    phase_degrees: float


def gaussian(generator):
    """Box-Muller from the Mersenne Twister, stable across Python versions."""
    radius = math.sqrt(-2.0 * math.log(1.0 - generator.random()))
    return radius * math.cos(2.0 * math.pi * generator.random())


def chirp_phase(u, start_frequency, rate):
    """Chirp phase in cycles, u samples after the chirp start; matches the NCO recurrence."""
    return (start_frequency * u + rate * u * (u - 1) / 2) / 2.0 ** 32


def quantize(value):
    return max(-2048, min(2047, int(round(value))))


def peer_samples(lines, start_frequency, rate, paths, doppler_hz, noise, seed):
    """Direct-path peer chirp on two channels, repeating every chirp interval."""
    generator = random.Random(seed)
    origin = chirp_position(0)
    rows = numpy.zeros((lines, 4), dtype=numpy.int64)
    for n in range(lines):
        row = []
        for path in paths:
            position = n - origin - path.delay_ns / 40.0
            u = position - INTERVAL_SAMPLES * math.floor(position / INTERVAL_SAMPLES)
            cycles = (chirp_phase(u, start_frequency, rate) + doppler_hz * n * 40e-9
                      + path.phase_degrees / 360.0)
            angle = 2.0 * math.pi * cycles
            row.append(quantize(path.amplitude * math.cos(angle) + noise * gaussian(generator)))
            row.append(quantize(path.amplitude * math.sin(angle) + noise * gaussian(generator)))
        rows[n] = row
    return rows


# ----------------------------------------------------------------------------
# Full-scale frames
# ----------------------------------------------------------------------------

HIGH = 2047
LOW = -2048


def full_scale_samples(lines, window, half_period=101):
    """Full-scale square waves: short periods in even chirps, one step per half frame in odd chirps.

    Channel 0 has I = Q, channel 1 has Q = -1 - I, so after the mixer both decimated components
    exceed the limit near every step.
    """
    rows = numpy.zeros((lines, 4), dtype=numpy.int64)
    base = nominal_first_sample(0)
    for n in range(lines):
        j = (n - base + 64) // INTERVAL_SAMPLES
        p = n - nominal_first_sample(j)
        if j % 2 == 0:
            high = (p // half_period) % 2 == 0
        else:
            high = 4 * window <= p < 4 * window + 1024
        value = HIGH if high else LOW
        rows[n] = (value, value, value, -1 - value)
    return rows
