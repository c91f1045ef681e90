# ----------------------------------------------------------------------------
# closed_loop.py    Tracker closed around the chain on a peer chirp
# ----------------------------------------------------------------------------

import math
import random
from dataclasses import dataclass

import numpy

import chain
import stimulus
import tracker

CLOCK_RATIO = 3                   # core cycles per converter sample
SAMPLES_PER_REF_CYCLE = 0.625
NANOSECONDS_PER_SAMPLE = 40.0


@dataclass(frozen=True)
class Peer:
    delay_samples: float = 140.0      # direct-path chirp start after the nominal chirp start
    drift_samples: float = 0.00125    # per chirp, 0.5 ppm of 100 us
    doppler: float = 80.0 * 40e-9     # carrier offset, cycles per sample
    amplitude: float = 1400.0
    phase_cycles: float = 0.1
    noise: float = 3.0


def stamps(event_time, phase):
    """First sample after a chirp event and its offset d in core cycles.

    The event is stamped about 3.5 core cycles after its clk_ref edge and a sample
    about one converter period plus 2.5 core cycles after its capture edge.
    """
    event_stamp = math.ceil(CLOCK_RATIO * event_time + 3.5 + phase)
    line = math.floor(event_time) - 2
    while True:
        sample_stamp = math.ceil(CLOCK_RATIO * (line + 1) + 2.5 + phase)
        if sample_stamp >= event_stamp:
            return line, sample_stamp - event_stamp
        line += 1


def chirp_rows(first, length, peer, chirp, config, generator):
    """Converter rows from line first on, channel 1 a copy of channel 0 with its own noise."""
    start = chirp * stimulus.INTERVAL_SAMPLES + peer.delay_samples + chirp * peer.drift_samples
    rows = numpy.zeros((length, 4), dtype=numpy.int64)
    for index in range(length):
        n = first + index
        cycles = (stimulus.chirp_phase(n - start, config.start_frequency, config.rate)
                  + peer.doppler * n + peer.phase_cycles)
        angle = 2.0 * math.pi * cycles
        for channel in range(2):
            i = peer.amplitude * math.cos(angle) + peer.noise * stimulus.gaussian(generator)
            q = peer.amplitude * math.sin(angle) + peer.noise * stimulus.gaussian(generator)
            rows[index, 2 * channel] = stimulus.quantize(i)
            rows[index, 2 * channel + 1] = stimulus.quantize(q)
    return rows


def simulate(config, chain_config, chirps, peer=Peer(), seed=1, clock_phase=0.37):
    """Runs the loop; words from chirp j's estimate take effect at chirp j+2."""
    generator = random.Random(seed)
    state = tracker.TrackerState()
    applied = [state, state]
    history = []
    for chirp in range(chirps):
        words = applied[chirp]
        event_time = chirp * stimulus.INTERVAL_SAMPLES + SAMPLES_PER_REF_CYCLE * (words.timing >> 8)
        first, offset = stamps(event_time, clock_phase)
        rows = chirp_rows(first, chain_config.length, peer, chirp, config, generator)
        replica = tracker.replica_for(words, config)
        estimates = chain.process_chirp(rows, 0, offset, replica, chain_config)
        estimate = estimates[0]
        state = tracker.update(state, config, estimate.bin, estimate.fraction, estimate.phase)
        applied.append(state)
        history.append((chirp, first, offset, estimate, state))
    return history
