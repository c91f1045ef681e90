# ----------------------------------------------------------------------------
# fixed.py    Two's-complement helpers for the bit-accurate model
# ----------------------------------------------------------------------------


def wrap(value, bits):
    """Keeps the low bits and reads them as a signed value."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, limit):
    return max(-limit, min(limit, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def bit_reverse(value, bits=9):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result
