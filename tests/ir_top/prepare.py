#!/usr/bin/env python3
# Inputs of the top's IR check with the partitions fed at their crossings

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"ir_top: {message}")
    print("IR TOP FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the partition's abstract")
parser.add_argument("--plan", required=True, help="the top floorplan's plan.json")
parser.add_argument("--config", required=True, help="the top's sign-off configuration")
parser.add_argument("--instances", required=True, help="power/instances.tsv of the top's sign-off run")
parser.add_argument("--partition-report", required=True, help="report.json of the partition's sign-off run")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
for path in [arguments.lef, arguments.plan, arguments.config, arguments.instances, arguments.partition_report]:
    if not Path(path).is_file():
        fail(f"no {path}")

# Cut each supply pin strap of the abstract at the top's M7 crossings
# The metal stays as it is. Each piece holds one crossing of its rail.
plan = json.loads(Path(arguments.plan).read_text())
crossings = plan.get("m7_local")
if not crossings or not all(crossings.get(net) for net in ("VDD", "VSS")):
    fail(f"{arguments.plan} has no M7 crossings")
lines = []
net = None
pieces = 0
for line in Path(arguments.lef).read_text().splitlines():
    match = re.match(r"\s*PIN (\S+)\s*$", line)
    if match:
        net = match.group(1)
    elif re.match(r"\s*END (\S+)\s*$", line) and net is not None and line.split()[1] == net:
        net = None
    rect = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
    if net in ("VDD", "VSS") and rect:
        indent = rect.group(1)
        x1, y1, x2, y2 = (float(value) for value in rect.groups()[1:])
        centres = sorted(crossings[net])
        cuts = [(a + b) / 2 for a, b in zip(centres, centres[1:]) if x1 < (a + b) / 2 < x2]
        edges = [x1] + cuts + [x2]
        for left, right in zip(edges, edges[1:]):
            lines.append(f"{indent}RECT  {left:.3f} {y1:.3f} {right:.3f} {y2:.3f} ;")
            pieces += 1
        continue
    lines.append(line)
if pieces == 0:
    fail(f"no supply pin rectangle in {arguments.lef}")
(out / "cgh_partition_fed.lef").write_text("\n".join(lines) + "\n")
print(f"ir_top: the partition's supply pins cut into {pieces} pieces")

# Sources from the sign-off configuration
config = tomllib.loads(Path(arguments.config).read_text())
sources = config.get("power", {}).get("sources", {})
with (out / "sources.tcl").open("w") as handle:
    for net_name in ("VDD", "VSS"):
        points = sources.get(net_name)
        if not points:
            fail(f"{arguments.config} has no sources for {net_name}")
        handle.write(f"set sources({net_name}) {{{' '.join('{' + ' '.join(str(v) for v in point) + '}' for point in points)}}}\n")

# Instance power, the partitions at their own run's power
report = json.loads(Path(arguments.partition_report).read_text())
partition_mw = report.get("figures", {}).get("power_mw")
if isinstance(partition_mw, dict):
    partition_mw = partition_mw.get("value")
if not isinstance(partition_mw, (int, float)) or partition_mw <= 0:
    fail(f"{arguments.partition_report} gives no power_mw")
total = 0.0
count = 0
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
        if fields[1] == "cgh_partition":
            watts = partition_mw / 1000.0
        if watts > 0:
            name = fields[0].replace("\\", "")
            handle.write(f"dict set power {{{name}}} {watts:.6e}\n")
            total += watts
            count += 1
print(f"ir_top: {count} instances draw {total * 1000:.1f} mW, each partition {partition_mw:.2f} mW")
