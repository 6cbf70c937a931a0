#!/usr/bin/env python3
# Cut the partition's supply pins at the top's M7 crossings
#
# The partition's VDD and VSS pins are its M6 straps, which run across the
# whole block. A hardened block's current enters the top's grid at its pin
# shapes, so with whole straps each partition's current would enter at the
# middle of every strap. The silicon takes it in at each M7 crossing. Each
# pin rectangle is cut halfway between two crossings of its rail, so that
# every piece holds exactly one crossing. The metal (the straps' special
# wires) stays as it is; only the pin shapes change.
#
# The crossings are the partition's sign-off feed points (the [power]
# sources of signoff/cgh_partition.toml, written by scripts/power_sources.py
# from the top's floorplan), and the top's floorplan generator checks that
# its M7 straps lie on them.
#
# Usage: openroad -python -no_splash -exit flow/scripts/pin_cut.py DB TOML
# The database is rewritten in place. A second run finds nothing to cut and
# leaves the pins as they are.

import sys
import tomllib

import odb


def fail(message):
    print(f"pin_cut: {message}")
    print("PIN CUT FAIL")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: pin_cut.py DB TOML")
db_path, toml_path = sys.argv[1], sys.argv[2]
try:
    with open(toml_path, "rb") as handle:
        config = tomllib.load(handle)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read {toml_path}: {error}")
sources = config.get("power", {}).get("sources", {})

db = odb.dbDatabase.create()
try:
    odb.read_db(db, db_path)
except Exception as error:  # odb raises plain exceptions
    fail(f"cannot read {db_path}: {error}")
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{db_path} holds no block")
block = chip.getBlock()
unit = block.getDbUnitsPerMicron()
tech = db.getTech()

total = 0
for net_name in ["VDD", "VSS"]:
    points = sources.get(net_name)
    if not points:
        fail(f"{toml_path} has no sources for {net_name}")
    crossings = sorted({round(float(x) * unit) for layer, x, _ in points if layer == "M6"})
    if len(crossings) < 2:
        fail(f"{toml_path} gives fewer than two M6 crossings for {net_name}")
    bterm = block.findBTerm(net_name)
    if bterm is None:
        fail(f"{db_path} has no {net_name} pin")
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append((box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    straps = [box for box in boxes if box[0].getName() == "M6"]
    if not straps:
        fail(f"{net_name} has no M6 pin shape")
    if len(straps) != len(boxes):
        fail(f"{net_name} has pin shapes on other layers than M6")

    # Halfway between neighbouring crossings
    cuts = [(a + b) // 2 for a, b in zip(crossings, crossings[1:])]
    pieces = []
    for layer, x1, y1, x2, y2 in straps:
        # The top's M7 straps run over the whole partition, so each
        # crossing lies on every strap of its rail
        off = [x for x in crossings if not x1 <= x <= x2]
        if off:
            fail(f"the crossing at x {off[0] / unit:.3f} misses the {net_name} strap at y {y1 / unit:.3f} "
                 f"({x1 / unit:.3f} to {x2 / unit:.3f})")
        edges = [x1] + [cut for cut in cuts if x1 < cut < x2] + [x2]
        for left, right in zip(edges, edges[1:]):
            held = [x for x in crossings if left <= x <= right]
            if len(held) != 1:
                fail(f"a {net_name} pin piece {left / unit:.3f} to {right / unit:.3f} at y {y1 / unit:.3f} "
                     f"holds {len(held)} crossings")
            pieces.append((layer, left, y1, right, y2))

    # One pin of the same pieces in place of the old ones
    status = None
    for bpin in list(bterm.getBPins()):
        status = bpin.getPlacementStatus()
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    for layer, x1, y1, x2, y2 in pieces:
        odb.dbBox_create(bpin, layer, x1, y1, x2, y2)
    bpin.setPlacementStatus(status or "FIRM")
    print(f"pin_cut: {net_name} {len(straps)} M6 straps into {len(pieces)} pieces at {len(crossings)} crossings")
    total += len(pieces)

odb.write_db(db, db_path)
print(f"pin_cut: {total} supply pin pieces written to {db_path}")
