#!/usr/bin/env python3
# Measured clock-to-output tables in a timing view
#
# Usage: view_output_tables.py loads VIEW
#        view_output_tables.py apply VIEW MEASURED
# loads prints each output's load points, "port load ...", the index values
# of its clock arcs' cell_rise and cell_fall tables. MEASURED holds a line
# "port rise|fall clock rise|fall load ps transition" for each of them, and
# apply puts the delays into the cell_rise and cell_fall tables, the
# transitions into the rise_transition and fall_transition tables on the
# same load points, and rewrites VIEW. A transition of "-" on every line
# keeps the view's own transition tables.

import re
import sys


def fail(message):
    sys.exit(f"view_output_tables: {message}")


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


def arcs(text):
    """Every clock arc of an output pin: pin span, timing span, name, clock, clock edge"""
    found = []
    position = 0
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        if match.start() < position:
            continue
        end = closing(text, match.end() - 1)
        position = end
        body = text[match.start():end]
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        cursor = 0
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            if timing.start() < cursor:
                continue
            cursor = closing(body, timing.end() - 1)
            group = body[timing.start():cursor]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', group)
            if kind is None or kind.group(1) not in ("rising_edge", "falling_edge") or related is None:
                fail(f"output {match.group(1)} has an arc that is not a clock arc")
            clock_edge = "rise" if kind.group(1) == "rising_edge" else "fall"
            found.append((match.start() + timing.start(), match.start() + cursor,
                          match.group(1), related.group(1), clock_edge))
    return found


def table(group, edge, name, kind="cell_{edge}"):
    kind = kind.format(edge=edge)
    tables = list(re.finditer(r"%s\(\w+\)\s*\{\s*index_1\(\"([^\"]+)\"\);\s*values\(\"([^\"]+)\"\)" % kind, group))
    if len(tables) != 1:
        fail(f"{len(tables)} {kind} tables in an arc of {name}")
    try:
        loads = [float(value) for value in tables[0].group(1).split(",")]
        values = [float(value) for value in tables[0].group(2).split(",")]
    except ValueError:
        fail(f"unparsed {kind} table of {name}")
    if len(loads) != len(values):
        fail(f"{kind} of {name} has {len(loads)} loads and {len(values)} values")
    return tables[0], loads


command = sys.argv[1] if len(sys.argv) > 1 else ""
if command not in ("loads", "apply") or len(sys.argv) != (3 if command == "loads" else 4):
    fail("usage: view_output_tables.py loads VIEW | apply VIEW MEASURED")
view_path = sys.argv[2]
text = open(view_path).read()
found = arcs(text)
if not found:
    fail(f"{view_path} has no output pin with a clock arc")

# List the load points of each output
if command == "loads":
    points = {}
    for start, end, name, _, _ in found:
        for edge in ("rise", "fall"):
            points.setdefault(name, set()).update(table(text[start:end], edge, name)[1])
    for name in sorted(points):
        print(name, " ".join(f"{load:.5f}" for load in sorted(points[name])))
    sys.exit(0)

# Read the measured delays, one for each arc, edge and load
measured = {}
for line in open(sys.argv[3]):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 7 or fields[1] not in ("rise", "fall") or fields[3] not in ("rise", "fall"):
        fail(f"unparsed line in {sys.argv[3]}: {line.strip()}")
    try:
        key = (fields[0], fields[1], fields[2], fields[3], round(float(fields[4]), 3))
        value = float(fields[5])
        slew = None if fields[6] == "-" else float(fields[6])
    except ValueError:
        fail(f"unparsed line in {sys.argv[3]}: {line.strip()}")
    if key in measured:
        fail(f"two delays for {' '.join(map(str, key))}")
    if value < 0:
        fail(f"negative delay for {' '.join(map(str, key))}")
    if slew is not None and slew <= 0:
        fail(f"no transition for {' '.join(map(str, key))}")
    measured[key] = (value, slew)

# Put them into every clock arc's tables
kinds = {value[1] is None for value in measured.values()}
if len(kinds) != 1:
    fail(f"{sys.argv[3]} gives transitions on some lines and not on others")
transitions = kinds == {False}
used = set()
pieces = []
position = 0
for start, end, name, related, clock_edge in found:
    group = text[start:end]
    for edge in ("rise", "fall"):
        for kind, item in (("cell_{edge}", 0), ("{edge}_transition", 1))[:2 if transitions else 1]:
            match, loads = table(group, edge, name, kind)
            values = []
            for load in loads:
                key = (name, edge, related, clock_edge, round(load, 3))
                if key not in measured:
                    fail(f"no measured delay for {name} ({edge}) from {related} ({clock_edge}) at {load} fF")
                values.append(measured[key][item])
                used.add(key)
            group = group[:match.start(2)] + ",".join(f"{value:.5f}" for value in values) + group[match.end(2):]
    pieces.append(text[position:start])
    pieces.append(group)
    position = end
pieces.append(text[position:])

# Hold every measured arc to an arc of the view
# An output with arcs of two clocks is measured at the load points of both.
unused = sorted({key[:4] for key in measured} - {key[:4] for key in used})
if unused:
    fail(f"{len(unused)} measured arcs are not in the view, the first {' '.join(unused[0])}")
open(view_path, "w").write("".join(pieces))
print(f"view_output_tables: {len(found)} output arcs of {view_path}{' and their transitions' if transitions else ''} "
      f"set to the measured paths")
