#!/usr/bin/env python3
# Early-path output delays in a timing view
#
# Usage: view_early_outputs.py VIEW DIFFERENCES
# DIFFERENCES holds a line "port rise|fall clock rise|fall ps" for each output
# edge and each clock edge that launches it: how much shorter the early path
# is than the late one. Every value of the cell_rise or cell_fall table of
# that clock arc is lowered by it, and VIEW is rewritten.

import re
import sys


def fail(message):
    sys.exit(f"view_early_outputs: {message}")


def closing(text, start):
    """Index just past the brace that closes the group opened at start"""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unbalanced group at character {start}")


view_path, differences_path = sys.argv[1:3]
text = open(view_path).read()

# Read the differences, one for each port, edge and clock edge
differences = {}
for line in open(differences_path):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 5 or fields[1] not in ("rise", "fall") or fields[3] not in ("rise", "fall"):
        fail(f"unparsed line in {differences_path}: {line.strip()}")
    key = tuple(fields[:4])
    if key in differences:
        fail(f"two differences for {' '.join(key)}")
    try:
        differences[key] = float(fields[4])
    except ValueError:
        fail(f"unparsed line in {differences_path}: {line.strip()}")
    if differences[key] < 0:
        fail(f"the early path of {' '.join(key)} is longer than the late one by {-differences[key]} ps")
if not differences:
    fail(f"{differences_path} holds no difference")

# Lower the tables of every clock arc of every output pin
used = set()
arcs = 0
pieces = []
position = 0
for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
    if match.start() < position:
        continue
    end = closing(text, match.end() - 1)
    body = text[match.start():end]
    name = match.group(1)
    if re.search(r"direction\s*:\s*output\s*;", body):
        parts = []
        cursor = 0
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            if timing.start() < cursor:
                continue
            stop = closing(body, timing.end() - 1)
            group = body[timing.start():stop]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            if kind is None or kind.group(1) not in ("rising_edge", "falling_edge"):
                fail(f"output {name} has an arc of type {kind.group(1) if kind else 'none'}")
            related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', group)
            if related is None:
                fail(f"an arc of {name} has no related pin")
            clock_edge = "rise" if kind.group(1) == "rising_edge" else "fall"
            for edge in ("rise", "fall"):
                key = (name, edge, related.group(1), clock_edge)
                if key not in differences:
                    fail(f"no early path of {' '.join(key)}")
                tables = list(re.finditer(r"(cell_%s\(\w+\)\s*\{\s*index_1\(\"[^\"]+\"\);\s*values\(\")([^\"]+)(\"\))" % edge, group))
                if len(tables) != 1:
                    fail(f"{len(tables)} cell_{edge} tables in the arc of {name} from {related.group(1)}")
                lowered = [float(value) - differences[key] for value in tables[0].group(2).split(",")]
                if min(lowered) < 0:
                    fail(f"the early path of {' '.join(key)} would be negative ({min(lowered):.3f} ps)")
                new = ",".join(f"{value:.5f}" for value in lowered)
                group = group[:tables[0].start(2)] + new + group[tables[0].end(2):]
                used.add(key)
            arcs += 1
            parts.append(body[cursor:timing.start()])
            parts.append(group)
            cursor = stop
        parts.append(body[cursor:])
        body = "".join(parts)
    pieces.append(text[position:match.start()])
    pieces.append(body)
    position = end
pieces.append(text[position:])

# Hold every difference to exactly one arc
if arcs == 0:
    fail(f"{view_path} has no output pin with a clock arc")
unused = sorted(set(differences) - used)
if unused:
    fail(f"{len(unused)} differences match no arc of the view, the first {' '.join(unused[0])}")
open(view_path, "w").write("".join(pieces))
print(f"view_early_outputs: {arcs} output arcs of {view_path} lowered to the early path")
