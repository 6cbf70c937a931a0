"""Reference model tests"""

import math
import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import cgh_arith as arith  # noqa: E402
from model import cgh_model, targets  # noqa: E402
from model.cgh_arith import BITREV7  # noqa: E402


def natural(re, im):
    """Bit-reversed FFT output as natural-order complex spectrum."""
    spectrum = np.empty(re.shape, dtype=complex)
    spectrum[..., BITREV7] = re + 1j * im
    return spectrum


# FFT

@pytest.mark.parametrize("amplitude", [300, 3000, 16000])
def test_fft_matches_numpy(amplitude):
    # Tolerance 8 LSB of rounding plus 2^-16 of the largest output for the 16-bit twiddles
    rng = np.random.default_rng(amplitude)
    re = rng.integers(-amplitude, amplitude + 1, (16, 128))
    im = rng.integers(-amplitude, amplitude + 1, (16, 128))
    out_re, out_im = arith.fft128(re, im)
    error = np.abs(natural(out_re, out_im) - np.fft.fft(re + 1j * im, axis=1)).max()
    tolerance = 8 + 128 * math.sqrt(2) * amplitude / 65536
    print("amplitude %d error %.2f tolerance %.2f" % (amplitude, error, tolerance))
    assert error <= tolerance


def test_fft_impulse_and_constant():
    re = np.zeros((2, 128), dtype=np.int64)
    im = np.zeros((2, 128), dtype=np.int64)
    re[0, 0] = 1000
    re[1, :] = 1000
    out_re, out_im = arith.fft128(re, im)
    spectrum = natural(out_re, out_im)
    assert np.abs(spectrum[0] - 1000).max() <= 2
    assert abs(spectrum[1, 0] - 128000) <= 8
    assert np.abs(spectrum[1, 1:]).max() <= 8


def test_inverse_round_trip():
    # Check that forward, shift 7 and inverse with shift 0 give the input back
    rng = np.random.default_rng(3)
    re = rng.integers(-8000, 8001, (16, 128))
    im = rng.integers(-8000, 8001, (16, 128))
    wide_re, wide_im = arith.fft_pass(re, im, inverse=False)
    mid_re, mid_im, saturated = arith.out_stage(wide_re[:, BITREV7], wide_im[:, BITREV7], 7)
    assert not saturated.any()
    back_re, back_im = arith.fft_pass(mid_re, mid_im, inverse=True)
    back_re, back_im, saturated = arith.out_stage(back_re[:, BITREV7], back_im[:, BITREV7], 0)
    assert not saturated.any()
    error = max(np.abs(back_re - re).max(), np.abs(back_im - im).max())
    # Shift 7 rounds each spectral sample by up to 1/2, which the inverse sums over 128 points
    print("round-trip error %d LSB" % error)
    assert error <= 24


def test_inverse_is_conjugate_transform():
    rng = np.random.default_rng(4)
    re = rng.integers(-3000, 3001, (4, 128))
    im = rng.integers(-3000, 3001, (4, 128))
    out_re, out_im = arith.fft_pass(re, im, inverse=True)
    expected = np.fft.ifft(re + 1j * im, axis=1) * 128
    assert np.abs(natural(out_re, out_im) - expected).max() <= 10


def test_twiddles():
    assert arith.twiddle(0, 128) == (32767, 0)
    assert arith.twiddle(32, 128) == (0, -32768)
    assert arith.twiddle(64, 128) == (-32768, 0)
    assert arith.twiddle(16, 128) == (23170, -23170)
    assert arith.twiddle(2, 16) == arith.twiddle(16, 128)
    for m in range(128):
        wr, wi = arith.twiddle(m, 128)
        assert abs(wr - 32768 * math.cos(2 * math.pi * m / 128)) <= 1
        assert abs(wi + 32768 * math.sin(2 * math.pi * m / 128)) <= 1


# Output stage and block exponent

def test_output_stage_rounding_and_saturation():
    re, im, saturated = arith.out_stage(np.array([3, -3, 5, (1 << 22) - 1, -(1 << 22)]),
                                        np.array([0, 0, -5, 0, 0]), 1)
    assert list(re) == [2, -1, 3, 32767, -32768]
    assert list(im) == [0, 0, -2, 0, 0]
    assert list(saturated) == [False, False, False, True, True]
    re, _, saturated = arith.out_stage(np.array([40000, -32768]), np.array([0, 0]), 0)
    assert list(re) == [32767, -32768]
    assert list(saturated) == [True, False]


def test_peak_leading_zeros():
    cases = [([0], 22), ([-1], 22), ([1], 21), ([-2], 21), ([(1 << 22) - 1], 0),
             ([-(1 << 22)], 0), ([5, -300], 13)]
    for values, expected in cases:
        bits = arith.peak_bits(np.array(values), np.zeros(len(values), dtype=np.int64))
        assert arith.leading_zeros22(bits) == expected, values


def test_shift_rule():
    assert arith.next_shift([0] * 8) == 8
    assert arith.next_shift([22] * 8) == 0
    assert arith.next_shift([9, 8, 12, 10, 9, 9, 9, 9]) == 0
    assert arith.next_shift([5, 3, 9, 22, 7, 7, 7, 7]) == 5
    assert arith.next_shift([5, 9], 2) == 5
    assert arith.next_shift([5, 9], 6) == 8
    assert arith.next_shift([12, 14], 3) == 0
    assert arith.next_shifts([[7] * 8, [10] * 8, [8] * 8, [9] * 8], [8, 8, 8, 8]) == [1, 5, 0, 7]


def test_target_shift_rule():
    assert arith.target_shift(0) == 0
    assert arith.target_shift(1) == 0
    assert arith.target_shift(3) == 0
    assert arith.target_shift(4) == 1
    assert arith.target_shift(0x81) == 6
    assert arith.target_shift(255) == 6


def test_first_column_pass_keeps_dim_targets_unsaturated():
    # P3 of the first iteration neither saturates nor rounds a lit target to zero
    for amplitude in (1, 2, 3, 4, 8, 16, 128, 255):
        engine = cgh_model.Engine()
        engine.load_target(cgh_model.image_to_beats(np.full((128, 128), amplitude, dtype=np.int64)))
        engine.run_subframe(1, 0)
        _, iteration, kind, shift, peaks, sats = engine.trace[2]
        assert (iteration, kind) == (0, 2)
        assert shift == arith.target_shift(amplitude)
        assert sum(sats) == 0, amplitude
        # the largest sample keeps bits above the shift
        assert 22 - min(peaks) > shift, amplitude


def test_sequencer_applies_shift_rule():
    engine = cgh_model.Engine()
    for name, iterations, warm in (("rings", 4, 0), ("spots", 3, 1)):
        engine.load_target(cgh_model.image_to_beats(targets.make(name)))
        engine.run_subframe(iterations, warm)
        engine.readout()
    shifts = {}
    peaks = {}
    for subframe, iteration, kind, shift, pass_peaks, _ in engine.trace:
        shifts[subframe, iteration, kind] = shift
        peaks[subframe, iteration, kind] = pass_peaks
    largest = {0: 255, 1: 255}
    for (subframe, iteration, kind), shift in shifts.items():
        if iteration == 0 and kind == 0:
            assert shift == 8
        elif iteration == 0 and kind == 2:
            # b - 2 from the bit length b of the target's largest amplitude
            assert shift == max(0, min(8, largest[subframe].bit_length() - 2))
        elif iteration == 0:
            assert shift == max(0, min(8, 7 - min(peaks[subframe, 0, kind - 1])))
        else:
            previous = peaks[subframe, iteration - 1, kind]
            drop = 0
            if kind in (1, 3):
                drop = shifts[subframe, iteration - 1, kind - 1] - shifts[subframe, iteration, kind - 1]
            assert shift == max(0, min(8, 8 - min(previous) + drop))


# CORDIC

def angle_error(phi, reference):
    return ((phi - reference + 32768) % 65536) - 32768


@pytest.mark.parametrize("iterations", range(10, 15))
def test_vectoring_matches_atan2(iterations):
    # Allow the last table angle plus 2^16/m units for the truncating shifts at magnitude m
    rng = np.random.default_rng(iterations)
    last = arith.atan_table(iterations)[-1]
    for magnitude in (256, 1024, 4096, 16384):
        angle = rng.uniform(-math.pi, math.pi, 20000)
        radius = rng.uniform(magnitude, 2 * magnitude, 20000)
        re = np.round(radius * np.cos(angle)).astype(np.int64)
        im = np.round(radius * np.sin(angle)).astype(np.int64)
        phi = arith.cordic_vector(re, im, iterations)
        error = np.abs(angle_error(phi, np.arctan2(im, re) * 65536 / (2 * math.pi))).max()
        tolerance = last + 2 + 65536 / magnitude
        print("N %d magnitude %d error %.1f tolerance %.1f" % (iterations, magnitude, error, tolerance))
        assert error <= tolerance


@pytest.mark.parametrize("iterations", range(10, 15))
def test_phase8_within_one_step(iterations):
    rng = np.random.default_rng(100 + iterations)
    re = rng.integers(-32768, 32768, 100000)
    im = rng.integers(-32768, 32768, 100000)
    keep = np.hypot(re, im) >= 256
    phase = arith.phase8(arith.cordic_vector(re[keep], im[keep], iterations))
    reference = np.round(np.arctan2(im[keep], re[keep]) * 256 / (2 * math.pi)).astype(np.int64) % 256
    assert np.abs(((phase - reference + 128) % 256) - 128).max() <= 1


def test_vectoring_corners():
    assert abs(angle_error(arith.cordic_vector(1000, 0), 0)) <= 16
    assert abs(arith.cordic_vector(-32768, 0) - 0x8000) <= 16
    assert abs(arith.cordic_vector(-32768, -32768) - 0xA000) <= 16
    assert abs(arith.cordic_vector(0, 32767) - 0x4000) <= 16
    assert arith.phase8(0xFF80) == 0
    assert arith.phase8(0x007F) == 0
    assert arith.phase8(0x0080) == 1


@pytest.mark.parametrize("iterations", range(10, 15))
def test_rotation(iterations):
    assert arith.kinv(12) == 39797
    rng = np.random.default_rng(200 + iterations)
    amplitude = rng.integers(16, 257, 20000)
    theta = rng.integers(0, 65536, 20000)
    re, im = arith.cordic_rotate(amplitude, theta, iterations)
    magnitude = np.hypot(re, im)
    assert np.abs(magnitude - 64 * amplitude).max() <= 0.002 * 64 * 256 + 2
    phi = np.arctan2(im, re) * 65536 / (2 * math.pi)
    # Truncating shifts act on the prescaled x0 of about 38.9 per amplitude step
    tolerance = arith.atan_table(iterations)[-1] + 2 + 65536 / (38 * 16)
    assert np.abs(angle_error(theta, phi)).max() <= tolerance
    assert arith.cordic_rotate(0, 12345, iterations) == (0, 0)


# Cold start

def test_lfsr_and_cold_field():
    state = arith.lfsr_seed(0)
    assert state == 0x6A09E667
    assert arith.lfsr_seed(5) == 0x6A09E667 ^ (5 << 29)
    step = arith.lfsr_step(0x80000000)
    assert step == 1
    assert arith.lfsr_step(0x00000001) == 0x00000003
    assert arith.lfsr_step(0x00200000) == 0x00400001
    fields = [arith.cold_field(slot) for slot in range(8)]
    for slot in range(8):
        magnitude = np.hypot(fields[slot][0], fields[slot][1])
        assert np.abs(magnitude - 16384).max() <= 40
        for other in range(slot):
            assert (fields[slot][0] != fields[other][0]).mean() > 0.9
    again = arith.cold_field(3)
    assert np.array_equal(again[0], fields[3][0]) and np.array_equal(again[1], fields[3][1])


# Buffers, target load and phase readout

def test_target_load_addressing():
    image = (np.arange(128)[:, None] * 3 + np.arange(128)[None, :] * 7) % 256
    engine = cgh_model.Engine()
    engine.load_target(cgh_model.image_to_beats(image))
    for partition in range(8):
        for line in range(16):
            for v in (0, 1, 77, 127):
                word = 2 * v + (line >> 3)
                assert engine.target[0, partition, word, line & 7] == image[v, 16 * partition + line]


def test_phase_stream_order():
    # Pack a known phase pattern the way the last P4 writes it, then read out
    def phase_of(row, column):
        return (row * 5 + column * 3 + (row >> 4)) & 0xFF

    engine = cgh_model.Engine()
    for partition in range(8):
        for line in range(16):
            for position in range(128):
                column = arith.bitrev(position, 7)
                word = 16 * line + (position >> 3)
                engine.target[1, partition, word, position & 7] = phase_of(16 * partition + line, column)
    engine.state[1] = cgh_model.PHASES
    engine.readout_pointer = 1
    beats = engine.readout()
    assert len(beats) == 2048
    for k, beat in enumerate(beats):
        row, first = k // 16, 8 * (k % 16)
        for pixel in range(8):
            assert (beat >> (8 * pixel)) & 0xFF == phase_of(row, first + pixel), (k, pixel)
    assert engine.state[1] == cgh_model.EMPTY


def reference_subframe(target, iterations, field=None):
    """Tile-level Gerchberg-Saxton with plain transposes, no buffers or layouts."""
    if field is None:
        cold = [arith.cold_field(slot) for slot in range(8)]
        field = (np.concatenate([c[0] for c in cold]), np.concatenate([c[1] for c in cold]))
    re, im = field
    shifts = [8, 8, max(0, min(8, int(target.max()).bit_length() - 2)), 8]
    phases = None
    trace = []

    def transform(re, im, inverse, shift, kind):
        wide_re, wide_im = arith.fft_pass(re, im, inverse)
        peaks = [arith.leading_zeros22(arith.peak_bits(wide_re[16 * p:16 * p + 16],
                                                       wide_im[16 * p:16 * p + 16]))
                 for p in range(8)]
        out_re, out_im, _ = arith.out_stage(wide_re[:, BITREV7], wide_im[:, BITREV7], shift)
        trace.append(peaks)
        return out_re, out_im, peaks

    for iteration in range(iterations):
        peaks = []
        row_re, row_im, p1 = transform(re, im, False, shifts[0], 0)
        if iteration == 0:
            # P2 and P4 of the first iteration: 7 - P from the pass just done
            shifts[1] = max(0, min(8, 7 - min(p1)))
        col_re, col_im, p2 = transform(row_re.T, row_im.T, False, shifts[1], 1)
        phi = arith.cordic_vector(col_re, col_im)
        far_re, far_im = arith.cordic_rotate(target.T, phi)
        col_re, col_im, p3 = transform(far_re, far_im, True, shifts[2], 2)
        if iteration == 0:
            shifts[3] = max(0, min(8, 7 - min(p3)))
        row_re, row_im, p4 = transform(col_re.T, col_im.T, True, shifts[3], 3)
        phases = arith.phase8(arith.cordic_vector(row_re, row_im))
        re, im = arith.cordic_rotate(np.full(phases.shape, 256), phases << 8)
        peaks = [p1, p2, p3, p4]
        shifts = arith.next_shifts(peaks, shifts)
    return phases, (re, im), trace


def test_engine_equals_tile_reference():
    # Buffers, layouts and the exchange must not change a single bit
    engine = cgh_model.Engine()
    image = targets.rings()
    engine.load_target(cgh_model.image_to_beats(image))
    engine.run_subframe(3, 0)
    beats = engine.readout()
    phases, field, trace = reference_subframe(image, 3)
    assert np.array_equal(cgh_model.beats_to_image(beats), phases)
    assert [t[4] for t in engine.trace] == trace

    engine.load_target(cgh_model.image_to_beats(targets.spots()))
    assert engine.run_subframe(2, 1) is False
    beats = engine.readout()
    phases, _, _ = reference_subframe(targets.spots(), 2, field)
    assert np.array_equal(cgh_model.beats_to_image(beats), phases)


def test_field_valid_rule():
    engine = cgh_model.Engine()
    engine.load_target(cgh_model.image_to_beats(targets.black()))
    assert engine.run_subframe(1, 1) is True
    assert not engine.field_valid
    engine.readout()
    engine.load_target(cgh_model.image_to_beats(targets.rings()))
    assert engine.run_subframe(1, 1) is True
    assert engine.field_valid
    engine.readout()
    engine.load_target(cgh_model.image_to_beats(targets.rings()))
    assert engine.run_subframe(1, 1) is False
    engine.bist()
    assert not engine.field_valid


# Algorithm

def test_gerchberg_saxton_error_falls():
    engine = cgh_model.Engine()
    image = targets.rings()
    engine.load_target(cgh_model.image_to_beats(image))
    errors = []

    def observe(iteration, far_re, far_im):
        magnitude = np.zeros((128, 128))
        for partition in range(8):
            for line in range(16):
                magnitude[BITREV7, 16 * partition + line] = np.hypot(far_re[partition, line],
                                                                     far_im[partition, line])
        errors.append(np.linalg.norm(magnitude / np.linalg.norm(magnitude) - image / np.linalg.norm(image)))

    engine.run_subframe(8, 0, observe=observe)
    print("far-field error by iteration: " + " ".join("%.4f" % e for e in errors))
    assert all(later < earlier for earlier, later in zip(errors, errors[1:]))
    assert errors[-1] < 0.35 * errors[0]
