# ----------------------------------------------------------------------------
# workload.py    Register settings and peer paths of the vector cases
# ----------------------------------------------------------------------------

import chain
import stimulus
import tracker

# Chirp: 9.375 MHz down to -10.6 MHz over 2,500 samples
START_FREQUENCY = 0x6000_0000
RATE = -1_374_390

WINDOW = 48
BIN_LOW = 8
BIN_HIGH = 248

# Loop gains: timing 0.25 per chirp, phase 0.30 proportional and 0.05 integral
GAIN_TIMING = 312
GAIN_PHASE = 9830
GAIN_INTEGRAL = 3277
TARGET_RANGE = 64 << 15
TARGET_PHASE = 0x2000

CHIRPS = 6
LINES = 15000
SEARCH = 6
OFFSETS = range(10)

PATHS = (stimulus.Path(delay_ns=4852.0, amplitude=1400.0, phase_degrees=40.0),
         stimulus.Path(delay_ns=5004.0, amplitude=900.0, phase_degrees=-115.0))
DOPPLER_HZ = 80.0
NOISE = 3.0
SEED = 0x6373

# Registers
ADDRESS = {
    "WINDOW": 0x020,
    "BINS": 0x024,
    "F_START": 0x028,
    "RATE": 0x02C,
    "TRACK_CFG": 0x030,
    "TRACK_KT": 0x034,
    "TRACK_KPI": 0x038,
    "TARGET_RANGE": 0x03C,
    "TARGET_PHASE": 0x040,
    "COEF": 0x080,
}


def tracker_config(start_frequency=START_FREQUENCY, rate=RATE):
    return tracker.TrackerConfig(GAIN_TIMING, GAIN_PHASE, GAIN_INTEGRAL, TARGET_RANGE, TARGET_PHASE,
                                 start_frequency, rate)


def chain_config(rate=RATE, coefficients=None, bins=(BIN_LOW, BIN_HIGH)):
    if coefficients is None:
        return chain.ChainConfig(WINDOW, bins[0], bins[1], rate)
    return chain.ChainConfig(WINDOW, bins[0], bins[1], rate, tuple(coefficients))
