#!/usr/bin/env python3
"""Partition unit test case, generated from the reference model"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import cgh_model  # noqa: E402
from model import targets  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--target", default="rings")
    parser.add_argument("--iterations", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Run one sub-frame from a cold start
    engine = cgh_model.Engine()
    target_beats = cgh_model.image_to_beats(targets.make(args.target))
    engine.load_target(target_beats)
    engine.run_subframe(args.iterations, warm=False)
    phase_beats = engine.readout()

    # Write the stream beats
    with open(os.path.join(args.out, "target.hex"), "w") as handle:
        for beat in target_beats:
            handle.write("%016x\n" % beat)
    with open(os.path.join(args.out, "phase.hex"), "w") as handle:
        for beat in phase_beats:
            handle.write("%016x\n" % beat)

    # Write one line a pass: kind, shift, then peak and saturation count of each slot
    with open(os.path.join(args.out, "passes.hex"), "w") as handle:
        for _, _, kind, shift, peaks, sats in engine.trace:
            fields = [kind, shift] + list(peaks) + list(sats)
            handle.write(" ".join("%03x" % value for value in fields) + "\n")
    print("case written to %s: %d passes" % (args.out, len(engine.trace)))


if __name__ == "__main__":
    main()
