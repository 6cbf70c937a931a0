"""Tilefish-CGH engine model"""

import os

import numpy as np

from model import cgh_arith as arith
from model.cgh_arith import BITREV4, BITREV7, POINTS

SLOTS = 8
LINES = 16
WORDS = 32
LANES = 4
BEATS = 2048
TARGET_WORDS = 256

EMPTY = 0
TARGET = 1
PHASES = 2

PASS_NAMES = ("P1", "P2", "P3", "P4")

# Layout D reader, sample i at output position bitrev7(i)
D_WORD = BITREV7 >> 2
D_LANE = BITREV7 & 3

# Layout X reader
_I = np.arange(POINTS)
X_WORD = 2 * (_I & 15) + (_I >> 6)
X_LANE = (_I >> 4) & 3


def _exchange_indices():
    """Per destination and arrival k: source, source line, output position, local line, word, lane."""
    k = np.arange(BEATS)
    line_in_source = k >> 7
    group = (k >> 3) & 15
    source = k & 7
    table = []
    for destination in range(SLOTS):
        position = 8 * group + arith.bitrev(destination, 3)
        table.append((source, line_in_source, position, BITREV4[group],
                      2 * line_in_source + (source >> 2), source & 3))
    return table


EXCHANGE = _exchange_indices()

# Target pixel (v, u = 16p + l) address per output position a and line l
_LINE = np.arange(LINES)[:, None]
TARGET_WORD = 2 * BITREV7[None, :] + (_LINE >> 3)
TARGET_BYTE = np.broadcast_to(_LINE & 7, (LINES, POINTS))

# Phase readout word and byte of beat (l, b), pixel k
_BEAT_COLUMN = (8 * np.arange(16)[:, None] + np.arange(8)[None, :])
READOUT_WORD = 16 * np.arange(LINES)[:, None, None] + (BITREV7[_BEAT_COLUMN] >> 3)[None, :, :]
READOUT_BYTE = np.broadcast_to((BITREV7[_BEAT_COLUMN] & 7)[None, :, :], (LINES, 16, 8))


def image_to_beats(image):
    """Target or phase image (128 x 128 bytes) to 2048 stream beats in tile order."""
    pixels = np.asarray(image, dtype=np.uint64).reshape(BEATS, 8)
    beats = np.zeros(BEATS, dtype=np.uint64)
    for k in range(8):
        beats |= pixels[:, k] << np.uint64(8 * k)
    return [int(b) for b in beats]


def beats_to_image(beats):
    """2048 stream beats back to a 128 x 128 byte image."""
    values = np.array(beats, dtype=np.uint64)
    pixels = np.empty((BEATS, 8), dtype=np.int64)
    for k in range(8):
        pixels[:, k] = ((values >> np.uint64(8 * k)) & np.uint64(0xFF)).astype(np.int64)
    return pixels.reshape(POINTS, POINTS)


class Engine:
    """Eight partitions, their buffers and the top's sequencer state, value for value."""

    def __init__(self, cordic_iterations=arith.CORDIC_DEFAULT, dump_dir=None):
        self.cordic_iterations = cordic_iterations
        self.dump_dir = dump_dir
        self.cold_re, self.cold_im = self._make_cold_fields()
        self.core_reset()

    def _make_cold_fields(self):
        fields = [arith.cold_field(slot, self.cordic_iterations) for slot in range(SLOTS)]
        return (np.stack([f[0] for f in fields]), np.stack([f[1] for f in fields]))

    # Resets and BIST

    def core_reset(self):
        """Core reset: buffer states empty, pointers 0, field not valid, counters 0."""
        shape = (SLOTS, LINES, WORDS, LANES)
        self.field = {name: [np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64)]
                      for name in ("A", "B")}
        self.target = np.zeros((2, SLOTS, TARGET_WORDS, 8), dtype=np.int64)
        self.target_or = [0, 0]
        self.state = [EMPTY, EMPTY]
        self.load_pointer = 0
        self.subframe_pointer = 0
        self.readout_pointer = 0
        self.load_counter = [0] * SLOTS
        self.field_valid = False
        self.subframe_count = 0
        self.target_errors = 0
        self.sat_count = 0
        self.trace = []
        self.subframe_log = []

    def bist(self):
        """End of a BIST run: targets discarded, field not valid."""
        self.state = [EMPTY, EMPTY]
        self.field_valid = False

    # Target loading

    def load_target(self, beats):
        """Accept one complete target (2048 beats, target_last on the last) into buffer L."""
        assert len(beats) == BEATS
        assert self.state[self.load_pointer] == EMPTY, "target_ready is low"
        buffer = self.load_pointer
        amplitude_or = 0
        for k, beat in enumerate(beats):
            partition = (k % 16) // 2
            word = self.load_counter[partition]
            for byte in range(8):
                self.target[buffer, partition, word, byte] = (beat >> (8 * byte)) & 0xFF
                amplitude_or |= (beat >> (8 * byte)) & 0xFF
            self.load_counter[partition] = (word + 1) % TARGET_WORDS
        self.target_or[buffer] = amplitude_or
        self.state[buffer] = TARGET
        self.load_pointer ^= 1

    # Buffer access

    def _read_d(self, name):
        re, im = self.field[name]
        return re[:, :, D_WORD, D_LANE], im[:, :, D_WORD, D_LANE]

    def _read_x(self, name):
        re, im = self.field[name]
        return re[:, :, X_WORD, X_LANE], im[:, :, X_WORD, X_LANE]

    def _write_d(self, name, re, im):
        self.field[name] = [re.reshape(SLOTS, LINES, WORDS, LANES).copy(),
                            im.reshape(SLOTS, LINES, WORDS, LANES).copy()]

    def _write_x(self, name, re, im):
        """Exchange: source outputs (slot, line, position) into layout X at each destination."""
        out_re, out_im = self.field[name]
        for destination, (source, line, position, local, word, lane) in enumerate(EXCHANGE):
            out_re[destination, local, word, lane] = re[source, line, position]
            out_im[destination, local, word, lane] = im[source, line, position]

    # Passes

    def _transform(self, re, im, inverse, shift):
        """FFT, output stage and pass statistics for all partitions."""
        wide_re, wide_im = arith.fft_pass(re, im, inverse)
        out_re, out_im, saturated = arith.out_stage(wide_re, wide_im, shift)
        peaks = [arith.leading_zeros22(arith.peak_bits(wide_re[p], wide_im[p]))
                 for p in range(SLOTS)]
        sats = [int(saturated[p].sum()) for p in range(SLOTS)]
        return out_re, out_im, peaks, sats

    def run_pass(self, kind, shift, cold=False, last=False, tbuf=0):
        """One pass on all partitions; returns the per-partition (peak, sat) and far-field data."""
        iterations = self.cordic_iterations
        extra = {}
        if kind == 0:
            if cold:
                re, im = self.cold_re, self.cold_im
            else:
                re, im = self._read_d("A")
            out_re, out_im, peaks, sats = self._transform(re, im, False, shift)
            self._write_x("B", out_re, out_im)
        elif kind == 1:
            re, im = self._read_x("B")
            out_re, out_im, peaks, sats = self._transform(re, im, False, shift)
            extra["far_re"], extra["far_im"] = out_re, out_im
            phi = arith.cordic_vector(out_re, out_im, iterations)
            amplitude = self.target[tbuf][:, TARGET_WORD, TARGET_BYTE]
            new_re, new_im = arith.cordic_rotate(amplitude, phi, iterations)
            self._write_d("A", new_re, new_im)
        elif kind == 2:
            re, im = self._read_d("A")
            out_re, out_im, peaks, sats = self._transform(re, im, True, shift)
            self._write_x("B", out_re, out_im)
        else:
            re, im = self._read_x("B")
            out_re, out_im, peaks, sats = self._transform(re, im, True, shift)
            phase = arith.phase8(arith.cordic_vector(out_re, out_im, iterations))
            new_re, new_im = arith.cordic_rotate(np.full(phase.shape, 256), phase << 8, iterations)
            self._write_d("A", new_re, new_im)
            if last:
                self.target[tbuf] = phase.reshape(SLOTS, TARGET_WORDS, 8)
        extra["out_re"], extra["out_im"] = out_re, out_im
        return peaks, sats, extra

    # Sub-frame

    def can_start(self):
        """A sub-frame may start: its target buffer holds a target."""
        return self.state[self.subframe_pointer] == TARGET

    def run_subframe(self, iterations, warm, observe=None):
        """One sub-frame on buffer C; observe(iteration, far_re, far_im) sees every P2 output."""
        assert self.can_start(), "no target in the sub-frame's buffer"
        iterations = max(1, iterations)
        tbuf = self.subframe_pointer
        cold = (not warm) or (not self.field_valid)
        index = self.subframe_count
        # First iteration: P1 at shift 8, P3 from the target's largest amplitude, P2 and P4 from the
        # pass that feeds them
        shifts = [8, 8, arith.target_shift(self.target_or[tbuf]), 8]
        zero_p3 = False
        sat_total = 0
        for iteration in range(iterations):
            peaks_now = [None] * 4
            for kind in range(4):
                peaks, sats, extra = self.run_pass(
                    kind, shifts[kind],
                    cold=(kind == 0 and iteration == 0 and cold),
                    last=(kind == 3 and iteration == iterations - 1),
                    tbuf=tbuf)
                peaks_now[kind] = peaks
                if iteration == 0 and kind in (0, 2):
                    shifts[kind + 1] = arith.first_shift(peaks)
                sat_total += sum(sats)
                if kind == 2 and all(p == 22 for p in peaks):
                    zero_p3 = True
                self.trace.append((index, iteration, kind, shifts[kind], peaks, sats))
                if kind == 1 and observe is not None:
                    observe(iteration, extra["far_re"], extra["far_im"])
                if self.dump_dir is not None:
                    self._dump(index, iteration, kind, shifts[kind], peaks, sats, tbuf,
                               kind == 3 and iteration == iterations - 1, extra)
            shifts = arith.next_shifts(peaks_now, shifts)

        self.field_valid = not zero_p3
        self.sat_count = min(sat_total, 0xFFFFFFFF)
        self.state[tbuf] = PHASES
        self.readout_pointer = tbuf
        self.subframe_pointer ^= 1
        self.subframe_count += 1
        self.subframe_log.append({"index": index, "cold": cold, "sat_count": self.sat_count,
                                  "field_valid": self.field_valid})
        return cold

    # Readout

    def phase_image(self, buffer=None):
        """Phase image (row, column) held in a target buffer."""
        buffer = self.readout_pointer if buffer is None else buffer
        words = self.target[buffer]
        image = np.empty((POINTS, POINTS), dtype=np.int64)
        for partition in range(SLOTS):
            beats = words[partition][READOUT_WORD, READOUT_BYTE]
            image[16 * partition:16 * partition + 16] = beats.reshape(LINES, POINTS)
        return image

    def readout(self):
        """The 2048 phase beats of buffer R in stream order; the buffer becomes empty."""
        assert self.state[self.readout_pointer] == PHASES, "no phases to read out"
        beats = image_to_beats(self.phase_image(self.readout_pointer))
        self.state[self.readout_pointer] = EMPTY
        return beats

    # Debug dumps

    def _dump(self, subframe, iteration, kind, shift, peaks, sats, tbuf, last, extra):
        folder = os.path.join(self.dump_dir, "subframe%d" % subframe,
                              "iteration%02d_%s" % (iteration, PASS_NAMES[kind]))
        os.makedirs(folder, exist_ok=True)
        name = "B" if kind in (0, 2) else "A"
        re, im = self.field[name]
        for partition in range(SLOTS):
            # Write the output stage's stream in output order
            path = os.path.join(folder, "partition%d_output.hex" % partition)
            with open(path, "w") as handle:
                handle.write("// Output stage samples {I, Q} of partition %d in %s, lines in order and "
                             "FFT output positions in order, generated by the reference model\n"
                             % (partition, PASS_NAMES[kind]))
                for re_value, im_value in zip(extra["out_re"][partition].ravel(),
                                              extra["out_im"][partition].ravel()):
                    handle.write("%04x%04x\n" % (int(re_value) & 0xFFFF, int(im_value) & 0xFFFF))

            # Write the field buffer the pass filled
            path = os.path.join(folder, "partition%d_field_%s.hex" % (partition, name.lower()))
            with open(path, "w") as handle:
                handle.write("// Field buffer %s of partition %d after %s, macro 0 then macro 1, "
                             "generated by the reference model\n" % (name, partition, PASS_NAMES[kind]))
                for line in range(LINES):
                    for word in range(WORDS):
                        value = 0
                        for lane in range(LANES):
                            sample = ((int(re[partition, line, word, lane]) & 0xFFFF) << 16) | \
                                     (int(im[partition, line, word, lane]) & 0xFFFF)
                            value |= sample << (32 * lane)
                        handle.write("%032x\n" % value)
            if last:
                path = os.path.join(folder, "partition%d_target%d.hex" % (partition, tbuf))
                with open(path, "w") as handle:
                    handle.write("// Target buffer %d of partition %d with phases, "
                                 "generated by the reference model\n" % (tbuf, partition))
                    for word in range(TARGET_WORDS):
                        value = 0
                        for byte in range(8):
                            value |= int(self.target[tbuf, partition, word, byte]) << (8 * byte)
                        handle.write("%016x\n" % value)
        with open(os.path.join(folder, "stat.txt"), "w") as handle:
            handle.write("# partition shift peak sat\n")
            for partition in range(SLOTS):
                handle.write("%d %d %d %d\n" % (partition, shift, peaks[partition], sats[partition]))
