#!/usr/bin/env python3
# Clock-tree arcs of a timing view from the timer's clock latency report
#
# Usage: view_clock_tree.py VIEW CLOCKS REPORT
# CLOCKS holds a line "clock port" for each clock of the level. REPORT is
# the output of report_clock_latency -include_internal_latency, with no
# source latency. Each clock's shortest and longest insertion delay, for the
# rise and the fall edge, replace the values of the min_clock_tree_path and
# max_clock_tree_path arcs on the clock's port, and VIEW is rewritten.

import re
import sys


def fail(message):
    sys.exit(f"view_clock_tree: {message}")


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


def read_report(path):
    """(clock, edge) -> (shortest, longest) insertion delay"""
    found = {}
    clock = None
    edge = None
    number = r"(-?\d+(?:\.\d+)?)"
    for line in open(path):
        line = line.strip()
        if not line or set(line) == {"-"} or line.split() == ["min", "max"]:
            continue
        # The timer's warnings come into the same file; they are passed on
        if re.match(r"\[WARNING [A-Z]+-\d+\] ", line):
            print(f"view_clock_tree: {line}")
            continue
        match = re.fullmatch(r"Clock (\S+)", line)
        if match:
            clock, edge = match.group(1), None
            continue
        match = re.fullmatch(r"(rise|fall) -> (rise|fall)", line)
        if match:
            if match.group(1) != match.group(2):
                fail(f"{path}: clock {clock} reaches registers inverted ({line})")
            edge = match.group(1)
            continue
        if clock is None or edge is None:
            fail(f"{path}: unparsed line '{line}'")
        match = re.fullmatch(number + r"\s+" + number + r"\s+source latency", line)
        if match:
            if float(match.group(1)) != 0 or float(match.group(2)) != 0:
                fail(f"{path}: clock {clock} has a source latency")
            continue
        match = re.fullmatch(number + r"\s+" + number + r"\s+latency", line)
        if match:
            if (clock, edge) in found:
                fail(f"{path}: two latencies of {clock} ({edge})")
            found[(clock, edge)] = (float(match.group(1)), float(match.group(2)))
            continue
        if re.fullmatch(r"(?:" + number + r"\s+)?" + number + r"\s+(network latency \S+|internal clock latency|skew)",
                        line):
            continue
        fail(f"{path}: unparsed line '{line}'")
    return found


if len(sys.argv) != 4:
    fail("usage: view_clock_tree.py VIEW CLOCKS REPORT")
view_path, clocks_path, report_path = sys.argv[1:]
ports = {}
for line in open(clocks_path):
    fields = line.split()
    if len(fields) != 2:
        fail(f"unparsed line in {clocks_path}: {line.strip()}")
    ports[fields[0]] = fields[1]
latency = read_report(report_path)
for clock in ports:
    for edge in ("rise", "fall"):
        if (clock, edge) not in latency:
            fail(f"{report_path} gives no {edge} latency of {clock}")
        shortest, longest = latency[(clock, edge)]
        if not 0 <= shortest <= longest:
            fail(f"{report_path}: {clock} ({edge}) from {shortest} to {longest} ps")

# Replace the values of each clock port's two clock-tree arcs
text = open(view_path).read()
for clock, port in ports.items():
    pins = list(re.finditer(r'pin\("%s"\)\s*\{' % re.escape(port), text))
    if len(pins) != 1:
        fail(f"{len(pins)} pins {port} in {view_path}")
    start = pins[0].start()
    end = closing(text, pins[0].end() - 1)
    body = text[start:end]
    for side, item in (("min", 0), ("max", 1)):
        arcs = [match for match in re.finditer(r"timing\(\)\s*\{", body)
                if re.search(r"timing_type\s*:\s*%s_clock_tree_path\s*;" % side,
                             body[match.start():closing(body, match.end() - 1)])]
        if len(arcs) != 1:
            fail(f"{len(arcs)} {side}_clock_tree_path arcs of {port} in {view_path}")
        arc_start = arcs[0].start()
        arc_end = closing(body, arcs[0].end() - 1)
        arc = body[arc_start:arc_end]
        for edge in ("rise", "fall"):
            tables = list(re.finditer(r'cell_%s\(scalar\)\s*\{\s*values\("([^"]+)"\)' % edge, arc))
            if len(tables) != 1:
                fail(f"{len(tables)} scalar cell_{edge} tables in the {side}_clock_tree_path arc of {port}")
            value = latency[(clock, edge)][item]
            arc = arc[:tables[0].start(1)] + f"{value:.5f}" + arc[tables[0].end(1):]
        body = body[:arc_start] + arc + body[arc_end:]
    text = text[:start] + body + text[end:]
    print(f"view_clock_tree: {port} insertion {latency[(clock, 'rise')][0]:.2f} to {latency[(clock, 'rise')][1]:.2f} ps "
          f"(rise), {latency[(clock, 'fall')][0]:.2f} to {latency[(clock, 'fall')][1]:.2f} ps (fall)")
open(view_path, "w").write(text)
