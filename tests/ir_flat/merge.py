# Flat supply grid of the top and its partitions

import argparse
import json
import sys
import tomllib
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "ir_top"))
from window import busy_window  # noqa: E402

SUPPLY_NETS = ("VDD", "VSS")
MIRRORED_X = {"R0": "MX", "MX": "R0", "MY": "R180", "R180": "MY"}


def fail(message):
    print(f"ir_flat: {message}")
    print("IR FLAT FAIL")
    sys.exit(1)


def read_power(path, skip_cell=None):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path} has an unknown header")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                watts = float(fields[column])
            except (ValueError, IndexError):
                fail(f"unparsed line in {path}: {line.strip()}")
            if fields[1] != skip_cell:
                power[fields[0].replace("\\", "")] = (fields[1], watts)
    return power


def run_power_mw(report_path):
    report = json.loads(Path(report_path).read_text())
    value = report.get("figures", {}).get("power_mw")
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or value <= 0:
        fail(f"{report_path} gives no power_mw")
    return value


def place_box(transform, box):
    low = odb.Point(box[0], box[1])
    high = odb.Point(box[2], box[3])
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


def copy_via(via, block, tech):
    """The partition's via in the top block, made from its parameters."""
    found = block.findVia(via.getName())
    if found is not None:
        return found
    if not via.hasParams():
        fail(f"via {via.getName()} has no parameters")
    source = via.getViaParams()
    params = odb.dbViaParams()
    for field in ("NumCutCols", "NumCutRows", "XBottomEnclosure", "XBottomOffset", "XCutSize", "XCutSpacing",
                  "XOrigin", "XTopEnclosure", "XTopOffset", "YBottomEnclosure", "YBottomOffset", "YCutSize",
                  "YCutSpacing", "YOrigin", "YTopEnclosure", "YTopOffset"):
        getattr(params, f"set{field}")(getattr(source, f"get{field}")())
    params.setBottomLayer(tech.findLayer(source.getBottomLayer().getName()))
    params.setCutLayer(tech.findLayer(source.getCutLayer().getName()))
    params.setTopLayer(tech.findLayer(source.getTopLayer().getName()))
    copy = odb.dbVia.create(block, via.getName())
    copy.setViaParams(params)
    return copy


parser = argparse.ArgumentParser()
parser.add_argument("--top-run", required=True, help="the top's sign-off run folder")
parser.add_argument("--partition-run", required=True, help="the partition's sign-off run folder")
parser.add_argument("--macro-mw", required=True, help="TOML file whose [power] macro_mw gives each macro's IR power")
parser.add_argument("--config", required=True, help="the top's sign-off configuration, for the bumps' feed points")
parser.add_argument("--lef", action="append", default=[], help="a macro LEF the top's database lacks")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
top_run = Path(arguments.top_run)
partition_run = Path(arguments.partition_run)
for path in [top_run / "layout/final.odb", top_run / "power/instances.tsv", top_run / "report.json",
             partition_run / "layout/final.odb", partition_run / "power/instances.tsv", partition_run / "report.json",
             Path(arguments.macro_mw), Path(arguments.config), *map(Path, arguments.lef)]:
    if not path.is_file():
        fail(f"no {path}")

# Power of both runs over the busy window
for level, run in (("top", top_run), ("partition", partition_run)):
    window, reason = busy_window(run / "report.json")
    if window is None:
        fail(reason)
    print(f"ir_flat: the {level}'s run takes its power from {window[0]:g} to {window[1]:g} ns")

# Instance power of both levels
# Sign-off adds each macro's IR power to its own figure, and so does this.
macro_mw = tomllib.loads(Path(arguments.macro_mw).read_text()).get("power", {}).get("macro_mw")
if not macro_mw:
    fail(f"{arguments.macro_mw} has no [power] macro_mw")
partition_power = read_power(partition_run / "power/instances.tsv")
partition_power = {name: watts + macro_mw.get(cell, 0.0) / 1000 for name, (cell, watts) in partition_power.items()}
partition_mw = sum(partition_power.values()) * 1000
expected_mw = run_power_mw(partition_run / "report.json")
if abs(partition_mw - expected_mw) > 0.005 * expected_mw:
    fail(f"the partition's instances draw {partition_mw:.2f} mW, its run {expected_mw:.2f} mW")
top_power = {name: watts for name, (cell, watts) in read_power(top_run / "power/instances.tsv", "cgh_partition").items()}
print(f"ir_flat: partition {partition_mw:.2f} mW (run {expected_mw:.2f} mW), top's own cells {sum(top_power.values()) * 1000:.2f} mW")

# Bumps' feed points
sources = tomllib.loads(Path(arguments.config).read_text()).get("power", {}).get("sources", {})
with (out / "sources.tcl").open("w") as handle:
    for name in SUPPLY_NETS:
        if not sources.get(name):
            fail(f"{arguments.config} has no sources for {name}")
        handle.write(f"set sources({name}) {{{' '.join('{' + ' '.join(str(v) for v in point) + '}' for point in sources[name])}}}\n")

# Both databases
top = odb.dbDatabase.create()
odb.read_db(top, str(top_run / "layout/final.odb"))
for lef in arguments.lef:
    odb.read_lef(top, lef)
partition = odb.dbDatabase.create()
odb.read_db(partition, str(partition_run / "layout/final.odb"))
block = top.getChip().getBlock()
tech = top.getTech()
partition_block = partition.getChip().getBlock()
if block.getDbUnitsPerMicron() != partition_block.getDbUnitsPerMicron():
    fail("the two databases differ in units")
nets = {name: block.findNet(name) for name in SUPPLY_NETS}
if None in nets.values():
    fail("the top has no VDD or VSS net")
vias = {via.getName(): copy_via(via, block, tech) for via in partition_block.getVias()}
layers = {layer.getName(): tech.findLayer(layer.getName()) for layer in partition.getTech().getLayers()}

# Powered cells of the partition
# Fill, taps and decaps draw nothing and lie on the rails, so they stay out.
cells = []
for inst in partition_block.getInsts():
    if partition_power.get(inst.getName().replace("\\", ""), 0.0) <= 0:
        continue
    master = top.findMaster(inst.getMaster().getName())
    if master is None:
        fail(f"the top's database has no master {inst.getMaster().getName()}")
    supplies = [(iterm.getMTerm().getName(), iterm.getNet().getName()) for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getNet().getName() in SUPPLY_NETS]
    if not supplies:
        fail(f"{inst.getName()} has no supply pin")
    bbox = inst.getBBox()
    cells.append((inst.getName(), master, inst.getOrient(), (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()), supplies))
wires = {name: [] for name in SUPPLY_NETS}
for name in SUPPLY_NETS:
    for wire in partition_block.findNet(name).getSWires():
        for box in wire.getWires():
            if box.isVia():
                if box.getBlockVia() is None:
                    fail(f"a {name} via of the partition is not a block via")
                wires[name].append(("via", vias[box.getBlockVia().getName()], box.getViaXY(), box.getWireShapeType()))
            else:
                wires[name].append(("rect", layers[box.getTechLayer().getName()], (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                                    box.getWireShapeType(), box.getDirection()))
print(f"ir_flat: partition has {len(cells)} powered cells, {len(wires['VDD'])} VDD and {len(wires['VSS'])} VSS grid shapes")

# Merge each slot
# The slot's own pins come off the supply nets, so its grid is the only path.
power = dict(top_power)
slots = [inst for inst in block.getInsts() if inst.getMaster().getName() == "cgh_partition"]
if len(slots) != 8:
    fail(f"the top holds {len(slots)} partitions")
for slot in sorted(slots, key=lambda inst: inst.getName()):
    orient = slot.getOrient()
    if orient not in ("R0", "MX"):
        fail(f"{slot.getName()} has orientation {orient}")
    transform = slot.getTransform()
    for iterm in slot.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            iterm.disconnect()

    for name in SUPPLY_NETS:
        swire = odb.dbSWire.create(nets[name], "ROUTED")
        for shape in wires[name]:
            if shape[0] == "via":
                _, via, (x, y), kind = shape
                point = odb.Point(x, y)
                transform.apply(point)
                odb.dbSBox.create(swire, via, point.x(), point.y(), kind)
            else:
                _, layer, box, kind, direction = shape
                odb.dbSBox.create(swire, layer, *place_box(transform, box), kind, direction)

    prefix = slot.getName()
    for name, master, cell_orient, box, supplies in cells:
        if cell_orient not in MIRRORED_X:
            fail(f"{name} has orientation {cell_orient}")
        copy = odb.dbInst.create(block, master, f"{prefix}/{name}")
        copy.setOrient(cell_orient if orient == "R0" else MIRRORED_X[cell_orient])
        target = place_box(transform, box)
        copy.setLocation(target[0], target[1])
        copy.setPlacementStatus("FIRM")
        placed = copy.getBBox()
        if (placed.xMin(), placed.yMin(), placed.xMax(), placed.yMax()) != target:
            fail(f"{prefix}/{name} lands off its place")
        for terminal, net_name in supplies:
            iterm = copy.findITerm(terminal)
            iterm.connect(nets[net_name])
            iterm.setSpecial()
        power[f"{prefix}/{name}".replace("\\", "")] = partition_power[name.replace("\\", "")]
    print(f"ir_flat: {prefix} ({orient}) merged")

# Power and database of the flat run
with (out / "power.tcl").open("w") as handle:
    handle.write("set power [dict create]\n")
    for name, watts in power.items():
        if watts > 0:
            handle.write(f"dict set power {{{name}}} {watts:.6e}\n")
total_mw = sum(power.values()) * 1000
print(f"ir_flat: {sum(watts > 0 for watts in power.values())} instances draw {total_mw:.1f} mW")
odb.write_db(top, str(out / "flat.odb"))
print(f"ir_flat: wrote {out / 'flat.odb'}")
