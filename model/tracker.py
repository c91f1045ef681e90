# ----------------------------------------------------------------------------
# tracker.py    Timing, phase and frequency loops
# ----------------------------------------------------------------------------

from dataclasses import dataclass, replace

from fixed import saturate, unsigned, wrap
from nco import replica_set


@dataclass(frozen=True)
class TrackerConfig:
    gain_timing: int = 0      # KT
    gain_phase: int = 0       # KP
    gain_integral: int = 0    # KI
    target_range: int = 0     # Q9.15 bins, 24-bit
    target_phase: int = 0
    start_frequency: int = 0  # F_START
    rate: int = 0             # RATE


@dataclass(frozen=True)
class TrackerState:
    timing: int = 0       # T, 1/256 clk_ref cycle
    integral: int = 0     # I
    phase: int = 0        # P
    frequency: int = 0    # FW
    identifier: int = 0
    step: int = 0         # S of the last update
    fine: int = 0         # f of the last update


def update(state, config, bin, fraction, phase):
    """One update from the chosen channel's estimate; returns the new state."""
    range_error = (bin << 15) + wrap(fraction, 16) - unsigned(config.target_range, 24)
    correction = saturate((range_error * config.gain_timing) >> 16, 32767)
    timing = wrap(state.timing + correction, 24)
    step = wrap((timing >> 8) - (state.timing >> 8), 9)
    fine = timing & 255

    phase_error = wrap(phase - config.target_phase, 16)
    integral = wrap(state.integral + phase_error * config.gain_integral, 32)
    phase_word = wrap(state.phase + integral + ((phase_error * config.gain_phase) << 1), 32)
    frequency = wrap((integral * 1678) >> 22, 32)

    return replace(state, timing=timing, integral=integral, phase=phase_word, frequency=frequency,
                   identifier=(state.identifier + 1) & 3, step=step, fine=fine)


def replica_for(state, config):
    """Replica set handed to the NCO for the words of this state."""
    return replica_set(unsigned(state.phase, 32) >> 16, state.frequency, state.timing & 255,
                       config.start_frequency, config.rate, state.identifier)
