#!/usr/bin/env python3
# Hand-off views against their own netlist

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("cgh_partition", "cgh_top")
CORNERS = ("slow", "typical", "fast")

# The blocks inside a level, whose own clock-tree arcs add to the level's
BLOCKS = {"cgh_top": ("cgh_partition",)}

# A view may be pessimistic, and optimistic by this much at most (ps); a
# clock-tree arc may be off by this much either way
TOLERANCE = 1.0

# Transitions that the specification allows at the pins (ps)
RANGES = {"cgh_partition": {"clock": (5.0, 30.0), "data": (5.0, 320.0)},
          "cgh_top": {"clock": (5.0, 60.0), "data": (5.0, 320.0)}}

# A point inside each range, off the view writer's grid, where the tables
# interpolate
INSIDE = {"cgh_partition": {"clock": 20.0, "data": 240.0},
          "cgh_top": {"clock": 40.0, "data": 240.0}}

# Modes of the views and the constraints' mode that each is timed in
MODES = ("func", "shift")
SDC_MODES = {"func": "views", "shift": "shift_views"}

# One session of the partition takes about 6 minutes
SESSION_TIMEOUT = 3600


class CheckError(Exception):
    pass


def log(message):
    print(f"check_views: {message}", flush=True)


# ---------------------------------------------------------------- Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def attribute(self, name):
        values = self.attributes.get(name)
        return values[0] if values else None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    """The library group of a Liberty file"""
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise CheckError(f"{path}: expected '{token}', found '{found}' at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        found = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                found.append(unquote(tokens[position]))
            position += 1
        expect(")")
        return found

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise CheckError(f"{path}: group {group.kind} is not closed")
            if tokens[position] == "}":
                position += 1
                return group
            name = tokens[position]
            position += 1
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                position += 1
                group.attributes.setdefault(name, []).append(unquote(tokens[position]))
                position += 1
            elif following == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, values)))
                    continue
                group.attributes.setdefault(name, []).append(values)
            else:
                raise CheckError(f"{path}: unparsed statement at '{name} {following}'")
            if position < len(tokens) and tokens[position] == ";":
                position += 1

    if len(tokens) < 4 or tokens[0] != "library":
        raise CheckError(f"{path} does not begin with a library group")
    position = 1
    names = arguments()
    expect("{")
    library = body(Group("library", names))
    if position != len(tokens):
        raise CheckError(f"{path}: text after the library group")
    return library


def numbers(text, what):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise CheckError(f"unparsed numbers in {what}: {text}")


class Table:
    """A Liberty table, looked up by its variables' names"""

    def __init__(self, group, templates, what):
        self.what = what
        name = group.arguments[0] if group.arguments else ""
        if name == "scalar":
            self.variables = []
        elif name in templates:
            self.variables = templates[name]["variables"]
        else:
            raise CheckError(f"{what}: no template {name}")
        self.indices = []
        for number, _ in enumerate(self.variables, 1):
            index = group.attributes.get(f"index_{number}")
            text = ",".join(index[0]) if index else templates[name]["indices"].get(number)
            if text is None:
                raise CheckError(f"{what}: no index_{number}")
            self.indices.append(numbers(text, what))
        values = group.attributes.get("values")
        if not values:
            raise CheckError(f"{what}: no values")
        rows = [numbers(row, what) for row in values[0]]
        if len(self.variables) < 2:
            rows = [sum(rows, [])]
        shape = [len(index) for index in self.indices] or [1]
        if len(self.variables) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows)):
            raise CheckError(f"{what}: values do not fit the indices")
        if len(self.variables) < 2 and len(rows[0]) != shape[0]:
            raise CheckError(f"{what}: {len(rows[0])} values for {shape[0]} index points")
        self.rows = rows

    def index(self, variable):
        return self.indices[self.variables.index(variable)] if variable in self.variables else None

    def at(self, point, extrapolate=False):
        """The value at point (variable -> value), interpolated; outside the indices None, or the end
        segments carried on as a timer does"""
        weights = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise CheckError(f"{self.what}: no value of {variable} to look up")
            value = point[variable]
            if (value < index[0] - 1e-6 or value > index[-1] + 1e-6) and not extrapolate:
                return None
            upper = next((number for number, edge in enumerate(index) if edge >= value - 1e-9), len(index) - 1)
            upper = max(upper, min(1, len(index) - 1))
            lower = max(upper - 1, 0)
            span = index[upper] - index[lower]
            share = 0.0 if span == 0 else (value - index[lower]) / span
            weights.append(((lower, 1 - share), (upper, share)))
        if not weights:
            return self.rows[0][0]
        if len(weights) == 1:
            return sum(share * self.rows[0][column] for column, share in weights[0])
        return sum(row_share * column_share * self.rows[row][column]
                   for row, row_share in weights[0] for column, column_share in weights[1])


CLOCK = "clock"
DATA = "data"
LOAD = "load"
VARIABLES = {"related_pin_transition": CLOCK, "constrained_pin_transition": DATA, "input_net_transition": CLOCK,
             "total_output_net_capacitance": LOAD}


def look_up(table, clock=None, data=None, load=None):
    point = {name: {CLOCK: clock, DATA: data, LOAD: load}[axis] for name, axis in VARIABLES.items()}
    return table.at({name: value for name, value in point.items() if value is not None})


def read_view(path, design):
    """Ports, transition limits, clock-to-output tables, input constraints and clock-tree arcs of a view"""
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"no view {path}")
    library = parse_liberty(path)
    if library.attribute("time_unit") != "1ps":
        raise CheckError(f"{path}: time unit {library.attribute('time_unit')}, not 1ps")
    if library.attributes.get("capacitive_load_unit") != [["1", "fF"]]:
        raise CheckError(f"{path}: load unit {library.attributes.get('capacitive_load_unit')}, not 1 fF")
    templates = {}
    for template in library.children("lu_table_template"):
        variables = []
        for number in (1, 2, 3):
            variable = template.attribute(f"variable_{number}")
            if variable is None:
                break
            if variable not in VARIABLES:
                raise CheckError(f"{path}: template {template.arguments[0]} is over {variable}")
            variables.append(variable)
        indices = {number: ",".join(template.attributes[f"index_{number}"][0])
                   for number in (1, 2) if f"index_{number}" in template.attributes}
        templates[template.arguments[0]] = {"variables": variables, "indices": indices}
    cells = [cell for cell in library.children("cell") if cell.arguments == [design]]
    if len(cells) != 1:
        raise CheckError(f"{path} holds no cell {design}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += group.children("pin")

    def table(timing, kind, what):
        tables = timing.children(kind)
        if len(tables) != 1:
            raise CheckError(f"{path}: {what} has {len(tables)} {kind} tables")
        return Table(tables[0], templates, f"{path} {what} {kind}")

    view = {"ports": {}, "limits": {}, "outputs": {}, "checks": {}, "latency": {}}
    for pin in pins:
        name = pin.arguments[0]
        direction = pin.attribute("direction")
        if direction not in ("input", "output"):
            raise CheckError(f"{path}: pin {name} has direction {direction}")
        view["ports"][name] = direction
        if pin.attribute("max_transition") is not None:
            view["limits"][name] = numbers(pin.attribute("max_transition"), f"{path} {name}")[0]
        for timing in pin.children("timing"):
            kind = timing.attribute("timing_type")
            related = timing.attribute("related_pin")
            match = re.fullmatch(r"(min|max)_clock_tree_path", kind or "")
            if match and direction == "input":
                for edge in ("rise", "fall"):
                    key = (name, match.group(1), edge)
                    if key in view["latency"]:
                        raise CheckError(f"{path}: two {kind} arcs of {name}")
                    view["latency"][key] = table(timing, f"cell_{edge}", f"{kind} of {name}")
                continue
            match = re.fullmatch(r"(rising|falling)_edge", kind or "")
            if match and direction == "output":
                clock_edge = "rise" if match.group(1) == "rising" else "fall"
                for edge in ("rise", "fall"):
                    key = (name, edge, related, clock_edge)
                    if key in view["outputs"]:
                        raise CheckError(f"{path}: two arcs of {name} from {related}")
                    delay = table(timing, f"cell_{edge}", f"{name} from {related}")
                    slew = table(timing, f"{edge}_transition", f"{name} from {related}")
                    loads = delay.index("total_output_net_capacitance")
                    if loads is None or slew.index("total_output_net_capacitance") != loads:
                        raise CheckError(f"{path}: the {edge} tables of {name} from {related} are not over the "
                                         f"same loads")
                    view["outputs"][key] = (delay, slew, loads)
                continue
            match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind or "")
            if match and direction == "input":
                clock_edge = "rise" if match.group(2) == "rising" else "fall"
                for edge in ("rise", "fall"):
                    view["checks"][(match.group(1), name, edge, related, clock_edge)] = \
                        table(timing, f"{edge}_constraint", f"{name} {match.group(1)} to {related}")
                continue
            raise CheckError(f"{path}: arc {kind} of {name} from {related} is not one that this check compares")
    return view


# ---------------------------------------------------------------- session

def libraries(level, corner, mode, handoff):
    """The Liberty files that the view session of the level read at the corner in the mode"""
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise CheckError("FLOW_HOME is not set")
    variable = f"{corner.upper()}_LIB_FILES"
    partition = f"cgh_partition{'_shift' if mode == 'shift' else ''}"
    result = subprocess.run(
        ["make", "--no-print-directory", "-f", f"{flow}/Makefile",
         f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk",
         f"WORK_HOME={handoff.resolve()}/work/{level}",
         f"PARTITION_DIR={handoff.resolve()}/cgh_partition",
         f"PARTITION_VIEW={partition}",
         f"print-{variable}"],
        capture_output=True, text=True, cwd=ROOT)
    found = [line for line in result.stdout.splitlines() if line.startswith(f"{variable}: ")]
    if result.returncode != 0 or len(found) != 1:
        raise CheckError(f"cannot list the {corner} libraries of {level}: {result.stderr.strip()}")
    files = found[0].split(":", 1)[1].split()
    for file in files:
        if not Path(file).is_file():
            raise CheckError(f"missing Liberty {file}")
    if level == "cgh_top" and not any(file.endswith(f"{partition}_{corner}.lib") for file in files):
        raise CheckError(f"the top's {corner} libraries hold no {partition}_{corner}.lib")
    return files


def settings(level):
    """Clock transitions for outputs, for clock-tree arcs, and clock and data pairs for input checks"""
    clock_low, clock_high = RANGES[level][CLOCK]
    data_low, data_high = RANGES[level][DATA]
    inside = INSIDE[level]
    clocks = [clock_low, clock_high]
    latency = [clock_low, inside[CLOCK], clock_high]
    checks = [(clock, data) for clock in clocks for data in (data_low, data_high)] + [(inside[CLOCK], inside[DATA])]
    return clocks, latency, checks


def measure(level, corner, mode, handoff, view, folder):
    """Run the timing session of one level, corner and mode and return its measurement file"""
    netlist = handoff / level / f"{level}.v"
    spef = handoff / level / f"{level}_{corner}.spef"
    for path in (netlist, spef):
        if not path.is_file() or path.stat().st_size == 0:
            raise CheckError(f"missing {path}")

    # Load every output at each index point of its tables
    loads = {}
    for (name, _, _, _), (_, _, points) in view["outputs"].items():
        loads.setdefault(name, set()).update(points)
    stem = f"{level}_{mode}_{corner}"
    loads_path = folder / f"{stem}.loads"
    loads_path.write_text("".join(f"{name} {' '.join(f'{load:g}' for load in sorted(values))}\n"
                                  for name, values in sorted(loads.items())))

    measured = folder / f"{stem}.measured"
    measured.unlink(missing_ok=True)
    clocks, latency, checks = settings(level)
    files = libraries(level, corner, mode, handoff)
    environment = dict(os.environ,
                       VIEW_LIBS=" ".join(files),
                       VIEW_NETLIST=str(netlist), VIEW_DESIGN=level, VIEW_SPEF=str(spef),
                       VIEW_SDC=str(ROOT / "constraints" / f"{level}.sdc"), VIEW_SDC_MODE=SDC_MODES[mode],
                       VIEW_LOADS=str(loads_path), VIEW_MEASURED=str(measured),
                       VIEW_BLOCKS=" ".join(BLOCKS.get(level, ())),
                       VIEW_PATH="min" if corner == "fast" else "max",
                       VIEW_CLOCK_SLEWS=" ".join(f"{value:g}" for value in clocks),
                       VIEW_LATENCY_SLEWS=" ".join(f"{value:g}" for value in latency),
                       VIEW_CHECK_SETTINGS=" ".join(f"{clock:g} {data:g}" for clock, data in checks))
    session_log = folder / f"{stem}.log"
    start = time.time()
    with open(session_log, "w") as file:
        try:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "scripts" / "view_timing.tcl")],
                                    env=environment, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{level} {mode} {corner}: the timing session ran past {SESSION_TIMEOUT} s "
                             f"({session_log})")
    if result.returncode != 0:
        raise CheckError(f"{level} {mode} {corner}: the timing session failed ({session_log})")
    log(f"{level} {mode} {corner}: timed in {time.time() - start:.0f} s")
    return measured, files


def read_measured(path):
    found = {"ports": {}, "clocks": {}, "outputs": {}, "transitions": {}, "checks": {}, "latency": {},
             "blocks": [], "through": []}
    lines = path.read_text().splitlines() if path.is_file() else []
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} is cut short")
    for line in lines[:-1]:
        fields = line.split()
        try:
            if fields[0] == "units" and len(fields) == 3:
                if abs(float(fields[1]) - 1e-12) > 1e-18 or abs(float(fields[2]) - 1e-15) > 1e-21:
                    raise CheckError(f"{path}: session units {fields[1]} s and {fields[2]} F, not ps and fF")
            elif fields[0] == "port" and len(fields) == 3:
                found["ports"][fields[1]] = fields[2]
            elif fields[0] == "clock" and len(fields) == 3:
                found["clocks"][fields[1]] = fields[2]
            elif fields[0] in ("setup", "hold") and len(fields) == 9:
                key = tuple(fields[:5]) + (float(fields[5]), float(fields[6]))
                found["checks"][key] = (float(fields[7]), fields[8])
            elif fields[0] == "output" and len(fields) == 11:
                name, edge, related, clock_edge, clock, index, load, value, clock_name, start = fields[1:]
                key = (name, edge, related, clock_edge, float(clock))
                found["outputs"].setdefault(key, {})[int(index)] = (
                    None if load == "-" else float(load), float(value), clock_name, start)
            elif fields[0] == "transition" and len(fields) == 7:
                name, edge, clock, index, load, value = fields[1:]
                key = (name, edge, float(clock), int(index))
                if key in found["transitions"]:
                    raise ValueError
                found["transitions"][key] = (float(load), float(value))
            elif fields[0] == "latency" and len(fields) == 7:
                key = tuple(fields[1:4]) + (float(fields[4]),)
                if key in found["latency"] or key[1] not in ("min", "max") or key[2] not in ("rise", "fall"):
                    raise ValueError
                found["latency"][key] = (float(fields[5]), fields[6])
            elif fields[0] == "block" and len(fields) == 10:
                if fields[2] not in ("min", "max") or fields[3] not in ("rise", "fall"):
                    raise ValueError
                found["blocks"].append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5]),
                                        fields[6], fields[7], fields[8], float(fields[9])))
            elif fields[0] == "through" and len(fields) == 4:
                found["through"].append(fields[1:])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}: unparsed line '{line}'")
    return found


def add_blocks(found, files, corner, mode):
    """Add each block's own insertion delay, from the view that the session read, to its clock pins

    A block's clock pin that sees a transition beyond its view's range is an error. Its delay is
    then carried on from the table's last points, as the timer that wrote the level's view does,
    so that the level's other arcs are still compared.
    """
    beyond = {}
    internal = {}
    for related, side, edge, clock, value, pin, ref, port, slew in found["blocks"]:
        if ref not in internal:
            name = f"{ref}_shift_{corner}.lib" if mode == "shift" else f"{ref}_{corner}.lib"
            views = [Path(file) for file in files if Path(file).name == name]
            if len(views) != 1:
                raise CheckError(f"{len(views)} views {name} among the {corner} libraries")
            internal[ref] = read_view(views[0], ref)["latency"]
        if (port, side, edge) not in internal[ref]:
            raise CheckError(f"the view of {ref} has no {side} clock-tree arc of {port} ({edge})")
        table = internal[ref][(port, side, edge)]
        inside = look_up(table, clock=slew)
        if inside is None:
            bound = table.index("input_net_transition")[-1]
            if slew > beyond.get(pin, (0, 0, 0, ""))[0]:
                beyond[pin] = (slew, clock, bound, ref)
            inside = table.at({"input_net_transition": slew}, extrapolate=True)
        total = value + inside
        key = (related, side, edge, clock)
        if key not in found["latency"] or (side == "min") == (total < found["latency"][key][0]):
            found["latency"][key] = (total, f"{pin}+{ref}")
    return [f"{pin} sees up to {slew:.1f} ps (at {clock:g} ps on the clock pin), beyond the {bound:g} ps that the "
            f"view of {ref} allows" for pin, (slew, clock, bound, ref) in sorted(beyond.items())]


# ---------------------------------------------------------------- comparison

def supplies(netlist, design):
    """The supply ports that the netlist with supplies declares for the design"""
    found = set()
    inside = False
    with open(netlist) as file:
        for line in file:
            if re.match(rf"\s*module\s+{re.escape(design)}\b", line):
                inside = True
            elif inside and re.match(r"\s*(endmodule|wire|assign|\w+\s+\S+\s*\()", line):
                break
            match = re.match(r"\s*inout\s+(\w+)\s*;", line)
            if inside and match:
                found.add(match.group(1))
    return found


def compare(level, corner, view, found, supply):
    """Margins of the view over the measurement, by kind; fail on any arc that does not match"""
    errors = []

    # Hold the ports to the netlist's
    directions = {"input": "input", "output": "output"}
    for name, direction in found["ports"].items():
        if name not in view["ports"]:
            errors.append(f"port {name} of the netlist is not in the view")
        elif view["ports"][name] != directions.get(direction):
            errors.append(f"port {name} is {direction} in the netlist and {view['ports'][name]} in the view")
    # The views give the supplies as inputs without arcs
    for name in view["ports"]:
        if name in supply and not any(key[0] == name for key in view["outputs"]) \
                and not any(key[1] == name for key in view["checks"]):
            continue
        if name not in found["ports"]:
            errors.append(f"pin {name} of the view is not a port of the netlist")
    for through in found["through"]:
        errors.append(f"input {through[0]} ({through[1]}) reaches {through[2]}, which no arc kind here covers")

    # Hold every input's transition limit to the range that it allows
    clock_ports = set(found["clocks"].values())
    for name, direction in found["ports"].items():
        if direction != "input" or name in supply:
            continue
        bound = RANGES[level][CLOCK if name in clock_ports else DATA][1]
        limit = view["limits"].get(name)
        if limit is None or abs(limit - bound) > 1e-6:
            errors.append(f"input {name} has a max_transition of {limit} ps, not the {bound:g} ps that it allows")

    # Compare clock-to-output at every load point and clock transition
    path_kind = "early" if corner == "fast" else "late"
    margins = {f"clock-to-output {path_kind}": [], f"transition {path_kind}": [], "setup": [], "hold": [],
               "clock tree min": [], "clock tree max": []}
    ports = set(found["ports"])
    clocks, latency_slews, _ = settings(level)
    for key in found["outputs"]:
        if key[:4] not in view["outputs"]:
            errors.append(f"{key[0]} ({key[1]}) has a path from {key[2]} ({key[3]}) and no arc in the view")
    for key, (delays, _, loads) in view["outputs"].items():
        name, edge, related, clock_edge = key
        names = [clock for clock, port in found["clocks"].items() if port == related]
        for clock in clocks:
            points = found["outputs"].get(key + (clock,), {})
            for index, load in enumerate(loads):
                point = points.get(index)
                if point is None:
                    errors.append(f"no {path_kind} path to {name} ({edge}) from {related} at load point {index}, "
                                  f"clock {clock:g} ps")
                    continue
                measured_load, value, clock_name, start = point
                if measured_load is None or abs(measured_load - load) > 1e-3:
                    errors.append(f"{name} was timed at {measured_load} fF for the view's {load} fF")
                if clock_name not in names or start in ports:
                    errors.append(f"the {path_kind} path to {name} ({edge}) starts at {start} of {clock_name}, "
                                  f"not at a register of {related}")
                delay = look_up(delays, clock=clock, load=load)
                if delay is None:
                    errors.append(f"the clock-to-output table of {name} ({edge}) does not reach clock {clock:g} ps")
                    continue
                margin = delay - value if path_kind == "late" else value - delay
                margins[f"clock-to-output {path_kind}"].append(
                    (margin, f"{name} {edge} {load:g} fF, clock {clock:g} ps: view {delay:.2f}, "
                             f"{path_kind} path {value:.2f}"))

    # Compare each output's transition at every load point
    # The timer keeps the worst transition of a pin's arcs: the largest on
    # the late path and the smallest on the early one.
    worst_slew = {}
    for (name, edge, related, clock_edge), (_, slews, loads) in view["outputs"].items():
        for clock in clocks:
            for index, load in enumerate(loads):
                slew = look_up(slews, clock=clock, load=load)
                if slew is None:
                    errors.append(f"the transition table of {name} ({edge}) does not reach clock {clock:g} ps")
                    continue
                key = (name, edge, clock, index)
                if key in worst_slew and abs(worst_slew[key][0] - load) > 1e-3:
                    errors.append(f"the arcs of {name} ({edge}) have different load points")
                    continue
                if key not in worst_slew or (path_kind == "late") == (slew > worst_slew[key][1]):
                    worst_slew[key] = (load, slew)
    for key in found["transitions"]:
        if key not in worst_slew:
            errors.append(f"{key[0]} ({key[1]}) has a transition at load point {key[3]} and none in the view")
    for (name, edge, clock, index), (load, slew) in sorted(worst_slew.items()):
        point = found["transitions"].get((name, edge, clock, index))
        if point is None:
            errors.append(f"no {path_kind} transition of {name} ({edge}) at load point {index}, clock {clock:g} ps")
            continue
        measured_load, value = point
        if abs(measured_load - load) > 1e-3:
            errors.append(f"the transition of {name} was timed at {measured_load} fF for the view's {load} fF")
        margin = slew - value if path_kind == "late" else value - slew
        margins[f"transition {path_kind}"].append((margin, f"{name} {edge} {load:g} fF, clock {clock:g} ps: "
                                                           f"view {slew:.2f}, {path_kind} path {value:.2f}"))

    # Compare the clock-tree arcs with the clocks' insertion delays
    # A chip balances its own tree against these, so an error either way
    # skews it: each arc must match the measured delay within the tolerance.
    for key in found["latency"]:
        if key[:3] not in view["latency"]:
            errors.append(f"clock {key[0]} has a {key[1]} {key[2]} insertion delay and no clock-tree arc in the view")
    for key, table in view["latency"].items():
        name, side, edge = key
        for clock in latency_slews:
            if key + (clock,) not in found["latency"]:
                errors.append(f"the view's {side} clock-tree arc of {name} ({edge}) reaches no register")
                continue
            value, sink = found["latency"][key + (clock,)]
            delay = look_up(table, clock=clock)
            if delay is None:
                errors.append(f"the {side} clock-tree arc of {name} ({edge}) does not reach {clock:g} ps")
                continue
            margins[f"clock tree {side}"].append((-abs(delay - value), f"{name} {edge}, clock {clock:g} ps: view "
                                                                       f"{delay:.2f}, {side} insertion {value:.2f} "
                                                                       f"at {sink}"))

    # Compare the input constraints at every pair of transitions
    for key, (value, endpoint) in found["checks"].items():
        if key[:5] not in view["checks"]:
            errors.append(f"{key[1]} ({key[2]}) has a {key[0]} requirement of {value:.2f} at {key[3]} "
                          f"({endpoint}) and no arc in the view")
    _, _, pairs = settings(level)
    for key, table in view["checks"].items():
        for clock, data in pairs:
            if key + (clock, data) not in found["checks"]:
                errors.append(f"no {key[0]} path from {key[1]} ({key[2]}) to a register of {key[3]} at clock "
                              f"{clock:g} ps, data {data:g} ps")
                continue
            value, endpoint = found["checks"][key + (clock, data)]
            limit = look_up(table, clock=clock, data=data)
            if limit is None:
                errors.append(f"the {key[0]} table of {key[1]} ({key[2]}) does not reach clock {clock:g} ps, "
                              f"data {data:g} ps")
                continue
            margins[key[0]].append((limit - value, f"{key[1]} {key[2]} to {key[3]}, clock {clock:g} ps, data "
                                                   f"{data:g} ps: view {limit:.2f}, required {value:.2f} at "
                                                   f"{endpoint}"))
    return errors, margins


def report(level, corner, mode, errors, margins):
    """Log the errors and misses and summarise the worst of each kind"""
    failed = bool(errors)
    where = f"{level} {mode} {corner}"
    for error in errors[:20]:
        log(f"{where}: {error}")
    if len(errors) > 20:
        log(f"{where}: {len(errors) - 20} more errors")
    summary = []
    for kind, values in margins.items():
        if not values:
            summary.append((kind, 0, None, ""))
            failed = True
            log(f"{where}: no {kind} arc compared")
            continue
        worst = min(values)
        misses = [value for value in values if value[0] < -TOLERANCE]
        for margin, what in sorted(misses)[:10]:
            off = "off" if kind.startswith("clock tree") else "optimistic"
            log(f"{where}: {off} by {-margin:.2f} ps: {what}")
        if misses:
            log(f"{where}: {len(misses)} of {len(values)} {kind} comparisons miss")
        failed = failed or bool(misses)
        summary.append((kind, len(values), worst[0], worst[1]))
    return failed, summary


def check(level, corner, mode, handoff, folder, view_path):
    name = f"{level}_shift_{corner}.lib" if mode == "shift" else f"{level}_{corner}.lib"
    view_path = view_path or handoff / level / name
    try:
        view = read_view(view_path, level)
        log(f"{level} {mode} {corner}: {view_path} read, {len(view['outputs']) // 2} output arcs, "
            f"{len(view['checks']) // 2} input constraints")
        measured, files = measure(level, corner, mode, handoff, view, folder)
        found = read_measured(measured)
        block_errors = add_blocks(found, files, corner, mode)
        netlist = handoff / level / f"{level}.pg.v"
        if not netlist.is_file():
            raise CheckError(f"missing {netlist}")
        errors, margins = compare(level, corner, view, found, supplies(netlist, level))
        errors = block_errors + errors
        failed, summary = report(level, corner, mode, errors, margins)
    except CheckError as error:
        log(f"{level} {mode} {corner}: {error}")
        return level, corner, mode, True, []
    return level, corner, mode, failed, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--level", choices=LEVELS, action="append")
    parser.add_argument("--corner", choices=CORNERS, action="append")
    parser.add_argument("--mode", choices=MODES, action="append")
    parser.add_argument("--view", type=Path,
                        help="a view to check in place of the hand-off's, with one level, corner and mode")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    levels = arguments.level or LEVELS
    corners = arguments.corner or CORNERS
    modes = arguments.mode or MODES
    if arguments.view and (len(levels) != 1 or len(corners) != 1 or len(modes) != 1):
        parser.error("--view needs one --level, one --corner and one --mode")
    folder = arguments.handoff / "work" / "views_check"
    folder.mkdir(parents=True, exist_ok=True)

    # Time the levels, modes and corners side by side
    # The partition's sessions are the longest, so they start first.
    jobs = [(level, corner, mode) for level in levels for mode in modes for corner in corners]
    log(f"comparing {len(jobs)} views with their netlists in {arguments.handoff}")
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(check, level, corner, mode, arguments.handoff, folder, arguments.view)
                   for level, corner, mode in jobs]
        results = [future.result() for future in futures]

    # Summarise by level, mode, corner and kind
    print()
    print(f"{'level':<14} {'mode':<6} {'corner':<8} {'arc kind':<24} {'arcs':>6} {'worst margin':>13}  worst arc")
    failed = False
    for level, corner, mode, missed, summary in results:
        failed = failed or missed
        if not summary:
            print(f"{level:<14} {mode:<6} {corner:<8} {'(not compared)':<24}")
        for kind, count, worst, what in summary:
            shown = "-" if worst is None else f"{worst:+.2f} ps"
            print(f"{level:<14} {mode:<6} {corner:<8} {kind:<24} {count:>6} {shown:>13}  {what}")
    print()
    print("VIEWS CHECK FAIL" if failed else "VIEWS CHECK PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
