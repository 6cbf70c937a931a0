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

# One session of the partition takes about 3 minutes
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


def read_view(path, design):
    """Ports, clock-to-output tables and input constraints of a view"""
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"no view {path}")
    library = parse_liberty(path)
    if library.attribute("time_unit") != "1ps":
        raise CheckError(f"{path}: time unit {library.attribute('time_unit')}, not 1ps")
    if library.attributes.get("capacitive_load_unit") != [["1", "fF"]]:
        raise CheckError(f"{path}: load unit {library.attributes.get('capacitive_load_unit')}, not 1 fF")
    cells = [cell for cell in library.children("cell") if cell.arguments == [design]]
    if len(cells) != 1:
        raise CheckError(f"{path} holds no cell {design}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += group.children("pin")

    view = {"ports": {}, "outputs": {}, "transitions": {}, "checks": {}, "latency": {}}
    for pin in pins:
        name = pin.arguments[0]
        direction = pin.attribute("direction")
        if direction not in ("input", "output"):
            raise CheckError(f"{path}: pin {name} has direction {direction}")
        view["ports"][name] = direction
        for timing in pin.children("timing"):
            kind = timing.attribute("timing_type")
            related = timing.attribute("related_pin")
            match = re.fullmatch(r"(min|max)_clock_tree_path", kind or "")
            if match and direction == "input":
                for edge in ("rise", "fall"):
                    tables = timing.children(f"cell_{edge}")
                    if len(tables) != 1:
                        raise CheckError(f"{path}: {kind} of {name} has {len(tables)} cell_{edge} tables")
                    value = numbers(",".join(tables[0].attributes["values"][0]), f"{path} {name}")
                    if len(value) != 1:
                        raise CheckError(f"{path}: {kind} cell_{edge} of {name} is not scalar")
                    key = (name, match.group(1), edge)
                    if key in view["latency"]:
                        raise CheckError(f"{path}: two {kind} arcs of {name}")
                    view["latency"][key] = value[0]
                continue
            match = re.fullmatch(r"(rising|falling)_edge", kind or "")
            if match and direction == "output":
                clock_edge = "rise" if match.group(1) == "rising" else "fall"
                for edge in ("rise", "fall"):
                    tables = timing.children(f"cell_{edge}")
                    if len(tables) != 1:
                        raise CheckError(f"{path}: {name} from {related} has {len(tables)} cell_{edge} tables")
                    index = tables[0].attributes.get("index_1")
                    values = tables[0].attributes.get("values")
                    if not index or not values:
                        raise CheckError(f"{path}: cell_{edge} of {name} from {related} is not a load table")
                    loads = numbers(",".join(index[0]), f"{path} {name}")
                    delays = numbers(",".join(values[0]), f"{path} {name}")
                    if len(loads) != len(delays):
                        raise CheckError(f"{path}: cell_{edge} of {name} has {len(loads)} loads and {len(delays)} values")
                    key = (name, edge, related, clock_edge)
                    if key in view["outputs"]:
                        raise CheckError(f"{path}: two arcs of {name} from {related}")
                    view["outputs"][key] = list(zip(loads, delays))
                    tables = timing.children(f"{edge}_transition")
                    if len(tables) != 1:
                        raise CheckError(f"{path}: {name} from {related} has {len(tables)} {edge}_transition tables")
                    index = tables[0].attributes.get("index_1")
                    values = tables[0].attributes.get("values")
                    if not index or not values:
                        raise CheckError(f"{path}: {edge}_transition of {name} from {related} is not a load table")
                    slew_loads = numbers(",".join(index[0]), f"{path} {name}")
                    slews = numbers(",".join(values[0]), f"{path} {name}")
                    if slew_loads != loads or len(slews) != len(loads):
                        raise CheckError(f"{path}: {edge}_transition of {name} from {related} "
                                         f"is not on the loads of its delay table")
                    view["transitions"][key] = slews
                continue
            match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind or "")
            if match and direction == "input":
                clock_edge = "rise" if match.group(2) == "rising" else "fall"
                for edge in ("rise", "fall"):
                    tables = timing.children(f"{edge}_constraint")
                    if len(tables) != 1:
                        raise CheckError(f"{path}: {name} {match.group(1)} to {related} has no {edge}_constraint")
                    value = numbers(",".join(tables[0].attributes["values"][0]), f"{path} {name}")
                    if len(value) != 1:
                        raise CheckError(f"{path}: {edge}_constraint of {name} is not scalar")
                    view["checks"][(match.group(1), name, edge, related, clock_edge)] = value[0]
                continue
            raise CheckError(f"{path}: arc {kind} of {name} from {related} is not one that this check compares")
    return view


# ---------------------------------------------------------------- session

def libraries(level, corner, handoff):
    """The Liberty files that the view session of the level read at the corner"""
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise CheckError("FLOW_HOME is not set")
    variable = f"{corner.upper()}_LIB_FILES"
    result = subprocess.run(
        ["make", "--no-print-directory", "-f", f"{flow}/Makefile",
         f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk",
         f"WORK_HOME={handoff.resolve()}/work/{level}",
         f"PARTITION_DIR={handoff.resolve()}/cgh_partition",
         f"print-{variable}"],
        capture_output=True, text=True, cwd=ROOT)
    found = [line for line in result.stdout.splitlines() if line.startswith(f"{variable}: ")]
    if result.returncode != 0 or len(found) != 1:
        raise CheckError(f"cannot list the {corner} libraries of {level}: {result.stderr.strip()}")
    files = found[0].split(":", 1)[1].split()
    for file in files:
        if not Path(file).is_file():
            raise CheckError(f"missing Liberty {file}")
    if level == "cgh_top" and not any(file.endswith(f"cgh_partition_{corner}.lib") for file in files):
        raise CheckError(f"the top's {corner} libraries hold no partition view")
    return files


def measure(level, corner, handoff, view, folder):
    """Run the timing session of one level and corner and return its measurement file"""
    netlist = handoff / level / f"{level}.v"
    spef = handoff / level / f"{level}_{corner}.spef"
    for path in (netlist, spef):
        if not path.is_file() or path.stat().st_size == 0:
            raise CheckError(f"missing {path}")

    # Load every output at each index point of its tables
    loads = {}
    for (name, _, _, _), table in view["outputs"].items():
        loads.setdefault(name, set()).update(load for load, _ in table)
    loads_path = folder / f"{level}_{corner}.loads"
    loads_path.write_text("".join(f"{name} {' '.join(f'{load:g}' for load in sorted(values))}\n"
                                  for name, values in sorted(loads.items())))

    measured = folder / f"{level}_{corner}.measured"
    measured.unlink(missing_ok=True)
    environment = dict(os.environ,
                       VIEW_LIBS=" ".join(libraries(level, corner, handoff)),
                       VIEW_NETLIST=str(netlist), VIEW_DESIGN=level, VIEW_SPEF=str(spef),
                       VIEW_SDC=str(ROOT / "constraints" / f"{level}.sdc"),
                       VIEW_LOADS=str(loads_path), VIEW_MEASURED=str(measured),
                       VIEW_BLOCKS=" ".join(BLOCKS.get(level, ())),
                       VIEW_PATH="min" if corner == "fast" else "max")
    session_log = folder / f"{level}_{corner}.log"
    start = time.time()
    with open(session_log, "w") as file:
        try:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "scripts" / "view_timing.tcl")],
                                    env=environment, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{level} {corner}: the timing session ran past {SESSION_TIMEOUT} s ({session_log})")
    if result.returncode != 0:
        raise CheckError(f"{level} {corner}: the timing session failed ({session_log})")
    log(f"{level} {corner}: timed in {time.time() - start:.0f} s")
    return measured, libraries(level, corner, handoff)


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
            elif fields[0] in ("setup", "hold") and len(fields) == 7:
                found["checks"][tuple(fields[:5])] = (float(fields[5]), fields[6])
            elif fields[0] == "output" and len(fields) == 10:
                name, edge, related, clock_edge, index, load, value, clock, start = fields[1:]
                key = (name, edge, related, clock_edge)
                found["outputs"].setdefault(key, {})[int(index)] = (
                    None if load == "-" else float(load), float(value), clock, start)
            elif fields[0] == "transition" and len(fields) == 6:
                name, edge, index, load, value = fields[1:]
                key = (name, edge, int(index))
                if key in found["transitions"]:
                    raise ValueError
                found["transitions"][key] = (float(load), float(value))
            elif fields[0] == "latency" and len(fields) == 6:
                key = tuple(fields[1:4])
                if key in found["latency"] or key[1] not in ("min", "max") or key[2] not in ("rise", "fall"):
                    raise ValueError
                found["latency"][key] = (float(fields[4]), fields[5])
            elif fields[0] == "block" and len(fields) == 8:
                if fields[2] not in ("min", "max") or fields[3] not in ("rise", "fall"):
                    raise ValueError
                found["blocks"].append((fields[1], fields[2], fields[3], float(fields[4]), fields[5], fields[6],
                                        fields[7]))
            elif fields[0] == "through" and len(fields) == 4:
                found["through"].append(fields[1:])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}: unparsed line '{line}'")
    return found


def add_blocks(found, files, corner):
    """Add each block's own insertion delay, from the view that the session read, to its clock pins"""
    internal = {}
    for related, side, edge, value, pin, ref, port in found["blocks"]:
        if ref not in internal:
            views = [Path(file) for file in files if Path(file).name == f"{ref}_{corner}.lib"]
            if len(views) != 1:
                raise CheckError(f"{len(views)} views of {ref} among the {corner} libraries")
            internal[ref] = read_view(views[0], ref)["latency"]
        if (port, side, edge) not in internal[ref]:
            raise CheckError(f"the view of {ref} has no {side} clock-tree arc of {port} ({edge})")
        total = value + internal[ref][(port, side, edge)]
        key = (related, side, edge)
        if key not in found["latency"] or (side == "min") == (total < found["latency"][key][0]):
            found["latency"][key] = (total, f"{pin}+{ref}")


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

    # Compare clock-to-output at every load point
    path_kind = "early" if corner == "fast" else "late"
    margins = {f"clock-to-output {path_kind}": [], f"transition {path_kind}": [], "setup": [], "hold": [],
               "clock tree min": [], "clock tree max": []}
    ports = set(found["ports"])
    for key, points in found["outputs"].items():
        if key not in view["outputs"]:
            errors.append(f"{key[0]} ({key[1]}) has a path from {key[2]} ({key[3]}) and no arc in the view")
    for key, table in view["outputs"].items():
        name, edge, related, clock_edge = key
        points = found["outputs"].get(key, {})
        clocks = [clock for clock, port in found["clocks"].items() if port == related]
        for index, (load, delay) in enumerate(table):
            point = points.get(index)
            if point is None:
                errors.append(f"no {path_kind} path to {name} ({edge}) from {related} at load point {index}")
                continue
            measured_load, value, clock, start = point
            if measured_load is None or abs(measured_load - load) > 1e-3:
                errors.append(f"{name} was timed at {measured_load} fF for the view's {load} fF")
            if clock not in clocks or start in ports:
                errors.append(f"the {path_kind} path to {name} ({edge}) starts at {start} of {clock}, "
                              f"not at a register of {related}")
            margin = delay - value if path_kind == "late" else value - delay
            margins[f"clock-to-output {path_kind}"].append((margin, f"{name} {edge} {load:g} fF: view {delay:.2f}, "
                                                                    f"{path_kind} path {value:.2f}"))

    # Compare each output's transition at every load point
    # The timer keeps the worst transition of a pin's arcs: the largest on
    # the late path and the smallest on the early one.
    worst_slew = {}
    for (name, edge, related, clock_edge), slews in view["transitions"].items():
        loads = [load for load, _ in view["outputs"][(name, edge, related, clock_edge)]]
        for index, (load, slew) in enumerate(zip(loads, slews)):
            key = (name, edge, index)
            if key in worst_slew and abs(worst_slew[key][0] - load) > 1e-3:
                errors.append(f"the arcs of {name} ({edge}) have different load points")
                continue
            if key not in worst_slew:
                worst_slew[key] = (load, slew)
            elif (path_kind == "late") == (slew > worst_slew[key][1]):
                worst_slew[key] = (load, slew)
    for key in found["transitions"]:
        if key not in worst_slew:
            errors.append(f"{key[0]} ({key[1]}) has a transition at load point {key[2]} and none in the view")
    for (name, edge, index), (load, slew) in sorted(worst_slew.items()):
        point = found["transitions"].get((name, edge, index))
        if point is None:
            errors.append(f"no {path_kind} transition of {name} ({edge}) at load point {index}")
            continue
        measured_load, value = point
        if abs(measured_load - load) > 1e-3:
            errors.append(f"the transition of {name} was timed at {measured_load} fF for the view's {load} fF")
        margin = slew - value if path_kind == "late" else value - slew
        margins[f"transition {path_kind}"].append((margin, f"{name} {edge} {load:g} fF: view {slew:.2f}, "
                                                           f"{path_kind} path {value:.2f}"))

    # Compare the clock-tree arcs with the clocks' insertion delays
    # A chip balances its own tree against these, so an error either way
    # skews it: each arc must match the measured delay within the tolerance.
    for key in found["latency"]:
        if key not in view["latency"]:
            errors.append(f"clock {key[0]} has a {key[1]} {key[2]} insertion delay and no clock-tree arc in the view")
    for key, delay in view["latency"].items():
        if key not in found["latency"]:
            errors.append(f"the view's {key[1]} clock-tree arc of {key[0]} ({key[2]}) reaches no register")
            continue
        name, side, edge = key
        value, sink = found["latency"][key]
        margin = -abs(delay - value)
        margins[f"clock tree {side}"].append((margin, f"{name} {edge}: view {delay:.2f}, {side} insertion "
                                                      f"{value:.2f} at {sink}"))

    # Compare the input constraints
    for key, (value, endpoint) in found["checks"].items():
        if key not in view["checks"]:
            errors.append(f"{key[1]} ({key[2]}) has a {key[0]} requirement of {value:.2f} at {key[3]} "
                          f"({endpoint}) and no arc in the view")
    for key, limit in view["checks"].items():
        if key not in found["checks"]:
            errors.append(f"no {key[0]} path from {key[1]} ({key[2]}) to a register of {key[3]}")
            continue
        value, endpoint = found["checks"][key]
        margins[key[0]].append((limit - value, f"{key[1]} {key[2]} to {key[3]}: view {limit:.2f}, "
                                               f"required {value:.2f} at {endpoint}"))

    # Report the worst of each kind
    failed = bool(errors)
    for error in errors[:20]:
        log(f"{level} {corner}: {error}")
    if len(errors) > 20:
        log(f"{level} {corner}: {len(errors) - 20} more errors")
    summary = []
    for kind, values in margins.items():
        if not values:
            summary.append((kind, 0, None, ""))
            failed = True
            log(f"{level} {corner}: no {kind} arc compared")
            continue
        worst = min(values)
        misses = [value for value in values if value[0] < -TOLERANCE]
        for margin, what in sorted(misses)[:10]:
            off = "off" if kind.startswith("clock tree") else "optimistic"
            log(f"{level} {corner}: {off} by {-margin:.2f} ps: {what}")
        failed = failed or bool(misses)
        summary.append((kind, len(values), worst[0], worst[1]))
    return failed, summary


def check(level, corner, handoff, folder, view_path):
    view_path = view_path or handoff / level / f"{level}_{corner}.lib"
    try:
        view = read_view(view_path, level)
        log(f"{level} {corner}: {view_path} read, {len(view['outputs']) // 2} output arcs, "
            f"{len(view['checks']) // 2} input constraints")
        measured, files = measure(level, corner, handoff, view, folder)
        found = read_measured(measured)
        add_blocks(found, files, corner)
        netlist = handoff / level / f"{level}.pg.v"
        if not netlist.is_file():
            raise CheckError(f"missing {netlist}")
        failed, summary = compare(level, corner, view, found, supplies(netlist, level))
    except CheckError as error:
        log(f"{level} {corner}: {error}")
        return level, corner, True, []
    return level, corner, failed, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--level", choices=LEVELS, action="append")
    parser.add_argument("--corner", choices=CORNERS, action="append")
    parser.add_argument("--view", type=Path, help="a view to check in place of the hand-off's, with one level and corner")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    levels = arguments.level or LEVELS
    corners = arguments.corner or CORNERS
    if arguments.view and (len(levels) != 1 or len(corners) != 1):
        parser.error("--view needs one --level and one --corner")
    folder = arguments.handoff / "work" / "views_check"
    folder.mkdir(parents=True, exist_ok=True)

    # Time the levels and corners side by side
    log(f"comparing {len(levels) * len(corners)} views with their netlists in {arguments.handoff}")
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        jobs = [pool.submit(check, level, corner, arguments.handoff, folder, arguments.view)
                for level in levels for corner in corners]
        results = [job.result() for job in jobs]

    # Summarise by level, corner and kind
    print()
    print(f"{'level':<14} {'corner':<8} {'arc kind':<24} {'arcs':>6} {'worst margin':>13}  worst arc")
    failed = False
    for level, corner, missed, summary in results:
        failed = failed or missed
        if not summary:
            print(f"{level:<14} {corner:<8} {'(not compared)':<24}")
        for kind, count, worst, what in summary:
            shown = "-" if worst is None else f"{worst:+.2f} ps"
            print(f"{level:<14} {corner:<8} {kind:<24} {count:>6} {shown:>13}  {what}")
    print()
    print("VIEWS CHECK FAIL" if failed else "VIEWS CHECK PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
