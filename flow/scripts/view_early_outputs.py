#!/usr/bin/env python3
# Early-path output delays in a timing view
#
# Usage: view_early_outputs.py VIEW DIFFERENCES
# DIFFERENCES holds a line "port rise|fall ps" for each output edge: how much
# shorter the early path is than the late one. Every value of the cell_rise
# and cell_fall tables of each output pin's clock arc is lowered by it, and
# VIEW is rewritten.

import re
import sys


def fail(message):
    sys.exit(f"view_early_outputs: {message}")


view_path, differences_path = sys.argv[1:3]
text = open(view_path).read()
differences = {}
for line in open(differences_path):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 3 or fields[1] not in ("rise", "fall"):
        fail(f"unparsed line in {differences_path}: {line.strip()}")
    try:
        differences[(fields[0], fields[1])] = float(fields[2])
    except ValueError:
        fail(f"unparsed line in {differences_path}: {line.strip()}")
    if not 0 <= differences[(fields[0], fields[1])] < 100:
        fail(f"the early path of {fields[0]} ({fields[1]}) is {fields[2]} ps shorter than the late one")
if not differences:
    fail(f"{differences_path} holds no difference")

# Walk every pin group and patch its output arc
patched = 0
pieces = []
position = 0
for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
    if match.start() < position:
        continue
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
    else:
        fail(f"unbalanced group of pin {match.group(1)}")
    end = index + 1
    body = text[match.start():end]
    name = match.group(1)
    if re.search(r"direction\s*:\s*output\s*;", body) and "timing_type : rising_edge" in body:
        for edge in ("rise", "fall"):
            difference = differences.get((name, edge))
            if difference is None:
                fail(f"no early path of {name} ({edge})")
            table = re.search(r"(cell_%s\(\w+\)\s*\{\s*index_1\(\"([^\"]+)\"\);\s*values\(\")([^\"]+)(\"\))" % edge, body)
            if table is None:
                fail(f"no cell_{edge} table of {name}")
            new = ",".join(f"{float(value) - difference:.5f}" for value in table.group(3).split(","))
            body = body[:table.start(3)] + new + body[table.end(3):]
        patched += 1
    pieces.append(text[position:match.start()])
    pieces.append(body)
    position = end
pieces.append(text[position:])
if patched == 0:
    fail(f"{view_path} has no output pin with a clock arc")
if patched * 2 != len(differences):
    fail(f"{len(differences)} differences for {patched} output pins")
open(view_path, "w").write("".join(pieces))
print(f"view_early_outputs: {patched} output pins of {view_path} lowered to the early path")
