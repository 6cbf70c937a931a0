#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of the specification
UTILISATION = (0.50, 0.56)
ASPECT = (1.1, 1.3)
SLVT_SHARE = 0.25
CHAINS = 8
CHANNEL_MAX = 12.0
SLOT_GRID = 1.728
ROW = 0.27
MACRO_KEEPOUT = 2.0
PORT_REGISTER_REACH = 10.0
PORT_CELL_REACH = 10.0
LAYERS = {"cgh_partition": ("M2", "M6"), "cgh_top": ("M2", "M7")}
PARTITION_ORIENT = {"u_target0": "MY", "u_target1": "MY", "u_field_a0": "MY", "u_field_a1": "R0",
                    "u_delay64": "MY", "u_delay32": "MY", "u_field_b0": "MY", "u_field_b1": "R0"}

# Rerun under OpenROAD's Python, which has odb
try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        print("check_floorplan: FAIL, openroad is not on the path")
        sys.exit(1)
    sys.exit(subprocess.call([openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]))

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["cgh_partition", "cgh_top"])
parser.add_argument("--odb", help="placed database (default: the level's 3_place.odb)")
parser.add_argument("--config", help="flow settings (default: flow/LEVEL/config.mk)")
parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder (default: build)")
parser.add_argument("--ports", help="write every port's distance to its cell to this CSV file")
parser.add_argument("--ports-only", action="store_true",
                    help="check the ports alone, as on a routed database whose utilisation has grown")
arguments = parser.parse_args()
level = arguments.level
results = os.path.join(arguments.build, level, "results", "asap7", level, "base")
odb_path = arguments.odb or os.path.join(results, "3_place.odb")
config_path = arguments.config or os.path.join(ROOT, "flow", level, "config.mk")

faults = []
notes = []


def fault(text):
    faults.append(text)
    print(f"check_floorplan: FAIL {text}", flush=True)


def passed(text):
    notes.append(text)
    print(f"check_floorplan: ok   {text}", flush=True)


def settings(path):
    # read the exported settings of a config.mk, following includes
    values = {}
    with open(path) as file:
        for line in file:
            include = re.match(r"^include\s+.*?([\w./]+\.mk)\s*$", line)
            if include:
                values.update(settings(os.path.join(os.path.dirname(path), include.group(1))))
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*)$", line.strip())
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


# Flow settings
print(f"check_floorplan: {level}, database {os.path.relpath(odb_path, ROOT)}", flush=True)
config = settings(config_path)
low, high = LAYERS[level]
if config.get("MIN_ROUTING_LAYER") == low and config.get("MAX_ROUTING_LAYER") == high:
    passed(f"routing layers {low} to {high}")
else:
    fault(f"routing layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, "
          f"the specification gives {low} to {high}")
if config.get("SCAN_CHAINS") == str(CHAINS):
    passed(f"flow stitches {CHAINS} chains")
else:
    fault(f"flow stitches {config.get('SCAN_CHAINS')} chains, not {CHAINS}")

# Load the placed design
if not os.path.exists(odb_path):
    fault(f"no placed database at {odb_path}")
    print(f"check_floorplan: {len(faults)} faults")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def um(value):
    return value / unit


die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())

# Every cell placed
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
if unplaced:
    fault(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
else:
    passed(f"all {len(insts)} instances placed")

# SLVT share
cells = [inst for inst in insts if not inst.getMaster().isBlock()
         and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
share = slvt / max(len(cells), 1)
if share <= SLVT_SHARE:
    passed(f"SLVT {100 * share:.1f}% of {len(cells)} cells")
else:
    fault(f"SLVT {100 * share:.1f}% of {len(cells)} cells, over {100 * SLVT_SHARE:.0f}%")

macros = [inst for inst in insts if inst.getMaster().isBlock()]


def box(inst):
    bbox = inst.getBBox()
    return (um(bbox.xMin()), um(bbox.yMin()), um(bbox.xMax()), um(bbox.yMax()))


# ---------------------------------------------------------------- ports

# Each port's cell beside its pin
# The cell is the port's driver, or the load of an input nearest its pin.
# A clock port's first cell is the tree's, so clock ports are judged once
# the tree is built.
clock_ports = {"cgh_partition": ("core_clk",), "cgh_top": ("core_clk", "axi_clk")}[level]
tree_built = any(inst.getName().startswith("clkbuf") for inst in insts)
port_rows = []
far_ports = []
open_outputs = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    net = bterm.getNet()
    shapes = bterm.getBPins()
    if net is None or not shapes:
        if bterm.getIoType() == "INPUT":
            port_rows.append((name, "in", "", "", "unconnected"))
        else:
            open_outputs.append(name)
        continue
    if name in clock_ports and not tree_built:
        port_rows.append((name, "in", "", "", "before the tree"))
        continue
    shape = shapes[0].getBBox()
    pin_x = (shape.xMin() + shape.xMax()) / 2
    pin_y = (shape.yMin() + shape.yMax()) / 2
    is_input = bterm.getIoType() == "INPUT"
    best = None
    for iterm in net.getITerms():
        if (is_input and not iterm.isInputSignal()) or (not is_input and not iterm.isOutputSignal()):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            cell = iterm.getInst().getBBox()
            x, y = (cell.xMin() + cell.xMax()) / 2, (cell.yMin() + cell.yMax()) / 2
        distance = um(abs(x - pin_x) + abs(y - pin_y))
        if best is None or distance < best[0]:
            best = (distance, iterm.getInst())
    direction = "in" if is_input else "out"
    if best is None and is_input:
        port_rows.append((name, direction, "", "", "unconnected"))
        continue
    if best is None:
        port_rows.append((name, direction, "", "", "no driver"))
        far_ports.append(f"{name} has no driver")
        continue
    distance, inst = best
    port_rows.append((name, direction, inst.getName(), inst.getMaster().getName(), f"{distance:.2f}"))
    if distance > PORT_CELL_REACH:
        far_ports.append(f"{name} {inst.getName()} ({inst.getMaster().getName()}) {distance:.1f} um from its pin")
if arguments.ports:
    with open(arguments.ports, "w") as file:
        file.write(f"# {level}: each port's driver or first load, distance in um from the pin (scripts/check_floorplan.py)\n")
        file.write("port,direction,cell,master,distance_um\n")
        for row in port_rows:
            file.write(",".join(row) + "\n")
    print(f"check_floorplan: port list in {arguments.ports}", flush=True)
unconnected = [row[0] for row in port_rows if row[4] == "unconnected"]
if unconnected:
    print(f"check_floorplan: note {len(unconnected)} input ports reach no cell, such as {unconnected[0]}", flush=True)
waiting = [row[0] for row in port_rows if row[4] == "before the tree"]
if waiting:
    print(f"check_floorplan: note clock ports {' '.join(waiting)} not judged, the tree is not built yet", flush=True)
if open_outputs:
    fault(f"{len(open_outputs)} output ports undriven, such as {open_outputs[0]}")
if far_ports:
    for text in far_ports[:10]:
        print(f"check_floorplan:      {text}", flush=True)
    fault(f"{len(far_ports)} ports whose cell stands beyond {PORT_CELL_REACH} um of the pin, such as {far_ports[0]}")
else:
    judged = len(port_rows) - len(unconnected) - len(waiting)
    passed(f"{judged} ports with their cell within {PORT_CELL_REACH} um of the pin")
if arguments.ports_only:
    print(f"check_floorplan: {len(faults)} faults, {len(notes)} checks passed")
    sys.exit(1 if faults else 0)


# ---------------------------------------------------------------- partition

if level == "cgh_partition":

    # Utilisation and aspect
    core_area = um(core.dx()) * um(core.dy())
    used = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
               for inst in insts if not re.match(r"(FILLER|DECAP)", inst.getMaster().getName()))
    utilisation = used / core_area
    if UTILISATION[0] <= utilisation <= UTILISATION[1]:
        passed(f"utilisation {100 * utilisation:.1f}% of the core")
    else:
        fault(f"utilisation {100 * utilisation:.1f}%, outside {100 * UTILISATION[0]:.0f} to {100 * UTILISATION[1]:.0f}%")
    aspect = core.dx() / core.dy()
    if ASPECT[0] <= aspect <= ASPECT[1]:
        passed(f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, aspect {aspect:.2f}, long side on the spine edge")
    else:
        fault(f"core aspect {aspect:.2f}, outside {ASPECT[0]} to {ASPECT[1]}")

    # Outline on the slot grid and the row grid
    width, height = um(die.dx()), um(die.dy())
    if abs(width / SLOT_GRID - round(width / SLOT_GRID)) < 1e-6 and abs(height / (2 * ROW) - round(height / (2 * ROW))) < 1e-6:
        passed(f"die {width:.3f} x {height:.3f} um on the {SLOT_GRID} um grid and an even row count")
    else:
        fault(f"die {width:.3f} x {height:.3f} um off the {SLOT_GRID} um grid or an even row count")

    # Macros along the north edge in their planned orientation
    for inst in macros:
        wrapper = re.search(r"(u_\w+)[./]u_macro$", inst.getName())
        key = wrapper.group(1) if wrapper else inst.getName()
        orient = inst.getOrient()
        if PARTITION_ORIENT.get(key) != orient:
            fault(f"macro {inst.getName()} is {orient}, the plan gives {PARTITION_ORIENT.get(key)}")
        x0, y0, x1, y1 = box(inst)
        if y0 < um(core.yMin()) + (um(core.dy())) / 3:
            fault(f"macro {inst.getName()} reaches into the logic band along the spine edge")
    if len(macros) == len(PARTITION_ORIENT):
        passed(f"{len(macros)} macros checked for orientation and the north band")
    else:
        fault(f"{len(macros)} macros, the plan has {len(PARTITION_ORIENT)}")

    # Keep-outs around the macros
    crowded = 0
    for inst in cells:
        x0, y0, x1, y1 = box(inst)
        for macro in macros:
            m0, n0, m1, n1 = box(macro)
            if x1 > m0 - MACRO_KEEPOUT and x0 < m1 + MACRO_KEEPOUT and y1 > n0 - MACRO_KEEPOUT and y0 < n1 + MACRO_KEEPOUT:
                crowded += 1
                break
    if crowded == 0:
        passed(f"no cell within the {MACRO_KEEPOUT} um keep-out of a macro")
    else:
        fault(f"{crowded} cells inside the {MACRO_KEEPOUT} um keep-out of a macro")

    # Pins on the spine edge in the plan's order
    plan_path = os.path.join(arguments.build, level, "plan", "plan.json")
    bterms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    off_edge = []
    positions = {}
    for bterm in bterms:
        pins = bterm.getBPins()
        if not pins:
            off_edge.append(bterm.getName())
            continue
        shape = pins[0].getBBox()
        if shape.yMin() != die.yMin():
            off_edge.append(bterm.getName())
        positions[bterm.getName()] = shape.xMin()
    if off_edge:
        fault(f"{len(off_edge)} pins off the south edge, such as {off_edge[0]}")
    else:
        passed(f"all {len(bterms)} pins on the south edge")
    if os.path.exists(plan_path):
        with open(plan_path) as file:
            plan = json.load(file)
        order = sorted(positions, key=lambda name: positions[name])
        if order == plan["pin_order"]:
            passed("pins in the lane order, each bus bit 0 first")
        else:
            first = next(index for index, (a, b) in enumerate(zip(order, plan["pin_order"])) if a != b)
            fault(f"pin order departs from the plan at {order[first]} (plan: {plan['pin_order'][first]})")
    else:
        fault(f"no plan at {plan_path}")


    # Port registers beside their pins
    # Each port is followed through repeaters (hold buffers too), and one
    # gate for a control register's synchronous reset, to its register.
    def is_register(inst):
        return re.match(r"(SDFH|DFFH)", inst.getMaster().getName()) is not None

    def input_registers(net, depth, gate_allowed=True):
        found = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_register(inst):
                if iterm.getMTerm().getName() != "D":
                    return []
                found.append(inst)
                continue
            output = inst.getFirstOutput()
            repeater = re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None
            if depth == 0 or output is None or output.getNet() is None or not (repeater or gate_allowed):
                return []
            following = input_registers(output.getNet(), depth - 1, gate_allowed and repeater)
            if not following:
                return []
            found += following
        return found

    def output_register(net, depth):
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_register(inst):
                return inst
            if depth > 0 and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                for other in inst.getITerms():
                    if other.isInputSignal() and other.getNet() is not None:
                        return output_register(other.getNet(), depth - 1)
        return None

    skipped = ("core_clk", "scan_en", "test_mode", "scan_in", "scan_out")
    far = []
    checked = 0
    for bterm in bterms:
        name = bterm.getName()
        if re.sub(r"\[\d+\]$", "", name) in skipped or bterm.getNet() is None or not bterm.getBPins():
            continue
        pin = bterm.getBPins()[0].getBBox()
        pin_x = um((pin.xMin() + pin.xMax()) // 2)
        if bterm.getIoType() == "INPUT":
            registers = input_registers(bterm.getNet(), 8)
        else:
            register = output_register(bterm.getNet(), 8)
            registers = [register] if register is not None else []
        if not registers:
            far.append(f"{name} has no port register")
            continue
        for inst in registers:
            x0, y0, x1, y1 = box(inst)
            distance = abs((x0 + x1) / 2 - pin_x) + y0 - um(die.yMin())
            if distance > PORT_REGISTER_REACH:
                far.append(f"{name} register {inst.getName()} {distance:.1f} um from its pin")
        checked += 1
    if far:
        fault(f"{len(far)} port registers not beside their pins, such as {far[0]}")
    else:
        passed(f"{checked} ports registered within {PORT_REGISTER_REACH} um of their pins")


# ---------------------------------------------------------------- top

if level == "cgh_top":
    slots = sorted([inst for inst in macros if inst.getMaster().getName() == "cgh_partition"],
                   key=lambda inst: inst.getName())
    if len(slots) != 8:
        fault(f"{len(slots)} partitions, not 8")
    for inst in slots:
        x, y = inst.getLocation()
        if abs(um(x) / SLOT_GRID - round(um(x) / SLOT_GRID)) > 1e-6:
            fault(f"{inst.getName()} origin x {um(x):.3f} um off the {SLOT_GRID} um grid")
        if abs(um(y) / (2 * ROW) - round(um(y) / (2 * ROW))) > 1e-6:
            fault(f"{inst.getName()} origin y {um(y):.3f} um off an even row")
        north = um(y) > um(die.dy()) / 2
        expected = "R0" if north else "MX"
        if inst.getOrient() != expected:
            fault(f"{inst.getName()} is {inst.getOrient()}, its row needs {expected}")
    rows = {}
    for inst in slots:
        rows.setdefault(box(inst)[1], []).append(box(inst))
    widest = 0.0
    for members in rows.values():
        members.sort()
        for left, right in zip(members, members[1:]):
            widest = max(widest, right[0] - left[2])
    if slots and widest <= CHANNEL_MAX:
        passed(f"slots on the grid, channels at most {widest:.3f} um")
    elif slots:
        fault(f"a channel of {widest:.3f} um, over {CHANNEL_MAX} um")


# ---------------------------------------------------------------- scan chains

# Trace each chain from scan_in through SI and QN to scan_out
# Port and repair buffers may stand between two stages, so each step
# follows the net through buffers and inverters to the one scan input.
def scan_loads(net, index, seen_nets):
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SI" or (master == "cgh_partition" and pin == f"scan_in[{index}]"):
            found.append(inst)
        elif re.match(r"(BUF|HB|INV)", master):
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None and output.getNet().getId() not in seen_nets:
                seen_nets.add(output.getNet().getId())
                found += scan_loads(output.getNet(), index, seen_nets)
    return found


def reaches_port(net, end, seen_nets):
    if end.getNet() is not None and net.getId() == end.getNet().getId():
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if re.match(r"(BUF|HB|INV)", inst.getMaster().getName()):
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None and output.getNet().getId() not in seen_nets:
                seen_nets.add(output.getNet().getId())
                if reaches_port(output.getNet(), end, seen_nets):
                    return True
    return False


def trace(index):
    start = block.findBTerm(f"scan_in[{index}]")
    end = block.findBTerm(f"scan_out[{index}]")
    if start is None or end is None or start.getNet() is None:
        return None, "no scan ports"
    net = start.getNet()
    length = 0
    seen = set()
    while True:
        following = scan_loads(net, index, set())
        if not following:
            if reaches_port(net, end, set()):
                return length, None
            return length, f"breaks after {length} stages"
        if len(following) > 1:
            return length, f"forks after {length} stages"
        inst = following[0]
        if inst.getId() in seen:
            return length, "loops"
        seen.add(inst.getId())
        length += 1
        if inst.getMaster().getName() == "cgh_partition":
            out = inst.findITerm(f"scan_out[{index}]")
        else:
            out = inst.findITerm("QN")
        net = out.getNet() if out is not None else None
        if net is None:
            return length, f"ends unconnected after {length} stages"


scan_flops = sum(1 for inst in cells if inst.getMaster().getName().startswith("SDFH"))
plain_flops = [inst.getName() for inst in cells if inst.getMaster().getName().startswith("DFFHQN")]
lengths = []
for index in range(CHAINS):
    length, problem = trace(index)
    if problem:
        fault(f"chain {index} {problem}")
    else:
        lengths.append(length)
if len(lengths) == CHAINS:
    passed(f"{CHAINS} chains of {min(lengths)} to {max(lengths)} stages, {scan_flops} scan flops")
    if level == "cgh_partition" and sum(lengths) != scan_flops:
        fault(f"chains hold {sum(lengths)} of {scan_flops} scan flops")
for name in plain_flops:
    if not re.search(r"(sync|meta)", name):
        fault(f"flop {name} is not on a chain")
if plain_flops:
    passed(f"{len(plain_flops)} plain flops, synchronisers off the chains")

print(f"check_floorplan: {len(faults)} faults, {len(notes)} checks passed")
sys.exit(1 if faults else 0)
