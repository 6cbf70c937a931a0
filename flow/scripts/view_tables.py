#!/usr/bin/env python3
# Transition tables of a timing view
#
# Usage: view_tables.py loads VIEW
#        view_tables.py apply VIEW MEASURED
# loads prints each output's load points, "port load ...", from the tables
# of its clock arcs. apply takes the measurements of write_views.tcl and
# rewrites VIEW with tables over the transitions that it allows: input
# checks over the clock pin's and the data pin's transition, clock-to-output
# over the clock pin's transition and the load, clock-tree arcs over the
# clock pin's transition. MEASURED holds these lines:
#   grid clock|data SLEW ...
#   clock_port CLOCK PORT
#   latency CLOCK_SLEW REPORT       report_clock_latency at that slew
#   check setup|hold PORT rise|fall RELATED rise|fall CLOCK_SLEW DATA_SLEW PS
#   output PORT rise|fall RELATED rise|fall CLOCK_SLEW LOAD PS TRANSITION|-
# A transition of "-" on every output line keeps the model's own
# transition tables, which are over the load alone.

import re
import sys

CHECK_TEMPLATE = "view_check"
OUTPUT_TEMPLATE = "view_clock_load"
CLOCK_TEMPLATE = "view_clock"


def fail(message):
    sys.exit(f"view_tables: {message}")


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


def groups(text, pattern):
    """Spans of the groups whose heads match pattern, outermost only"""
    found = []
    position = 0
    for match in re.finditer(pattern + r"\s*\{", text):
        if match.start() < position:
            continue
        position = closing(text, match.end() - 1)
        found.append((match, position))
    return found


def read_report(path):
    """(clock, edge) -> (shortest, longest) insertion delay from report_clock_latency"""
    found = {}
    clock = None
    edge = None
    number = r"(-?\d+(?:\.\d+)?)"
    for line in open(path):
        line = line.strip()
        if not line or set(line) == {"-"} or line.split() == ["min", "max"]:
            continue
        # Pass the timer's warnings on
        if re.match(r"\[WARNING [A-Z]+-\d+\] ", line):
            print(f"view_tables: {line}")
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


def load_table(group, kind, name):
    """Load points and values of a one-dimensional table over the load"""
    tables = list(re.finditer(r"%s\(\w+\)\s*\{\s*index_1\(\"([^\"]+)\"\);\s*values\(\"([^\"]+)\"\);\s*\}" % kind,
                              group))
    if len(tables) != 1:
        fail(f"{len(tables)} {kind} load tables in an arc of {name}")
    try:
        loads = [float(value) for value in tables[0].group(1).split(",")]
        values = [float(value) for value in tables[0].group(2).split(",")]
    except ValueError:
        fail(f"unparsed {kind} table of {name}")
    if len(loads) != len(values):
        fail(f"{kind} of {name} has {len(loads)} loads and {len(values)} values")
    return tables[0], loads


def table_text(kind, template, indices, rows, indent):
    """A table group, one row of values a line"""
    lines = [f"{indent}{kind}({template}) {{"]
    for number, index in enumerate(indices, 1):
        lines.append(f'{indent}  index_{number}("{", ".join(f"{value:.5f}" for value in index)}");')
    quoted = [f'"{", ".join(f"{value:.5f}" for value in row)}"' for row in rows]
    separator = ", \\\n" + indent + "         "
    lines.append(f"{indent}  values({separator.join(quoted)});")
    lines.append(f"{indent}}}")
    return "\n".join(lines)


def replace_table(group, kind, text):
    """Put text in place of the one table of kind in group"""
    found = groups(group, r"\b%s\([\w ]+\)" % kind)
    if len(found) != 1:
        fail(f"{len(found)} {kind} tables where one was expected")
    match, end = found[0]
    start = group.rfind("\n", 0, match.start()) + 1
    return group[:start] + text + group[end:]


def pins(text):
    """Every pin group of the cell with its name and direction"""
    found = []
    for match, end in groups(text, r'\bpin\("([^"]+)"\)'):
        body = text[match.start():end]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        found.append((match.start(), end, match.group(1), direction.group(1) if direction else None))
    return found


def arc_kind(group, name):
    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
    related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', group)
    if kind is None:
        fail(f"an arc of {name} has no timing type")
    return kind.group(1), related.group(1) if related else None


command = sys.argv[1] if len(sys.argv) > 1 else ""
if command not in ("loads", "apply") or len(sys.argv) != (3 if command == "loads" else 4):
    fail("usage: view_tables.py loads VIEW | apply VIEW MEASURED")
view_path = sys.argv[2]
text = open(view_path).read()

# List the load points of each output
if command == "loads":
    points = {}
    for start, end, name, direction in pins(text):
        if direction != "output":
            continue
        body = text[start:end]
        for match, arc_end in groups(body, r"\btiming\(\)"):
            kind, _ = arc_kind(body[match.start():arc_end], name)
            if kind not in ("rising_edge", "falling_edge"):
                fail(f"output {name} has a {kind} arc")
            for edge in ("rise", "fall"):
                points.setdefault(name, set()).update(load_table(body[match.start():arc_end], f"cell_{edge}", name)[1])
    if not points:
        fail(f"{view_path} has no output pin with a clock arc")
    for name in sorted(points):
        print(name, " ".join(f"{load:.5f}" for load in sorted(points[name])))
    sys.exit(0)

# Read the measurements
grid = {}
clock_ports = {}
latency = {}
checks = {}
outputs = {}
for line in open(sys.argv[3]):
    fields = line.split()
    if not fields:
        continue
    try:
        if fields[0] == "grid" and fields[1] in ("clock", "data") and len(fields) > 3:
            grid[fields[1]] = [float(value) for value in fields[2:]]
        elif fields[0] == "clock_port" and len(fields) == 3:
            clock_ports[fields[1]] = fields[2]
        elif fields[0] == "latency" and len(fields) == 3:
            latency[float(fields[1])] = read_report(fields[2])
        elif fields[0] == "check" and len(fields) == 9 and fields[1] in ("setup", "hold") \
                and fields[3] in ("rise", "fall") and fields[5] in ("rise", "fall"):
            point = (float(fields[6]), float(fields[7]))
            table = checks.setdefault(tuple(fields[1:6]), {})
            if point in table:
                fail(f"two values for {line.strip()}")
            table[point] = float(fields[8])
        elif fields[0] == "output" and len(fields) == 9 and fields[2] in ("rise", "fall") and fields[4] in ("rise", "fall"):
            point = (float(fields[5]), round(float(fields[6]), 3))
            table = outputs.setdefault(tuple(fields[1:5]), {})
            if point in table:
                fail(f"two values for {line.strip()}")
            delay = float(fields[7])
            slew = None if fields[8] == "-" else float(fields[8])
            if delay < 0 or (slew is not None and slew <= 0):
                fail(f"negative delay or no transition: {line.strip()}")
            table[point] = (delay, slew)
        else:
            raise ValueError
    except (ValueError, IndexError):
        fail(f"unparsed line in {sys.argv[3]}: {line.strip()}")
for axis in ("clock", "data"):
    if axis not in grid or grid[axis] != sorted(set(grid[axis])):
        fail(f"{sys.argv[3]} gives no rising {axis} transition grid")
clock_slews, data_slews = grid["clock"], grid["data"]
if sorted(latency) != clock_slews:
    fail(f"clock latency reports at {sorted(latency)} ps, not at the grid {clock_slews}")
if not clock_ports:
    fail(f"{sys.argv[3]} names no clock port")
kinds = {slew is None for table in outputs.values() for _, slew in table.values()}
if len(kinds) != 1:
    fail(f"{sys.argv[3]} gives transitions on some output lines and not on others")
transitions = kinds == {False}

# Rewrite every arc of every pin
used_checks = set()
used_outputs = set()
trees = 0
pieces = []
position = 0
for start, end, name, direction in pins(text):
    body = text[start:end]
    arcs = groups(body, r"\btiming\(\)")
    for match, arc_end in reversed(arcs):
        group = body[match.start():arc_end]
        indent = " " * (match.start() - body.rfind("\n", 0, match.start()) - 1 + 2)
        kind, related = arc_kind(group, name)
        check = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
        tree = re.fullmatch(r"(min|max)_clock_tree_path", kind)

        # Checks over the clock pin's and the data pin's transition
        if check and direction == "input":
            clock_edge = "rise" if check.group(2) == "rising" else "fall"
            for edge in ("rise", "fall"):
                key = (check.group(1), name, edge, related, clock_edge)
                if key not in checks:
                    fail(f"no measured {check.group(1)} of {name} ({edge}) to {related} ({clock_edge})")
                rows = []
                for clock_slew in clock_slews:
                    row = []
                    for data_slew in data_slews:
                        if (clock_slew, data_slew) not in checks[key]:
                            fail(f"no measured {' '.join(key)} at {clock_slew} and {data_slew} ps")
                        row.append(checks[key][(clock_slew, data_slew)])
                    rows.append(row)
                used_checks.add(key)
                group = replace_table(group, f"{edge}_constraint",
                                      table_text(f"{edge}_constraint", CHECK_TEMPLATE, [clock_slews, data_slews], rows,
                                                 indent))

        # Clock-to-output over the clock pin's transition and the load
        elif kind in ("rising_edge", "falling_edge") and direction == "output":
            clock_edge = "rise" if kind == "rising_edge" else "fall"
            for edge in ("rise", "fall"):
                key = (name, edge, related, clock_edge)
                if key not in outputs:
                    fail(f"no measured delay of {name} ({edge}) from {related} ({clock_edge})")
                _, loads = load_table(group, f"cell_{edge}", name)
                rows = {0: [], 1: []}
                for clock_slew in clock_slews:
                    for item in rows:
                        rows[item].append([])
                    for load in loads:
                        point = (clock_slew, round(load, 3))
                        if point not in outputs[key]:
                            fail(f"no measured delay of {name} ({edge}) from {related} at {clock_slew} ps, {load} fF")
                        for item in rows:
                            rows[item][-1].append(outputs[key][point][item])
                used_outputs.add(key)
                group = replace_table(group, f"cell_{edge}",
                                      table_text(f"cell_{edge}", OUTPUT_TEMPLATE, [clock_slews, loads], rows[0], indent))
                if transitions:
                    group = replace_table(group, f"{edge}_transition",
                                          table_text(f"{edge}_transition", OUTPUT_TEMPLATE, [clock_slews, loads],
                                                     rows[1], indent))

        # Clock-tree arcs over the clock pin's transition
        elif tree and direction == "input":
            clocks = [clock for clock, port in clock_ports.items() if port == name]
            if len(clocks) != 1:
                fail(f"{name} has a clock-tree arc and is the port of {len(clocks)} clocks")
            item = 0 if tree.group(1) == "min" else 1
            for edge in ("rise", "fall"):
                values = []
                for clock_slew in clock_slews:
                    if (clocks[0], edge) not in latency[clock_slew]:
                        fail(f"the clock latency report at {clock_slew} ps gives no {edge} latency of {clocks[0]}")
                    shortest, longest = latency[clock_slew][(clocks[0], edge)]
                    if not 0 <= shortest <= longest:
                        fail(f"{clocks[0]} ({edge}) from {shortest} to {longest} ps at {clock_slew} ps")
                    values.append(latency[clock_slew][(clocks[0], edge)][item])
                group = replace_table(group, f"cell_{edge}",
                                      table_text(f"cell_{edge}", CLOCK_TEMPLATE, [clock_slews], [values], indent))
            trees += 1
        else:
            fail(f"{name} ({direction}) has a {kind} arc, which this script does not rewrite")
        body = body[:match.start()] + group + body[arc_end:]
    pieces.append(text[position:start])
    pieces.append(body)
    position = end
pieces.append(text[position:])

text = "".join(pieces)

# Hold every measurement to an arc of the view
for what, measured, used in (("check", checks, used_checks), ("output", outputs, used_outputs)):
    unused = sorted(set(measured) - used)
    if unused:
        fail(f"{len(unused)} measured {what} arcs are not in the view, the first {' '.join(unused[0])}")
if trees != 2 * len(clock_ports):
    fail(f"{trees} clock-tree arcs for {len(clock_ports)} clock ports")

# Limit every input to the largest transition of its grid
limits = 0
pieces = []
position = 0
for start, end, name, direction in pins(text):
    if direction != "input":
        continue
    body = text[start:end]
    limit = clock_slews[-1] if name in clock_ports.values() else data_slews[-1]
    body, count = re.subn(r"max_transition\s*:\s*[^;]+;", f"max_transition : {limit:g};", body)
    if count == 0:
        body, count = re.subn(r"(\n(\s*)direction\s*:\s*input\s*;)", f"\\1\n\\2max_transition : {limit:g};", body,
                              count=1)
    if count != 1:
        fail(f"cannot set the transition limit of {name}")
    pieces += [text[position:start], body]
    position = end
    limits += 1
pieces.append(text[position:])
text = "".join(pieces)

# Declare the templates after the model's own
templates = f"""  lu_table_template({CHECK_TEMPLATE}) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("{", ".join(f"{value:.5f}" for value in clock_slews)}");
    index_2("{", ".join(f"{value:.5f}" for value in data_slews)}");
  }}
  lu_table_template({OUTPUT_TEMPLATE}) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("{", ".join(f"{value:.5f}" for value in clock_slews)}");
    index_2("1.00000, 10.00000");
  }}
  lu_table_template({CLOCK_TEMPLATE}) {{
    variable_1 : input_net_transition;
    index_1("{", ".join(f"{value:.5f}" for value in clock_slews)}");
  }}
"""
anchor = re.search(r"\n  (type|cell) ?\(", text)
if anchor is None:
    fail(f"{view_path} has no type or cell group")
text = text[:anchor.start() + 1] + templates + text[anchor.start() + 1:]
open(view_path, "w").write(text)
print(f"view_tables: {view_path}: {len(used_checks) // 2} checks over {len(clock_slews)} clock and {len(data_slews)} "
      f"data transitions, {len(used_outputs) // 2} output arcs{' with transitions' if transitions else ''} over "
      f"{len(clock_slews)} clock transitions, {trees} clock-tree arcs, {limits} inputs limited")
