# ----------------------------------------------------------------------------
# tables.py    Constant tables shared by the model and the RTL
# ----------------------------------------------------------------------------

import math

SINE_ENTRIES = 256
SINE_AMPLITUDE = 2047
TWIDDLE_ENTRIES = 256
TWIDDLE_AMPLITUDE = 32767
CORDIC_STEPS = 14
ALLOWED_TAPS = (16, 20, 24, 28, 32)

# Decimator length of the design, chosen at the first synthesis
DESIGN_TAPS = 16

# Decimation filter design, as fractions of the converter rate
FILTER_CUTOFF = 0.08
FILTER_STOPBAND = 0.17


def sine_table():
    return [round(SINE_AMPLITUDE * math.sin(math.pi / 2 * (k + 0.5) / SINE_ENTRIES))
            for k in range(SINE_ENTRIES)]


def twiddle_cosine():
    return [round(TWIDDLE_AMPLITUDE * math.cos(2 * math.pi * t / 512)) for t in range(TWIDDLE_ENTRIES)]


def twiddle_sine():
    return [round(TWIDDLE_AMPLITUDE * math.sin(2 * math.pi * t / 512)) for t in range(TWIDDLE_ENTRIES)]


def cordic_angles():
    return [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(CORDIC_STEPS)]


def blackman(n, length):
    phase = 2 * math.pi * n / (length - 1)
    return 0.42 - 0.5 * math.cos(phase) + 0.08 * math.cos(2 * phase)


def coefficients(taps):
    """Blackman-windowed sinc low-pass in Q1.15, summing to exactly 32768."""
    centre = (taps - 1) / 2
    ideal = []
    for n in range(taps):
        x = n - centre
        sinc = 2 * FILTER_CUTOFF if x == 0 else math.sin(2 * math.pi * FILTER_CUTOFF * x) / (math.pi * x)
        ideal.append(sinc * blackman(n, taps))
    total = sum(ideal)
    quantized = [round(32768 * value / total) for value in ideal]

    # Put the rounding residue on the centre taps, keeping the filter symmetric
    residue = 32768 - sum(quantized)
    middle = taps // 2
    quantized[middle - 1] += residue // 2
    quantized[middle] += residue - residue // 2
    return quantized


def response_db(taps_values, frequency):
    real = sum(h * math.cos(2 * math.pi * frequency * n) for n, h in enumerate(taps_values))
    imag = sum(h * math.sin(2 * math.pi * frequency * n) for n, h in enumerate(taps_values))
    magnitude = math.hypot(real, imag) / 32768
    return 20 * math.log10(max(magnitude, 1e-12))


def stopband_rejection_db(taps):
    values = coefficients(taps)
    points = [FILTER_STOPBAND + (0.5 - FILTER_STOPBAND) * i / 2000 for i in range(2001)]
    return -max(response_db(values, f) for f in points)
