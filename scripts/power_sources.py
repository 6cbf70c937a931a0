#!/usr/bin/env python3
# Supply feed points for sign-off

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The specification takes each bump's pad as 20 um across on its M9 strap
PAD_UM = 20.0
PAD_POINTS = 5

# Rerun under OpenROAD's Python, which has odb
try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("power_sources: openroad is not on the path")
    sys.exit(subprocess.call([openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]))

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["cgh_partition", "cgh_top"])
parser.add_argument("--build", default=os.path.join(ROOT, "build"))
parser.add_argument("--out", required=True, help="TOML fragment to write")
arguments = parser.parse_args()
top_plan_path = os.path.join(arguments.build, "cgh_top", "plan", "plan.json")
with open(top_plan_path) as file:
    top_plan = json.load(file)


entries = []


def toml_points(net, points):
    # one [power] sources entry, four points a line
    lines = [f"sources.{net} = ["]
    for index in range(0, len(points), 4):
        chunk = points[index:index + 4]
        lines.append("  " + " ".join(f'["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in chunk))
    lines.append("]")
    return "\n".join(lines)


# Partition: where the top's M7 straps cross the partition's M6 straps
# The slot pitch is a whole number of M7 pitches, so the crossings are the
# same in every slot, and mirroring a south slot keeps them.
if arguments.level == "cgh_partition":
    results = os.path.join(arguments.build, "cgh_partition", "results", "asap7", "cgh_partition", "base")
    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(results, "2_floorplan.odb"))
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    print(f"power_sources: {len(top_plan['m7_local']['VDD'])} M7 straps a net over the partition, "
          f"every {top_plan['m7_pitch']:.3f} um")
    for net_name in ["VDD", "VSS"]:
        net = block.findNet(net_name)
        points = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "M6":
                    continue
                low, high = box.xMin() / unit, box.xMax() / unit
                y = (box.yMin() + box.yMax()) / 2 / unit
                for x in top_plan["m7_local"][net_name]:
                    if low <= x <= high:
                        points.append(("M6", x, y))
        points = sorted(set(points), key=lambda point: (point[2], point[1]))
        if not points:
            sys.exit(f"power_sources: no M7 strap crosses an M6 strap of {net_name}")
        entries.append(toml_points(net_name, points))

# Top: the points of each bump's M9 strap under its pad
else:
    for net_name in ["VDD", "VSS"]:
        points = []
        for bump in top_plan["bumps"]:
            if bump["net"] != net_name:
                continue
            for index in range(PAD_POINTS):
                offset = -PAD_UM / 2 + index * PAD_UM / (PAD_POINTS - 1)
                points.append(("M9", bump["x"], bump["y"] + offset))
        entries.append(toml_points(net_name, points))

with open(arguments.out, "w") as file:
    file.write("\n".join(entries) + "\n")
print(f"power_sources: {arguments.level} feed points in {arguments.out}")
