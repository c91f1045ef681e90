# ----------------------------------------------------------------------------
# transform.py    512-point DIF transform and peak search
# ----------------------------------------------------------------------------

import numpy

import tables
from fixed import bit_reverse, fits

POINTS = 512
STAGES = 9
COSINE = tables.twiddle_cosine()
SINE = tables.twiddle_sine()
BIT_REVERSED = [bit_reverse(n) for n in range(POINTS)]


def butterfly_addresses(stage, j):
    span = 256 >> stage
    p = j & (span - 1)
    group = j >> (8 - stage)
    a = group * 2 * span + p
    return a, a + span, p << stage


def butterfly(a, b, twiddle):
    sum_i = (a[0] + b[0] + 1) >> 1
    sum_q = (a[1] + b[1] + 1) >> 1
    difference_i = a[0] - b[0]
    difference_q = a[1] - b[1]
    out_i = (difference_i * COSINE[twiddle] + difference_q * SINE[twiddle] + 32768) >> 16
    out_q = (difference_q * COSINE[twiddle] - difference_i * SINE[twiddle] + 32768) >> 16
    for value in (sum_i, sum_q, out_i, out_q):
        assert fits(value, 16), "butterfly output wraps"
    return (sum_i, sum_q), (out_i, out_q)


def transform(frame):
    """In-place DIF on a list of (I, Q); the result is in bit-reversed order."""
    data = list(frame)
    for stage in range(STAGES):
        for j in range(256):
            a, b, twiddle = butterfly_addresses(stage, j)
            data[a], data[b] = butterfly(data[a], data[b], twiddle)
    return data


def peak_search(data, bin_low, bin_high):
    """Largest I^2 + Q^2 in [bin_low, bin_high]; the lower bin wins a tie."""
    best_bin = bin_low
    best_power = -1
    for n in range(POINTS):
        k = BIT_REVERSED[n]
        if bin_low <= k <= bin_high:
            power = data[n][0] ** 2 + data[n][1] ** 2
            if power > best_power or (power == best_power and k < best_bin):
                best_bin = k
                best_power = power
    return best_bin


# ----------------------------------------------------------------------------
# Vectorized form, exact in int64
# ----------------------------------------------------------------------------

COSINE_ARRAY = numpy.array(COSINE, dtype=numpy.int64)
SINE_ARRAY = numpy.array(SINE, dtype=numpy.int64)
STAGE_ADDRESSES = [numpy.array([butterfly_addresses(s, j) for j in range(256)], dtype=numpy.int64).T
                   for s in range(STAGES)]


def transform_array(real, imaginary):
    """Same as transform() on two int64 arrays; every butterfly of a stage is independent."""
    real = numpy.array(real, dtype=numpy.int64)
    imaginary = numpy.array(imaginary, dtype=numpy.int64)
    for stage in range(STAGES):
        a, b, twiddle = STAGE_ADDRESSES[stage]
        a_i, a_q, b_i, b_q = real[a], imaginary[a], real[b], imaginary[b]
        cosine = COSINE_ARRAY[twiddle]
        sine = SINE_ARRAY[twiddle]
        difference_i = a_i - b_i
        difference_q = a_q - b_q
        real[a] = (a_i + b_i + 1) >> 1
        imaginary[a] = (a_q + b_q + 1) >> 1
        real[b] = (difference_i * cosine + difference_q * sine + 32768) >> 16
        imaginary[b] = (difference_q * cosine - difference_i * sine + 32768) >> 16
        for values in (real, imaginary):
            assert values.min() >= -32768 and values.max() <= 32767, "butterfly output wraps"
    return real, imaginary
