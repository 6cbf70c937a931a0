#!/usr/bin/env python3
# Inputs of the top's IR check with the partitions' own currents at the crossings

import argparse
import csv
import json
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from window import busy_window

# The solver puts a strap's nodes up to about 0.3 um from a crossing's centre,
# so every node of the strap this close to a feed point belongs to it.
FEED_RADIUS_UM = 0.35
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                  "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    print(f"ir_top: {message}")
    print("IR TOP FAIL")
    sys.exit(1)


def read_pins(path):
    pins = defaultdict(list)
    net = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            net = words[1]
        elif len(words) == 2 and words[0] == "END" and words[1] == net:
            net = None
        elif net in ("VDD", "VSS") and words[:1] == ["LAYER"]:
            layer = words[1]
        elif net in ("VDD", "VSS") and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            pins[net].append((layer, x1, y1, x2, y2))
    return pins


def read_strap_nodes(path, layer):
    """Edges of the current file that touch one layer, by node."""
    edges = defaultdict(list)
    with open(path) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != CURRENT_HEADER:
            fail(f"{path} has an unknown header")
        for row in reader:
            if row[0] != layer and row[3] != layer:
                continue
            try:
                first = (row[0], round(float(row[1]), 4), round(float(row[2]), 4))
                second = (row[3], round(float(row[4]), 4), round(float(row[5]), 4))
                amps = float(row[6])
            except (ValueError, IndexError):
                fail(f"unparsed line in {path}: {','.join(row)}")
            edges[first].append((second, amps))
            edges[second].append((first, amps))
    by_row = defaultdict(list)
    for node in edges:
        if node[0] == layer:
            by_row[node[2]].append(node)
    return edges, by_row


def place(slot, size, x, y):
    width, height = size
    orient = slot["orient"]
    if orient == "R0":
        return slot["x"] + x, slot["y"] + y
    if orient == "MX":
        return slot["x"] + x, slot["y"] + height - y
    if orient == "MY":
        return slot["x"] + width - x, slot["y"] + y
    if orient == "R180":
        return slot["x"] + width - x, slot["y"] + height - y
    fail(f"slot orientation {orient} is not handled")


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the partition's abstract")
parser.add_argument("--plan", required=True, help="the top floorplan's plan.json")
parser.add_argument("--config", required=True, help="the top's sign-off configuration")
parser.add_argument("--partition-config", required=True, help="the partition's sign-off configuration")
parser.add_argument("--instances", required=True, help="power/instances.tsv of the top's sign-off run")
parser.add_argument("--partition-run", required=True, help="the partition's sign-off run folder")
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
partition_run = Path(arguments.partition_run)
report_path = partition_run / "report.json"
current_paths = {net: partition_run / "ir" / f"{net}.current.csv" for net in ("VDD", "VSS")}
for path in [arguments.lef, arguments.plan, arguments.config, arguments.partition_config, arguments.instances,
             report_path, *current_paths.values()]:
    if not Path(path).is_file():
        fail(f"no {path}")

# Slots of the partitions
plan = json.loads(Path(arguments.plan).read_text())
slots = plan.get("slots")
size = plan.get("partition")
if not slots or not size:
    fail(f"{arguments.plan} has no slots or partition size")

# Partition's power from its run, over the busy window
window, reason = busy_window(report_path)
if window is None:
    fail(reason)
print(f"ir_top: the partition's run takes its power from {window[0]:g} to {window[1]:g} ns")
top_report = Path(arguments.instances).parent.parent / "report.json"
window, reason = busy_window(top_report)
if window is None:
    fail(reason)
print(f"ir_top: the top's run takes its power from {window[0]:g} to {window[1]:g} ns")
report = json.loads(Path(report_path).read_text())
partition_mw = report.get("figures", {}).get("power_mw")
if isinstance(partition_mw, dict):
    partition_mw = partition_mw.get("value")
if not isinstance(partition_mw, (int, float)) or partition_mw <= 0:
    fail(f"{report_path} gives no power_mw")

# Current at each feed point of the partition's own run
# A feed point must lie on the abstract's pin of its rail, cut or not, and
# the run must have drawn current there.
pins = read_pins(arguments.lef)
partition_config = tomllib.loads(Path(arguments.partition_config).read_text())
partition_sources = partition_config.get("power", {}).get("sources", {})
loads = {}
for net in ("VDD", "VSS"):
    feeds = partition_sources.get(net)
    if not feeds:
        fail(f"{arguments.partition_config} has no sources for {net}")
    if not pins.get(net):
        fail(f"{arguments.lef} has no {net} pin")
    edges, by_row = read_strap_nodes(current_paths[net], feeds[0][0])
    currents = []
    for layer, x, y in feeds:
        if not any(layer == pin_layer and x1 <= x <= x2 and y1 <= y <= y2 for pin_layer, x1, y1, x2, y2 in pins[net]):
            fail(f"{net} feed point ({x}, {y}) on {layer} lies off the partition's {net} pins")
        nodes = {node for node in by_row.get(round(y, 4), []) if node[0] == layer and abs(node[1] - x) <= FEED_RADIUS_UM}
        if not nodes:
            fail(f"{net} feed point ({x}, {y}) has no node in {current_paths[net]}")
        amps = sum(value for node in nodes for other, value in edges[node] if other not in nodes)
        currents.append((x, y, amps))
    drawn_mw = sum(amps for _, _, amps in currents) * arguments.volts * 1000
    if abs(drawn_mw - partition_mw) > 0.01 * partition_mw:
        fail(f"the {net} feed points of {current_paths[net]} draw {drawn_mw:.2f} mW, the run {partition_mw:.2f} mW")
    print(f"ir_top: {len(currents)} {net} feed points of the partition draw {drawn_mw:.2f} mW "
          f"(run {partition_mw:.2f} mW), at most {max(a for _, _, a in currents) * 1e6:.1f} uA")
    loads[net] = [(name, *place(slot, size, x, y), amps) for name, slot in sorted(slots.items()) for x, y, amps in currents]

# Load cells of one crossing square on M6
# The solver needs a cell of a library that was read as LEF, so the loads get one.
with (out / "ir_load.lef").open("w") as handle:
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        handle.write(f"MACRO ir_load_{net}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.288 BY 0.288 ;\n"
                     f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER M6 ;\n"
                     f"        RECT 0 0 0.288 0.288 ;\n    END\n  END {net}\nEND ir_load_{net}\n\n")
    handle.write("END LIBRARY\n")

with (out / "loads.tcl").open("w") as handle:
    for net, points in loads.items():
        handle.write(f"set loads({net}) {{\n")
        for name, x, y, amps in points:
            handle.write(f"  {{{name} {x:.4f} {y:.4f} {amps:.6e}}}\n")
        handle.write("}\n")

# Sources from the top's sign-off configuration
config = tomllib.loads(Path(arguments.config).read_text())
sources = config.get("power", {}).get("sources", {})
with (out / "sources.tcl").open("w") as handle:
    for net_name in ("VDD", "VSS"):
        points = sources.get(net_name)
        if not points:
            fail(f"{arguments.config} has no sources for {net_name}")
        handle.write(f"set sources({net_name}) {{{' '.join('{' + ' '.join(str(v) for v in point) + '}' for point in points)}}}\n")

# Instance power of the top's own cells
# The partitions draw nothing themselves, since their current is in the loads.
total = 0.0
count = 0
partitions = []
with open(arguments.instances) as source, (out / "power.tcl").open("w") as handle:
    header = source.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        fail(f"{arguments.instances} has an unknown header")
    column = header.index("total_w")
    handle.write("set power [dict create]\n")
    for line in source:
        fields = line.rstrip("\n").split("\t")
        try:
            watts = float(fields[column])
        except (ValueError, IndexError):
            fail(f"unparsed line in {arguments.instances}: {line.strip()}")
        name = fields[0].replace("\\", "")
        if fields[1] == "cgh_partition":
            partitions.append(name)
            continue
        if watts > 0:
            handle.write(f"dict set power {{{name}}} {watts:.6e}\n")
            total += watts
            count += 1
if sorted(partitions) != sorted(slots):
    fail(f"the partitions of {arguments.instances} ({len(partitions)}) are not the plan's slots ({len(slots)})")
print(f"ir_top: {count} top instances draw {total * 1000:.1f} mW, "
      f"{len(slots)} partitions {len(slots) * partition_mw:.1f} mW at their crossings")
