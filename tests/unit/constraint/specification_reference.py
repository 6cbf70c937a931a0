"""Scalar output stage, CORDIC and generator, written from the specification"""

import math


def wrap(value, bits):
    """Two's-complement wrap of an integer to `bits` bits."""
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def clamp(value, bits):
    """Clamp an integer to the signed range of `bits` bits."""
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def conjugate_q(q):
    """Output conjugation of a 23-bit Q value."""
    return clamp(-q, 23)


def shift_sample(value, shift):
    """Rounding shift and 16-bit saturation; returns (result, clamped)."""
    wide = (value + ((1 << (shift - 1)) if shift > 0 else 0)) >> shift
    result = clamp(wide, 16)
    return result, result != wide


def magnitude_bits(value):
    """The 22 magnitude bits of a 23-bit value."""
    sign = (1 << 23) - 1 if value < 0 else 0
    return ((value & ((1 << 23) - 1)) ^ sign) & ((1 << 22) - 1)


def leading_zeros(value):
    """Leading zeros of a 22-bit value."""
    for position in range(21, -1, -1):
        if value >> position & 1:
            return 21 - position
    return 22


def arctangents(iterations):
    return [math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5) for i in range(iterations)]


def inverse_gain(iterations):
    gain = 1.0
    for i in range(iterations):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    return math.floor(64 * 1024 / gain + 0.5)


def vector(i_value, q_value, iterations):
    """Vectoring CORDIC: the 16-bit angle of (I, Q)."""
    if i_value < 0:
        x, y, z = wrap(-i_value, 18), wrap(-q_value, 18), 0x8000
    else:
        x, y, z = i_value, q_value, 0
    for i, angle in enumerate(arctangents(iterations)):
        if y >= 0:
            x, y, z = wrap(x + (y >> i), 18), wrap(y - (x >> i), 18), (z + angle) & 0xFFFF
        else:
            x, y, z = wrap(x - (y >> i), 18), wrap(y + (x >> i), 18), (z - angle) & 0xFFFF
    return z


def quantise(phi):
    """The 8-bit phase of a 16-bit angle."""
    return ((phi + 128) >> 8) % 256


def rotate(amplitude, theta, iterations):
    """Rotation CORDIC: (I, Q) of amplitude 0..256 at the 16-bit angle theta."""
    x0 = (amplitude * inverse_gain(iterations)) >> 10
    if (theta >> 14) in (1, 2):
        x, y, z = -x0, 0, (theta - 0x8000) & 0xFFFF
    else:
        x, y, z = x0, 0, theta
    z = wrap(z, 16)
    for i, angle in enumerate(arctangents(iterations)):
        if z >= 0:
            x, y, z = wrap(x - (y >> i), 18), wrap(y + (x >> i), 18), wrap(z - angle, 16)
        else:
            x, y, z = wrap(x + (y >> i), 18), wrap(y - (x >> i), 18), wrap(z + angle, 16)
    return clamp(x, 16), clamp(y, 16)


class ColdSource:
    """The 32-bit Fibonacci generator of the cold-start field."""

    def __init__(self):
        self.state = None

    def seed(self, slot):
        self.state = 0x6A09E667 ^ (slot << 29)

    def next_byte(self):
        for _ in range(8):
            s = self.state
            feedback = (s >> 31 ^ s >> 21 ^ s >> 1 ^ s) & 1
            self.state = ((s << 1) | feedback) & 0xFFFFFFFF
        return self.state & 0xFF
