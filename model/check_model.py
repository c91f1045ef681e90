#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_model.py    Self-test of the reference model
# ----------------------------------------------------------------------------

import math
import random
import sys

import numpy

import chain
import closed_loop
import estimator
import nco
import stimulus
import transform
import workload as w

failures = []


def check(condition, text):
    print(("pass  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


# ----------------------------------------------------------------------------
# Clean tone
# ----------------------------------------------------------------------------

def tone_rows(bin_position, amplitude, phase_degrees, count):
    rows = numpy.zeros((count, 4), dtype=numpy.int64)
    for n in range(count):
        angle = 2 * math.pi * (bin_position * n / 2048 + phase_degrees / 360)
        i = stimulus.quantize(amplitude * math.cos(angle))
        q = stimulus.quantize(amplitude * math.sin(angle))
        rows[n] = (i, q, q, -i)
    return rows


def tone_test():
    config = w.chain_config(rate=0)
    replica = nco.replica_set(0, 0, 0, 0, 0)
    worst = 0.0
    for bin_position, phase_degrees in ((100, 30.0), (57, -120.0), (200, 171.0), (75.25, 0.0)):
        rows = tone_rows(bin_position, 1500, phase_degrees, config.length)
        real, imaginary = chain.decimated_frame(rows, 0, 0, replica, config, 0)
        data = transform.transform(list(zip(real.tolist(), imaginary.tolist())))
        peak = transform.peak_search(data, config.bin_low, config.bin_high)
        result = estimator.estimate(data, peak)
        sample = data[transform.BIT_REVERSED[peak]]
        reference = math.degrees(math.atan2(sample[1], sample[0])) % 360
        cordic = result.phase * 360 / 65536
        error = abs((cordic - reference + 180) % 360 - 180)
        worst = max(worst, error)
        check(peak == round(bin_position),
              f"tone at bin {bin_position}: peak {peak}, fraction {result.fraction / 32768:+.3f}, "
              f"magnitude {result.magnitude}")
        check(error < 0.1, f"tone at bin {bin_position}: CORDIC {cordic:.3f} deg, atan2 {reference:.3f} deg")
    check(worst < 0.1, f"tone CORDIC against atan2, worst error {worst:.4f} deg")

    # CORDIC error by magnitude, since the vectors enter without guard bits
    generator = random.Random(1)
    for low, high in ((256, 1024), (1024, 4096), (4096, 46340)):
        worst = 0.0
        for _ in range(20000):
            radius = generator.uniform(low, high)
            angle = generator.uniform(-math.pi, math.pi)
            i = max(-32768, min(32767, round(radius * math.cos(angle))))
            q = max(-32768, min(32767, round(radius * math.sin(angle))))
            reference = math.degrees(math.atan2(q, i))
            cordic = estimator.cordic_phase((i, q)) * 360 / 65536
            worst = max(worst, abs((cordic - reference + 180) % 360 - 180))
        print(f"info  CORDIC magnitude {low} to {high}: worst error {worst:.4f} deg")
    check(worst < 0.1, "CORDIC at magnitude 4096 and above within 0.1 deg")


# ----------------------------------------------------------------------------
# Plain and vectorized forms agree
# ----------------------------------------------------------------------------

def agreement_test():
    generator = random.Random(2)
    check(all(estimator.square_root(v) == math.isqrt(v)
              for v in [0, 1, 2, 3, 2 ** 31, 2 ** 32 - 1] + [generator.randrange(2 ** 31) for _ in range(5000)]),
          "square root equals math.isqrt")

    rows = stimulus.peer_samples(3000, w.START_FREQUENCY, w.RATE, w.PATHS, w.DOPPLER_HZ, w.NOISE, 5)
    full = stimulus.full_scale_samples(3000, w.WINDOW)
    fast_config = w.chain_config()
    full_config = w.chain_config(0, [4 * h for h in fast_config.coefficients])
    same = True
    for _ in range(6):
        replica = nco.replica_set(generator.randrange(1 << 16), generator.randint(-50000, 50000),
                                  generator.randrange(256), w.START_FREQUENCY, w.RATE)
        first = generator.randrange(200)
        offset = generator.randrange(10)
        same &= (chain.process_chirp(rows, first, offset, replica, fast_config)
                 == chain.process_chirp_reference(rows, first, offset, replica, fast_config))
        same &= (chain.process_chirp(full, first, offset, replica, full_config)
                 == chain.process_chirp_reference(full, first, offset, replica, full_config))
        same &= (nco.phases(replica, offset, w.RATE, 2300)
                 == nco.phases_array(replica, offset, w.RATE, 2300).tolist())
    check(same, "vectorized chain equals the plain integer chain")


# ----------------------------------------------------------------------------
# Banks and Doppler
# ----------------------------------------------------------------------------

def bank_test():
    separate = True
    for stage in range(transform.STAGES):
        for j in range(256):
            a, b, _ = transform.butterfly_addresses(stage, j)
            separate &= chain.frame_location(a)[0] != chain.frame_location(b)[0]
    check(separate, "butterfly operands always lie in different banks")


def doppler_test():
    rows = stimulus.peer_samples(w.LINES, w.START_FREQUENCY, w.RATE, w.PATHS, w.DOPPLER_HZ, w.NOISE, w.SEED)
    replica = nco.replica_set(0, 0, 0, w.START_FREQUENCY, w.RATE)
    previous = None
    steps = []
    for j in range(w.CHIRPS):
        estimate = chain.process_chirp(rows, stimulus.nominal_first_sample(j), 2, replica, w.chain_config())[0]
        steps.append(estimator.doppler(estimate.phase, previous) * 360 / 65536)
        previous = estimate.phase
    expected = w.DOPPLER_HZ * 100e-6 * 360
    check(steps[0] == 0 and all(abs(step - expected) < 0.5 for step in steps[1:]),
          "workload Doppler " + " ".join(f"{step:.2f}" for step in steps) + f" deg, carrier offset {expected:.2f} deg")


# ----------------------------------------------------------------------------
# Closed loop
# ----------------------------------------------------------------------------

def loop_test():
    config = w.tracker_config()
    history = closed_loop.simulate(config, w.chain_config(), 48)
    nanoseconds_per_bin = 25.0 / (abs(w.RATE) * 2048 / 2 ** 32 * closed_loop.SAMPLES_PER_REF_CYCLE)
    print(f"\nclosed loop, KT {w.GAIN_TIMING}, KP {w.GAIN_PHASE}, KI {w.GAIN_INTEGRAL}, "
          f"target bin {w.TARGET_RANGE / 32768:.2f}, target phase {w.TARGET_PHASE * 360 / 65536:.1f} deg")
    print(" chirp   d   bin  range error       phase error      T     S    f        FW")
    timing = []
    phase = []
    for chirp, _, offset, e, state in history:
        range_error = ((e.bin << 15) + e.fraction - config.target_range) / 32768
        phase_error = ((e.phase - config.target_phase + 32768) % 65536 - 32768) * 360 / 65536
        timing.append(abs(range_error))
        phase.append(abs(phase_error))
        print(f"{chirp:6d} {offset:3d} {e.bin:5d} {range_error:+8.3f} bin {range_error * nanoseconds_per_bin:+8.1f} ns"
              f" {phase_error:+8.2f} deg {state.timing:7d} {state.step:4d} {state.fine:4d} {state.frequency:9d}")
    check(max(timing[:5]) > 5 and max(timing[-10:]) < 0.05,
          f"timing error falls from {max(timing[:5]):.2f} to {max(timing[-10:]):.3f} bins")
    check(max(phase[-10:]) < 2.0, f"phase error within {max(phase[-10:]):.2f} deg over the last 10 chirps")


def main():
    tone_test()
    agreement_test()
    bank_test()
    doppler_test()
    loop_test()
    print(f"\n{len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
