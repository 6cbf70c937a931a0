#!/usr/bin/env python3
# Windows covered by sampled DRC runs
#
# Usage: drc_windows.py DRC_FOLDER...
# Each sign-off DRC folder holds one GDS a window. A window is named by the
# box of its clipped well shapes (layer 1/0), which is the same in every run
# that drew it. Prints each folder's count, the windows that two folders
# share, and how many distinct windows all of them covered.

import re
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    sys.exit(f"drc_windows: {message}")


def windows(folder):
    paths = sorted(Path(folder).glob("window*.gds"), key=lambda path: int(re.search(r"window(\d+)", path.name).group(1)))
    if not paths:
        fail(f"no window GDS in {folder}")
    boxes = set()
    for path in paths:
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        layer = layout.find_layer(1, 0)
        if layer is None:
            fail(f"{path} has no shape on 1/0")
        box = db.Region(top.begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
        if box.empty():
            fail(f"{path} has no shape on 1/0")
        boxes.add((round(box.left, 2), round(box.bottom, 2), round(box.right, 2), round(box.top, 2)))
    if len(boxes) != len(paths):
        fail(f"{folder}: {len(paths)} windows but {len(boxes)} distinct boxes")
    return boxes


def main():
    if len(sys.argv) < 2:
        fail("usage: drc_windows.py DRC_FOLDER...")
    sets = []
    for folder in sys.argv[1:]:
        sets.append(windows(folder))
        print(f"{folder}: {len(sets[-1])} windows")
    for first in range(len(sets)):
        for second in range(first + 1, len(sets)):
            print(f"folders {first + 1} and {second + 1} share {len(sets[first] & sets[second])} windows")
    print(f"{len(set().union(*sets))} distinct windows")


main()
