#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# generate_vectors.py    Testbench vectors from the reference model
# ----------------------------------------------------------------------------

import argparse
import pathlib
import random
import time


import chain
import closed_loop
import nco
import stimulus
import tables
import tracker
import workload as w
from fixed import unsigned

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent


# ----------------------------------------------------------------------------
# File writers
# ----------------------------------------------------------------------------

def write_lines(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(line + "\n" for line in lines))


def write_samples(path, rows):
    write_lines(path, ["".join(f"{value & 0xFFF:03x}" for value in row) for row in rows.tolist()])


def write_config(path, writes):
    lines = []
    for address, data in writes:
        lines += [f"{address:08x}", f"{unsigned(data, 32):08x}"]
    write_lines(path, lines + ["ffffffff"])


def config_writes(config, start_frequency, coefficients=None):
    a = w.ADDRESS
    writes = [
        (a["WINDOW"], config.window),
        (a["BINS"], (config.bin_high << 16) | config.bin_low),
        (a["F_START"], start_frequency),
        (a["RATE"], config.rate),
        (a["TRACK_CFG"], 0),
        (a["TRACK_KT"], w.GAIN_TIMING),
        (a["TRACK_KPI"], (w.GAIN_INTEGRAL << 16) | w.GAIN_PHASE),
        (a["TARGET_RANGE"], w.TARGET_RANGE),
        (a["TARGET_PHASE"], w.TARGET_PHASE),
    ]
    if coefficients is not None:
        writes += [(a["COEF"] + 4 * j, unsigned(h, 16)) for j, h in enumerate(coefficients)]
    return writes


def result_row(first, offset, estimates):
    fields = [f"{first:08x}", f"{offset:02x}"]
    for e in estimates:
        fields += [f"{e.bin:04x}", f"{unsigned(e.fraction, 16):04x}", f"{e.magnitude:04x}", f"{e.phase:04x}"]
    return "".join(fields)


# ----------------------------------------------------------------------------
# Chain cases
# ----------------------------------------------------------------------------

def expected_rows(rows, start_frequency, rate, config):
    """One row per chirp, first sample s within the search range, and offset d."""
    replica = nco.replica_set(0, 0, 0, start_frequency, rate)
    lines = []
    for j in range(w.CHIRPS):
        nominal = stimulus.nominal_first_sample(j)
        for first in range(nominal - w.SEARCH, nominal + w.SEARCH + 1):
            for offset in w.OFFSETS:
                estimates = chain.process_chirp(rows, first, offset, replica, config)
                lines.append(result_row(first, offset, estimates))
    return lines


def frame_extremes(rows, start_frequency, rate, config):
    """Largest and smallest decimated component over every frame of the case."""
    replica = nco.replica_set(0, 0, 0, start_frequency, rate)
    largest = []
    smallest = []
    for j in range(w.CHIRPS):
        nominal = stimulus.nominal_first_sample(j)
        for first in range(nominal - w.SEARCH, nominal + w.SEARCH + 1):
            for channel in range(2):
                for rail in chain.decimated_frame(rows, first, 0, replica, config, channel):
                    largest.append(int(rail.max()))
                    smallest.append(int(rail.min()))
    return min(largest), max(largest), min(smallest), max(smallest)


def chain_case(folder, rows, start_frequency, rate, coefficients=None, bins=(w.BIN_LOW, w.BIN_HIGH)):
    config = w.chain_config(rate, coefficients, bins)
    write_samples(folder / "samples.hex", rows)
    write_config(folder / "config.hex", config_writes(config, start_frequency, coefficients))
    lines = expected_rows(rows, start_frequency, rate, config)
    write_lines(folder / "expected.hex", lines)

    # Spot check against the plain integer chain
    replica = nco.replica_set(0, 0, 0, start_frequency, rate)
    for j in range(w.CHIRPS):
        first = stimulus.nominal_first_sample(j)
        offset = j % len(w.OFFSETS)
        row = result_row(first, offset, chain.process_chirp_reference(rows, first, offset, replica, config))
        assert row in lines, "vectorized and plain chains disagree"
    extremes = frame_extremes(rows, start_frequency, rate, config)
    print(f"{folder.name}: {len(rows)} samples, {len(lines)} expected rows, "
          f"frame maxima {extremes[0]}..{extremes[1]}, minima {extremes[2]}..{extremes[3]}")
    return extremes


def workload_case(folder):
    rows = stimulus.peer_samples(w.LINES, w.START_FREQUENCY, w.RATE, w.PATHS, w.DOPPLER_HZ, w.NOISE, w.SEED)
    largest_max, _, _, smallest_min = chain_case(folder, rows, w.START_FREQUENCY, w.RATE)
    assert largest_max < 16383 and smallest_min > -16383, "workload frame reaches the limit"


def full_scale_case(folder):
    # Four times the default set (DC gain 2), so full-scale input drives the decimator into its limit
    coefficients = [4 * h for h in tables.coefficients(tables.DESIGN_TAPS)]
    rows = stimulus.full_scale_samples(w.LINES, w.WINDOW)
    extremes = chain_case(folder, rows, 0, 0, coefficients, bins=(1, 255))
    assert extremes[0] == 16383 and extremes[3] == -16383, "full-scale frame misses the limit"


# ----------------------------------------------------------------------------
# Tracker case
# ----------------------------------------------------------------------------

def tracker_row(start, config, estimate, state):
    replica = tracker.replica_for(state, config)
    fields = [
        f"{start:02x}",
        f"{config.gain_timing:04x}", f"{config.gain_phase:04x}", f"{config.gain_integral:04x}",
        f"{unsigned(config.target_range, 24):06x}", f"{unsigned(config.target_phase, 16):04x}",
        f"{unsigned(config.start_frequency, 32):08x}", f"{unsigned(config.rate, 32):08x}",
        f"{estimate[0]:04x}", f"{unsigned(estimate[1], 16):04x}", f"{unsigned(estimate[2], 16):04x}",
        f"{unsigned(state.timing, 24):06x}", f"{unsigned(state.step, 9):04x}", f"{state.fine:02x}",
        f"{unsigned(state.frequency, 32):08x}", f"{unsigned(state.phase, 32):08x}",
        f"{state.identifier:02x}", f"{replica.phase:04x}", f"{unsigned(replica.frequency, 32):08x}",
        f"{unsigned(replica.phase_per_cycle, 32):08x}", f"{unsigned(replica.rate_per_cycle, 32):08x}",
        f"{unsigned(replica.fine_phase, 32):08x}", f"{unsigned(replica.fine_frequency, 32):08x}",
    ]
    return "".join(fields)


def tracker_sequence(config, estimates):
    state = tracker.TrackerState()
    lines = []
    for index, estimate in enumerate(estimates):
        state = tracker.update(state, config, *estimate)
        lines.append(tracker_row(1 if index == 0 else 0, config, estimate, state))
    return lines


def tracker_case(folder):
    lines = []

    # Closed loop with the default gains
    config = w.tracker_config()
    history = closed_loop.simulate(config, w.chain_config(), 48)
    lines += tracker_sequence(config, [(e.bin, e.fraction, e.phase) for _, _, _, e, _ in history])

    # Random settings and estimates
    generator = random.Random(0x7472)
    for _ in range(8):
        config = tracker.TrackerConfig(
            generator.randrange(1 << 16), generator.randrange(1 << 16), generator.randrange(1 << 16),
            generator.randrange(1 << 24), generator.randrange(1 << 16),
            generator.randrange(1 << 32), generator.randrange(1 << 32))
        estimates = [(generator.randrange(512), generator.randint(-16384, 16384), generator.randrange(1 << 16))
                     for _ in range(24)]
        lines += tracker_sequence(config, estimates)

    # Limits: saturated timing steps until T wraps, largest phase errors
    config = tracker.TrackerConfig(0xFFFF, 0xFFFF, 0xFFFF, 0, 0x8000, 0x7FFF_FFFF, -(1 << 31))
    estimates = [(511, 16384, 0)] * 260 + [(0, -16384, 0x7FFF)] * 20
    lines += tracker_sequence(config, estimates)
    config = tracker.TrackerConfig(0xFFFF, 0, 0x8000, 0xFF_FFFF, 0, 0x8000_0000, 1)
    lines += tracker_sequence(config, [(0, -16384, 0x8000), (256, 0, 0), (1, 0, 0xFFFF)] * 4)

    write_lines(folder / "updates.hex", lines)
    print(f"{folder.name}: {len(lines)} update rows")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("cases", nargs="*", default=["workload", "fullscale", "tracker"])
    arguments = parser.parse_args()

    builders = {"workload": workload_case, "fullscale": full_scale_case, "tracker": tracker_case}
    for name in arguments.cases:
        started = time.time()
        builders[name](arguments.output / name)
        print(f"{name}: {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
