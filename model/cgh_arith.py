"""Tilefish-CGH fixed-point arithmetic"""

import math
import os
import re

import numpy as np

POINTS = 128
FFT_BITS = 23
SAMPLE_BITS = 16


def package_cordic_iterations():
    """CORDIC_ITERATIONS as the RTL package sets it."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "cgh_pkg.sv")
    with open(path) as handle:
        match = re.search(r"CORDIC_ITERATIONS\s*=\s*(\d+)", handle.read())
    if match is None:
        raise RuntimeError("CORDIC_ITERATIONS not found in rtl/cgh_pkg.sv")
    return int(match.group(1))


CORDIC_DEFAULT = package_cordic_iterations()
SEED = 0x6A09E667


def bitrev(value, bits):
    """Reverse the low `bits` bits of an integer."""
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV7 = np.array([bitrev(a, 7) for a in range(POINTS)], dtype=np.int64)
BITREV4 = np.array([bitrev(a, 4) for a in range(16)], dtype=np.int64)


def sat(value, bits):
    """Clamp a signed integer or int64 array to `bits` bits."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def sat23(value):
    """Clamp to the FFT's 23-bit range."""
    return sat(value, FFT_BITS)


def sat16(value):
    """Clamp to the 16-bit sample range."""
    return sat(value, SAMPLE_BITS)


def wrap(value, bits):
    """Two's-complement wrap to `bits` bits, as signed."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def rnd15(product):
    """Round a product back by 15 bits, half up (floor of p + 2^14 over 2^15)."""
    return (product + (1 << 14)) >> 15


def twiddle(m, size):
    """Twiddle W_size^m = exp(-j 2 pi m / size) as 16-bit (wr, wi)."""
    m %= size
    angle = 2.0 * math.pi * m / size
    wr = sat16(math.floor(32768.0 * math.cos(angle) + 0.5))
    wi = sat16(math.floor(-32768.0 * math.sin(angle) + 0.5))
    return wr, wi


def twiddle_table(size):
    """List of (wr, wi) for m = 0 .. size-1."""
    return [twiddle(m, size) for m in range(size)]


# FFT stages

def butterfly(re, im, distance):
    """BF(distance) on the last axis of (lines, 128) arrays."""
    shape = re.shape
    groups = POINTS // (2 * distance)
    re4 = re.reshape(shape[:-1] + (groups, 2, distance))
    im4 = im.reshape(shape[:-1] + (groups, 2, distance))
    out_re = np.empty_like(re4)
    out_im = np.empty_like(im4)
    out_re[..., 0, :] = sat23(re4[..., 0, :] + re4[..., 1, :])
    out_re[..., 1, :] = sat23(re4[..., 0, :] - re4[..., 1, :])
    out_im[..., 0, :] = sat23(im4[..., 0, :] + im4[..., 1, :])
    out_im[..., 1, :] = sat23(im4[..., 0, :] - im4[..., 1, :])
    return out_re.reshape(shape), out_im.reshape(shape)


def times_minus_j(re, im, mask):
    """Multiply by -j where mask is set: (I, Q) -> (Q, sat23(-I))."""
    new_re = np.where(mask, im, re)
    new_im = np.where(mask, sat23(-re), im)
    return new_re, new_im


def times_w8(re, im, k):
    """Multiply by W8^k, k = 0..3 per position."""
    k = np.asarray(k)
    odd = (k & 1) == 1
    r1 = sat23(rnd15((re + im) * 23170))
    i1 = sat23(rnd15((im - re) * 23170))
    re = np.where(odd, r1, re)
    im = np.where(odd, i1, im)
    return times_minus_j(re, im, (k & 2) == 2)


def times_general(re, im, wr, wi):
    """General complex multiply by (wr, wi) per position."""
    new_re = sat23(rnd15(re * wr - im * wi))
    new_im = sat23(rnd15(re * wi + im * wr))
    return new_re, new_im


def _twiddle_arrays(exponents, size):
    """Arrays of wr and wi for an array of exponents."""
    table = twiddle_table(size)
    wr = np.array([table[e % size][0] for e in exponents], dtype=np.int64)
    wi = np.array([table[e % size][1] for e in exponents], dtype=np.int64)
    return wr, wi


def _bit(a, n):
    """Bit n of a position index."""
    return (a >> n) & 1


# Per-position multipliers of stages 2 to 12
_A = np.arange(POINTS, dtype=np.int64)
STAGE2_MASK = (_bit(_A, 6) & _bit(_A, 5)) == 1
STAGE4_K = _bit(_A, 4) * (_bit(_A, 6) + 2 * _bit(_A, 5))
STAGE6_M = (_A % 16) * (_bit(_A, 6) + 2 * _bit(_A, 5) + 4 * _bit(_A, 4))
STAGE6_WR, STAGE6_WI = _twiddle_arrays(STAGE6_M, 128)
STAGE8_MASK = (_bit(_A, 3) & _bit(_A, 2)) == 1
STAGE10_K = _bit(_A, 1) * (_bit(_A, 3) + 2 * _bit(_A, 2))
STAGE12_M = _bit(_A, 0) * (_bit(_A, 3) + 2 * _bit(_A, 2) + 4 * _bit(_A, 1))
STAGE12_WR, STAGE12_WI = _twiddle_arrays(STAGE12_M, 16)


def fft128(re, im):
    """Forward fixed-point FFT of (lines, 128) int64 arrays, bit-reversed output."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    re, im = butterfly(re, im, 64)
    re, im = times_minus_j(re, im, STAGE2_MASK)
    re, im = butterfly(re, im, 32)
    re, im = times_w8(re, im, STAGE4_K)
    re, im = butterfly(re, im, 16)
    re, im = times_general(re, im, STAGE6_WR, STAGE6_WI)
    re, im = butterfly(re, im, 8)
    re, im = times_minus_j(re, im, STAGE8_MASK)
    re, im = butterfly(re, im, 4)
    re, im = times_w8(re, im, STAGE10_K)
    re, im = butterfly(re, im, 2)
    re, im = times_general(re, im, STAGE12_WR, STAGE12_WI)
    re, im = butterfly(re, im, 1)
    return re, im


def fft_pass(re, im, inverse):
    """FFT with the pass's conjugation: 16-bit input, 23-bit output."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    if inverse:
        im = -im
    re, im = fft128(re, im)
    if inverse:
        im = sat23(-im)
    return re, im


# Output stage

def out_stage(re, im, shift):
    """Shift and saturate 23-bit values to 16 bits; returns (re, im, saturated mask)."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    bias = (1 << (shift - 1)) if shift > 0 else 0
    wide_re = (re + bias) >> shift
    wide_im = (im + bias) >> shift
    out_re = sat16(wide_re)
    out_im = sat16(wide_im)
    saturated = (out_re != wide_re) | (out_im != wide_im)
    return out_re, out_im, saturated


def peak_bits(re, im):
    """OR over all samples of the 22 magnitude bits (x ^ sign) of I and Q."""
    mask = (1 << 22) - 1
    re = np.asarray(re, dtype=np.int64).ravel()
    im = np.asarray(im, dtype=np.int64).ravel()
    folded_re = np.where(re < 0, ~re, re) & mask
    folded_im = np.where(im < 0, ~im, im) & mask
    return int(np.bitwise_or.reduce(np.concatenate([folded_re, folded_im]), initial=0))


def leading_zeros22(value):
    """Leading-zero count of a 22-bit value (22 for zero)."""
    return 22 - int(value).bit_length()


def next_shift(peaks, upstream_drop=0):
    """Output shift of a pass kind from its peaks in the previous iteration.

    upstream_drop is how much the shift of the pass that feeds this one fell since then
    (P1 feeds P2, P3 feeds P4); the FFT is linear, so the peak grows by the same number of bits.
    """
    return max(0, min(8, 8 - min(peaks) + upstream_drop))


def first_shift(upstream_peaks):
    """Output shift of P2 or P4 in a sub-frame's first iteration.

    upstream_peaks are the peaks that P1 (for P2) or P3 (for P4) has just reported. A 128-point
    transform grows by at most 7 bits, so 7 - P keeps the output within 16 bits.
    """
    return max(0, min(8, 7 - min(upstream_peaks)))


def target_shift(amplitude_or):
    """Output shift of P3 in a sub-frame's first iteration.

    amplitude_or is the OR of every amplitude of the sub-frame's target, so its bit length b is that
    of the largest amplitude A. The far-field constraint writes at most about 64 A and a 128-point
    transform grows by at most 7 bits, so the outputs stay below 2^(13 + b); b - 2 keeps them within
    16 bits.
    """
    return max(0, min(8, int(amplitude_or).bit_length() - 2))


def next_shifts(peaks, shifts):
    """Shifts of P1 to P4 for the next iteration from this iteration's peaks and shifts."""
    first = next_shift(peaks[0])
    third = next_shift(peaks[2])
    second = next_shift(peaks[1], shifts[0] - first)
    fourth = next_shift(peaks[3], shifts[2] - third)
    return [first, second, third, fourth]


# CORDIC

def check_internal(x, y):
    """Fail if a CORDIC x or y leaves the 18-bit signed range."""
    limit = 1 << 17
    if np.any((x < -limit) | (x >= limit) | (y < -limit) | (y >= limit)):
        raise OverflowError("CORDIC value outside 18 bits")


def atan_table(iterations=CORDIC_DEFAULT):
    """CORDIC angles atan(2^-i) in 2^16 = 2 pi units."""
    return [math.floor(math.atan(2.0 ** -i) * 65536.0 / (2.0 * math.pi) + 0.5)
            for i in range(iterations)]


def cordic_gain(iterations=CORDIC_DEFAULT):
    """CORDIC gain K_N."""
    gain = 1.0
    for i in range(iterations):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


def kinv(iterations=CORDIC_DEFAULT):
    """Rotation prescale KINV_N = round(65536 / K_N)."""
    return math.floor(64.0 * 1024.0 / cordic_gain(iterations) + 0.5)


def cordic_vector(re, im, iterations=CORDIC_DEFAULT):
    """Vectoring CORDIC: angle phi (16-bit unsigned) of 16-bit (I, Q)."""
    scalar = np.isscalar(re)
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    negative = re < 0
    x = np.where(negative, -re, re)
    y = np.where(negative, -im, im)
    z = np.where(negative, 0x8000, 0).astype(np.int64)
    for i, angle in enumerate(atan_table(iterations)):
        up = y >= 0
        x, y, z = (np.where(up, x + (y >> i), x - (y >> i)),
                   np.where(up, y - (x >> i), y + (x >> i)),
                   np.where(up, z + angle, z - angle) & 0xFFFF)
        check_internal(x, y)
    return int(z) if scalar else z


def phase8(phi):
    """Quantise a 16-bit angle to the 8-bit panel phase."""
    return ((phi + 128) >> 8) & 0xFF


def cordic_rotate(amplitude, theta, iterations=CORDIC_DEFAULT):
    """Rotation CORDIC: 16-bit (I, Q) of amplitude 0..256 at angle theta (16-bit)."""
    scalar = np.isscalar(amplitude) and np.isscalar(theta)
    amplitude = np.asarray(amplitude, dtype=np.int64)
    theta = np.asarray(theta, dtype=np.int64) & 0xFFFF
    x0 = (amplitude * kinv(iterations)) >> 10
    quadrant = theta >> 14
    flip = (quadrant == 1) | (quadrant == 2)
    x = np.where(flip, -x0, x0)
    y = np.zeros_like(x)
    z = wrap(np.where(flip, theta - 0x8000, theta), 16)
    for i, angle in enumerate(atan_table(iterations)):
        up = z >= 0
        x, y, z = (np.where(up, x - (y >> i), x + (y >> i)),
                   np.where(up, y + (x >> i), y - (x >> i)),
                   wrap(np.where(up, z - angle, z + angle), 16))
        check_internal(x, y)
    re = sat16(x)
    im = sat16(y)
    if scalar:
        return int(re), int(im)
    return re, im


# Cold-start generator

def lfsr_step(state):
    """One step of the 32-bit Fibonacci LFSR (taps 31, 21, 1, 0)."""
    feedback = ((state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state) & 1
    return ((state << 1) | feedback) & 0xFFFFFFFF


def lfsr_seed(slot):
    """Generator seed of a slot."""
    return SEED ^ (slot << 29)


def lfsr_bytes(slot, count):
    """The first `count` generator bytes of a slot after its seed (eight steps per byte)."""
    state = lfsr_seed(slot)
    values = np.empty(count, dtype=np.int64)
    for index in range(count):
        for _ in range(8):
            state = lfsr_step(state)
        values[index] = state & 0xFF
    return values


def cold_field(slot, iterations=CORDIC_DEFAULT):
    """Cold-start FFT input of a partition as (16, 128) arrays (I, Q)."""
    generated = lfsr_bytes(slot, 16 * POINTS)
    re, im = cordic_rotate(np.full(generated.shape, 256), generated << 8, iterations)
    return re.reshape(16, POINTS), im.reshape(16, POINTS)
