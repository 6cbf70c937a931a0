#!/usr/bin/env python3
"""FFT unit test against the reference model"""

import argparse
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.cgh_arith import POINTS, fft128  # noqa: E402

HERE = Path(__file__).resolve().parent
LIMIT = 1 << 22

RTL = [
    "rtl/common/cgh_pipe.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/macros/fakeregfile_32x46.sv",
    "rtl/partition/cgh_bist_collar.sv",
    "rtl/partition/cgh_mem_tp_64x64.sv",
    "rtl/partition/cgh_mem_tp_32x46.sv",
    "rtl/partition/cgh_fft_carry_save.sv",
    "rtl/partition/cgh_fft_multiply_add.sv",
    "rtl/partition/cgh_fft_multiplier.sv",
    "rtl/partition/cgh_fft_w8_channel.sv",
    "rtl/partition/cgh_fft_w8.sv",
    "rtl/partition/cgh_fft_minus_j.sv",
    "rtl/partition/cgh_fft_butterfly.sv",
    "rtl/partition/cgh_fft_butterfly_feedforward.sv",
    "rtl/partition/cgh_fft_delay_ram.sv",
    "rtl/partition/cgh_fft_twiddle128.sv",
    "rtl/partition/cgh_fft_twiddle16.sv",
    "rtl/partition/cgh_fft.sv",
]


def random_line(rng, bits):
    """One line of random samples of the given signed width."""
    half = 1 << (bits - 1)
    return rng.integers(-half, half, POINTS), rng.integers(-half, half, POINTS)


def pattern_lines(rng):
    """Impulses, extremes, a tone and random lines of several widths."""
    lines = []
    re = np.zeros(POINTS, dtype=np.int64)
    im = np.zeros(POINTS, dtype=np.int64)
    re[0] = 1000
    lines.append((re.copy(), im.copy()))
    re[:] = 0
    re[5] = 3000
    im[5] = -2000
    lines.append((re.copy(), im.copy()))
    lines.append((np.full(POINTS, LIMIT - 1), np.full(POINTS, -LIMIT)))
    lines.append((np.full(POINTS, -LIMIT), np.full(POINTS, -LIMIT)))
    alternating = np.where(np.arange(POINTS) % 2 == 0, LIMIT - 1, -LIMIT)
    lines.append((alternating, alternating[::-1].copy()))
    angle = 2 * np.pi * 9 * np.arange(POINTS) / POINTS
    lines.append((np.round(20000 * np.cos(angle)).astype(np.int64),
                  np.round(20000 * np.sin(angle)).astype(np.int64)))
    for bits in (16, 16, 17, 20, 23, 23):
        lines.append(random_line(rng, bits))
    return lines


def build_vectors(seed):
    """Stimulus words a cycle and expected outputs in order, for three streams."""
    rng = np.random.default_rng(seed)
    streams = [
        ("patterns", 10, pattern_lines(rng)),
        ("seamless", 0, [random_line(rng, bits) for bits in (16, 23, 18, 23)]),
        ("unaligned", 437, [random_line(rng, bits) for bits in (16, 23, 12)]),
    ]
    stimulus = []
    expected = []
    for name, gap, lines in streams:
        print(f"run_fft_test: stream {name}, {len(lines)} lines after {gap} idle cycles")
        for _ in range(gap):
            junk_re, junk_im = random_line(rng, 23)
            stimulus.append((0, 0, int(junk_re[0]), int(junk_im[0])))
        for number, (re, im) in enumerate(lines):
            out_re, out_im = fft128(re[None, :], im[None, :])
            for position in range(POINTS):
                first = int(number == 0 and position == 0)
                stimulus.append((1, first, int(re[position]), int(im[position])))
                expected.append((first, int(out_re[0, position]), int(out_im[0, position])))
    return stimulus, expected


def word(fields):
    """Pack (flags..., I, Q) into one hex word."""
    value = 0
    for flag in fields[:-2]:
        value = (value << 1) | flag
    for sample in fields[-2:]:
        value = (value << 23) | (sample & (LIMIT * 2 - 1))
    return f"{value:012x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "unit" / "fft",
                        help="build directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=None, metavar="SAMPLE",
                        help="flip bit 0 of I in this expected sample, to see the test fail")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    print("run_fft_test: computing the model's outputs")
    stimulus, expected = build_vectors(args.seed)
    if args.corrupt is not None:
        start, real, imaginary = expected[args.corrupt]
        expected[args.corrupt] = (start, real ^ 1, imaginary)
        print(f"run_fft_test: corrupted expected sample {args.corrupt}")
    stimulus_file = args.build / "stimulus.hex"
    expected_file = args.build / "expected.hex"
    stimulus_file.write_text("".join(word(w) + "\n" for w in stimulus))
    expected_file.write_text("".join(word(w) + "\n" for w in expected))
    print(f"run_fft_test: wrote {len(stimulus)} input cycles and {len(expected)} expected samples")

    print("run_fft_test: building the testbench with Verilator")
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "--top-module", "cgh_fft_tb",
         "-Mdir", str(args.build / "obj"), "-o", "cgh_fft_tb"]
        + [str(ROOT / f) for f in RTL] + [str(HERE / "cgh_fft_tb.sv")],
        capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        print("FFT UNIT FAIL: build failed")
        return 1

    print("run_fft_test: running")
    run = subprocess.Popen(
        [str(args.build / "obj" / "cgh_fft_tb"), f"+stimulus={stimulus_file}", f"+expected={expected_file}",
         f"+cycles={len(stimulus)}", f"+samples={len(expected)}"],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    verdict = ""
    for line in run.stdout:
        print(line, end="", flush=True)
        if line.startswith("FFT UNIT "):
            verdict = line.strip()
    run.wait()
    if run.returncode != 0 or not verdict:
        print(f"FFT UNIT FAIL: the testbench ended with code {run.returncode} and verdict '{verdict}'")
        return 1
    print(verdict)
    return 0 if verdict.startswith("FFT UNIT PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
