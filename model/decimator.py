# ----------------------------------------------------------------------------
# decimator.py    4:1 FIR decimator with output limit
# ----------------------------------------------------------------------------

import numpy

from fixed import fits, saturate

LIMIT = 16383


def decimate(rail, coefficients, first, count):
    """Outputs first .. first+count-1 of one rail, input index 0 is the chirp's first sample."""
    outputs = []
    for k in range(first, first + count):
        newest = 4 * k + 3
        accumulator = 0
        for j, h in enumerate(coefficients):
            if newest - j >= 0:
                accumulator += h * rail[newest - j]
        assert fits(accumulator, 38)
        outputs.append(saturate((accumulator + 32768) >> 16, LIMIT))
    return outputs


def decimate_array(rail, coefficients, first, count):
    """Same as decimate() on an int64 array, exact because every term fits in 38 bits."""
    taps = len(coefficients)
    padded = numpy.concatenate([numpy.zeros(taps, dtype=numpy.int64), numpy.asarray(rail, dtype=numpy.int64)])
    newest = 4 * numpy.arange(first, first + count, dtype=numpy.int64) + 3 + taps
    accumulator = numpy.zeros(count, dtype=numpy.int64)
    for j, h in enumerate(coefficients):
        accumulator += h * padded[newest - j]
    return numpy.clip((accumulator + 32768) >> 16, -LIMIT, LIMIT)
