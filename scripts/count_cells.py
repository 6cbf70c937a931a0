# Cell count of a database

import os
import re
import sys

import odb

stage, path = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

# Count by kind
counts = {"cells": 0, "flops": 0, "buffers": 0, "physical": 0, "macros": 0, "slvt": 0}
area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        counts["macros"] += 1
        continue
    if re.match(r"(TAPCELL|FILLER|DECAP)", name):
        counts["physical"] += 1
        continue
    counts["cells"] += 1
    area += master.getWidth() / unit * master.getHeight() / unit
    if re.match(r"(DFF|SDF)", name):
        counts["flops"] += 1
    if re.match(r"(BUF|HB)", name):
        counts["buffers"] += 1
    if name.endswith("_SL"):
        counts["slvt"] += 1

# Report
share = 100.0 * counts["slvt"] / max(counts["cells"], 1)
line = (f"{block.getName()} {stage}: {counts['cells']} cells ({counts['flops']} flops, "
        f"{counts['buffers']} buffers), {area:.0f} um2, {counts['macros']} macros, "
        f"{counts['physical']} taps and fill, SLVT {share:.1f}%")
print(line)
out = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(path)))))), f"cells_{stage}.txt")
with open(out, "w") as file:
    file.write(line + "\n")
