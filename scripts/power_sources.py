#!/usr/bin/env python3
# Supply feed points for sign-off

import argparse
import json
import os
import re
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
parser.add_argument("--out", help="TOML fragment to write")
parser.add_argument("--toml", help="sign-off configuration whose sources to replace")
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

# Top: points on each M9 strap of a bump's rail under its pad
else:
    results = os.path.join(arguments.build, "cgh_top", "results", "asap7", "cgh_top", "base")
    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(results, "2_floorplan.odb"))
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    for net_name in ["VDD", "VSS"]:
        straps = set()
        for wire in block.findNet(net_name).getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M9":
                    straps.add((box.xMin() / unit, box.xMax() / unit))
        points = []
        for bump in top_plan["bumps"]:
            if bump["net"] != net_name:
                continue
            under = [(low + high) / 2 for low, high in straps
                     if low >= bump["x"] - PAD_UM / 2 and high <= bump["x"] + PAD_UM / 2]
            if not under:
                sys.exit(f"power_sources: no M9 strap of {net_name} under the bump at {bump['x']}, {bump['y']}")
            for x in sorted(under):
                for index in range(PAD_POINTS):
                    offset = -PAD_UM / 2 + index * PAD_UM / (PAD_POINTS - 1)
                    points.append(("M9", x, bump["y"] + offset))
        entries.append(toml_points(net_name, points))

if arguments.out:
    with open(arguments.out, "w") as file:
        file.write("\n".join(entries) + "\n")
    print(f"power_sources: {arguments.level} feed points in {arguments.out}")

# Replace the sources in a sign-off configuration
if arguments.toml:
    with open(arguments.toml) as file:
        text = file.read()
    for net_name, entry in zip(["VDD", "VSS"], entries):
        pattern = re.compile(rf"^sources\.{net_name} = \[\n.*?^\]\n", re.MULTILINE | re.DOTALL)
        if len(pattern.findall(text)) != 1:
            sys.exit(f"power_sources: {arguments.toml} has no single sources.{net_name} list")
        text = pattern.sub(lambda match: entry + "\n", text)
    with open(arguments.toml, "w") as file:
        file.write(text)
    print(f"power_sources: {arguments.level} feed points written into {arguments.toml}")
if not arguments.out and not arguments.toml:
    sys.exit("power_sources: give --out or --toml")
