#!/usr/bin/env python3
"""Phase tile quality check"""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import cgh_arith as arith  # noqa: E402
from model import cgh_model  # noqa: E402

# Bench cases judged, every sub-frame of each
CASES = ["single", "uniform", "uniform_long", "uniform_two", "warm_uniform", "one_point", "three_points",
         "dim_points", "dim_sparse", "warm_dim_one", "warm_dim_two"]

MARGIN = 0.05
LAYOUT_COHERENCE = 0.95


class CaseError(Exception):
    pass


def read_table(path, columns):
    """Numbered lines of a case file, comments skipped."""
    if not os.path.isfile(path):
        raise CaseError("%s is missing" % path)
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != columns or fields[0] != str(len(rows)):
                raise CaseError("%s: cannot read the line '%s'" % (path, line.rstrip()))
            rows.append(fields)
    if not rows:
        raise CaseError("%s lists no sub-frame" % path)
    return rows


def read_tile(path):
    """A tile of 2048 beats as a 128 x 128 image."""
    if not os.path.isfile(path):
        raise CaseError("%s is missing" % path)
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                beats.append(int(line, 16))
    if len(beats) != cgh_model.BEATS:
        raise CaseError("%s holds %d beats, not %d" % (path, len(beats), cgh_model.BEATS))
    return cgh_model.beats_to_image(beats)


def cold_field():
    """The engine's cold-start field, row 16p + l of the tile from line l of partition p."""
    parts = [arith.cold_field(slot) for slot in range(cgh_model.SLOTS)]
    return np.concatenate([part[0] for part in parts]) + 1j * np.concatenate([part[1] for part in parts])


def warm_field(phases):
    """The panel field that the last P4 of a sub-frame leaves in buffer A."""
    re, im = arith.cordic_rotate(np.full(phases.shape, 256), phases << 8)
    return re + 1j * im


def float_gerchberg_saxton(field, target, iterations):
    """Panel phases in radians after floating-point iterations from the given field."""
    for _ in range(iterations):
        far = np.fft.fft2(field)
        far = target * np.exp(1j * np.angle(far))
        field = np.fft.ifft2(far)
        field = np.exp(1j * np.angle(field))
    return np.angle(field)


def correlation(radians, target):
    """Correlation of the far-field magnitude of a phase-only tile with the target."""
    magnitude = np.abs(np.fft.fft2(np.exp(1j * radians)))
    denominator = np.sqrt((magnitude ** 2).sum() * (target.astype(float) ** 2).sum())
    if not denominator > 0:
        raise CaseError("correlation has no value for a black target or a zero far field")
    value = float((magnitude * target).sum() / denominator)
    if not np.isfinite(value):
        raise CaseError("correlation is not a number")
    return value


def check_case(folder, name):
    """Judge every sub-frame of a case; returns the counts judged and failed."""
    path = os.path.join(folder, name)
    subframes = read_table(os.path.join(path, "case.txt"), 4)
    expected = read_table(os.path.join(path, "expect.txt"), 4)
    if len(expected) != len(subframes):
        raise CaseError("%s: case.txt and expect.txt list different sub-frames" % path)

    failed = 0
    previous = None
    for index, (row, status) in enumerate(zip(subframes, expected)):
        target_name = row[1]
        iterations = max(1, int(row[2]))
        cold = status[1] == "1"
        target = read_tile(os.path.join(path, "target_%d.hex" % index))
        phases = read_tile(os.path.join(path, "phase_%d.hex" % index))

        # Start from the field that the engine started from
        if cold:
            start = cold_field()
        elif previous is None:
            raise CaseError("%s sub-frame %d starts warm without a sub-frame before it" % (name, index))
        else:
            start = warm_field(previous)
        reference = float_gerchberg_saxton(start, target, iterations)

        # Compare the quality of the two tiles
        tile_radians = 2 * np.pi * phases / 256
        tile_figure = correlation(tile_radians, target)
        float_figure = correlation(reference, target)
        passed = tile_figure >= float_figure - MARGIN
        text = ("%-13s sub-frame %d %-12s iterations %2d, %s: tile %.4f, floating point %.4f"
                % (name, index, target_name, iterations, "cold" if cold else "warm", tile_figure, float_figure))

        # Check the layout where one iteration leaves both with the same phases
        if iterations == 1:
            coherence = float(np.abs(np.mean(np.exp(1j * (tile_radians - reference)))))
            text += ", phase coherence %.3f" % coherence
            passed = passed and coherence >= LAYOUT_COHERENCE

        print("%s  %s" % (text, "pass" if passed else "FAIL"), flush=True)
        failed += 0 if passed else 1
        previous = phases
    return len(subframes), failed


def main():
    parser = argparse.ArgumentParser(
        description="Compare the phase tiles of the bench cases with floating-point Gerchberg-Saxton.")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder of the bench cases (default tests/cases)")
    args = parser.parse_args()

    print("quality: a tile passes at most %.2f below floating point, and one-iteration tiles need "
          "phase coherence %.2f" % (MARGIN, LAYOUT_COHERENCE), flush=True)
    judged = 0
    failed = 0
    for name in CASES:
        try:
            count, failures = check_case(args.cases, name)
        except CaseError as error:
            print("%-13s FAIL: %s" % (name, error), flush=True)
            count, failures = 1, 1
        judged += count
        failed += failures
    print("quality: %d sub-frames of %d cases judged, %d failed" % (judged, len(CASES), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
