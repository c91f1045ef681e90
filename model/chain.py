# ----------------------------------------------------------------------------
# chain.py    One chirp through mixer, decimator, transform, estimator
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy

import decimator
import estimator
import nco
import tables
import transform

FRAME = 512


@dataclass(frozen=True)
class ChainConfig:
    window: int = 16
    bin_low: int = 1
    bin_high: int = 255
    rate: int = 0
    coefficients: tuple = field(default_factory=lambda: tuple(tables.coefficients(tables.DESIGN_TAPS)))

    @property
    def effective_window(self):
        return min(self.window, 110)

    @property
    def length(self):
        """Converter samples a chirp uses, counted from its first sample."""
        return 4 * (self.effective_window + FRAME - 1) + 4


def frame_location(m):
    """Bank and word address of frame sample m."""
    return bin(m & 511).count("1") & 1, (m >> 1) & 255


def channel_result(real, imaginary, config):
    data = list(zip((int(v) for v in real), (int(v) for v in imaginary)))
    peak = transform.peak_search(data, config.bin_low, config.bin_high)
    return estimator.estimate(data, peak)


def process_chirp(samples, first, offset, replica, config):
    """Estimates of both channels for a chirp whose first sample is samples[first].

    samples is an int64 array of rows (i0, q0, i1, q1).
    """
    length = config.length
    block = numpy.asarray(samples[first:first + length], dtype=numpy.int64)
    assert len(block) == length, "stimulus too short for this chirp"
    words = nco.phases_array(replica, offset, config.rate, length)
    sine, cosine = nco.sine_cosine_array(words)

    results = []
    for channel in range(2):
        mixed = nco.mix_array(block[:, 2 * channel], block[:, 2 * channel + 1], sine, cosine)
        rails = [decimator.decimate_array(rail, config.coefficients, config.effective_window, FRAME)
                 for rail in mixed]
        real, imaginary = transform.transform_array(*rails)
        results.append(channel_result(real, imaginary, config))
    return results


def process_chirp_reference(samples, first, offset, replica, config):
    """Plain integer form of process_chirp(), one sample and one butterfly at a time."""
    length = config.length
    block = [tuple(int(v) for v in row) for row in samples[first:first + length]]
    assert len(block) == length, "stimulus too short for this chirp"
    words = nco.phases(replica, offset, config.rate, length)

    results = []
    for channel in range(2):
        rail_i = []
        rail_q = []
        for row, word in zip(block, words):
            sine, cosine = nco.sine_cosine(word)
            out_i, out_q = nco.mix(row[2 * channel], row[2 * channel + 1], sine, cosine)
            rail_i.append(out_i)
            rail_q.append(out_q)
        frame_i = decimator.decimate(rail_i, config.coefficients, config.effective_window, FRAME)
        frame_q = decimator.decimate(rail_q, config.coefficients, config.effective_window, FRAME)
        data = transform.transform(list(zip(frame_i, frame_q)))
        peak = transform.peak_search(data, config.bin_low, config.bin_high)
        results.append(estimator.estimate(data, peak))
    return results


def decimated_frame(samples, first, offset, replica, config, channel):
    """Captured frame of one channel, for inspection."""
    length = config.length
    block = numpy.asarray(samples[first:first + length], dtype=numpy.int64)
    words = nco.phases_array(replica, offset, config.rate, length)
    sine, cosine = nco.sine_cosine_array(words)
    mixed = nco.mix_array(block[:, 2 * channel], block[:, 2 * channel + 1], sine, cosine)
    return [decimator.decimate_array(rail, config.coefficients, config.effective_window, FRAME)
            for rail in mixed]
