# Floorplan generator

import fnmatch
import json
import math
import os
import re
import sys

import odb


def env_float(name):
    return float(os.environ[name])


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


def write_if_changed(path, text):
    # keep an unchanged file and its time, so that make does not rebuild
    # the floorplan from the same plan
    if os.path.exists(path):
        with open(path) as file:
            if file.read() == text:
                return
    with open(path, "w") as file:
        file.write(text)


def load_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def find_macro(block, master, instance):
    # find a macro by its master and the wrapper's instance name
    pattern = re.compile(r"(^|[./])" + re.escape(instance) + r"[./]u_macro$")
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and pattern.search(inst.getName())]
    if len(found) != 1:
        sys.exit(f"floorplan: expected one {master} named *{instance}/u_macro, found {len(found)}")
    return found[0]


def cell_area(block):
    # sum the standard cells and count the flops that scan will swap
    total = 0.0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        total += microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.getName().startswith("DFFHQN"):
            flops += 1
    return total, flops


def master_area(db, name):
    master = db.findMaster(name)
    if master is None:
        sys.exit(f"floorplan: no master {name}")
    unit = db.getTech().getDbUnitsPerMicron()
    return master.getWidth() / unit * master.getHeight() / unit


def order_pins(block, groups):
    # gather the ports of each group in the order given, each bus bit 0 first
    names = [bterm.getName() for bterm in block.getBTerms()]
    placed = set()
    ordered = []
    for label, patterns in groups:
        members = []
        for pattern in patterns:
            matched = [name for name in names if fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern)]
            matched = [name for name in matched if name not in placed]
            if not matched:
                sys.exit(f"floorplan: pin pattern {pattern} of group {label} matches no port")

            def bit(name):
                index = re.search(r"\[(\d+)\]$", name)
                return (re.sub(r"\[\d+\]$", "", name), int(index.group(1)) if index else -1)
            matched.sort(key=bit)
            members += matched
            placed.update(matched)
        ordered.append((label, members))
    missing = [name for name in names if name not in placed]
    if missing:
        sys.exit(f"floorplan: ports in no pin group: {missing[:8]}")
    return ordered


def strap_blocked(x, pitch, offset, width, spacing, clearance):
    # true where a pin would sit on a pair of M5 straps
    local = (x - offset) % pitch
    return local > pitch - clearance or local < 2 * width + spacing + clearance


# ---------------------------------------------------------------- partition

PARTITION_PINS = [
    ("target load", ["load_valid", "load_buf", "load_clear", "load_data"]),
    ("BIST and scan", ["bist_active", "bist_valid", "bist_write", "bist_read", "bist_addr",
                       "bist_invert", "bist_checker", "bist_clear", "bist_inject", "bist_inject_sel",
                       "bist_fail", "scan_en", "test_mode", "scan_in", "scan_out"]),
    ("exchange in", ["xchg_in_valid", "xchg_in_data"]),
    ("clock and reset", ["core_clk", "rst_n"]),
    ("exchange out", ["xchg_out_valid", "xchg_out_data"]),
    ("sequencer and status", ["slot_id", "seq_*", "stat_*"]),
    ("phase", ["phase_ready", "phase_buf", "phase_valid", "phase_data"]),
]


def plan_partition(db, block, out):
    unit = block.getDbUnitsPerMicron()
    site = env_float("SITE_WIDTH")
    row = env_float("ROW_HEIGHT")
    slot_grid = env_float("SLOT_GRID")
    utilisation = env_float("PLAN_UTILISATION")
    aspect = env_float("PLAN_ASPECT")
    growth = env_float("PLAN_GROWTH")

    # Find the macros by query
    macros = {
        "target0": find_macro(block, "fakeram_256x64", "u_target0"),
        "target1": find_macro(block, "fakeram_256x64", "u_target1"),
        "field_a0": find_macro(block, "fakeram_256x128", "u_field_a0"),
        "field_a1": find_macro(block, "fakeram_256x128", "u_field_a1"),
        "field_b0": find_macro(block, "fakeram_256x128", "u_field_b0"),
        "field_b1": find_macro(block, "fakeram_256x128", "u_field_b1"),
        "delay64": find_macro(block, "fakeregfile_64x64", "u_delay64"),
        "delay32": find_macro(block, "fakeregfile_32x46", "u_delay32"),
    }
    size = {key: (microns(block, inst.getMaster().getWidth()), microns(block, inst.getMaster().getHeight()))
            for key, inst in macros.items()}
    macro_area = sum(width * height for width, height in size.values())

    # Size the core from the netlist
    # Scan turns every DFFHQN into an SDFH of the same drive. The growth
    # factor covers port buffers, repair and taps up to placement, which
    # came to less than the swap's estimate on the first trial placement.
    logic, flops = cell_area(block)
    scan_extra = flops * (master_area(db, "SDFHx1_ASAP7_75t_L") - master_area(db, "DFFHQNx1_ASAP7_75t_L"))
    planned_cells = (logic + scan_extra) * growth
    core_area = (macro_area + planned_cells) / utilisation
    core_width = math.sqrt(core_area * aspect)
    core_height = core_area / core_width

    # Keep the margins on the row and track grids
    # The south margin is the pin band, the others hold the end caps.
    margin_side = 20 * site
    margin_north = 4 * row
    margin_south = 8 * row
    die_width = snap_near(core_width + 2 * margin_side, slot_grid)
    die_height = snap_near(core_height + margin_north + margin_south, 2 * row)
    core = (margin_side, margin_south, die_width - margin_side, die_height - margin_north)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # Columns of macros along the north edge, west to east
    # Each field pair faces its pins into a shared channel, the target
    # buffers and the delay macros face theirs into a channel of their own,
    # and the sides without pins abut.
    columns = [
        (["target0", "target1"], "MY", "channel"),
        (["field_a0"], "MY", "channel"),
        (["field_a1"], "R0", "abut"),
        (["delay64", "delay32"], "MY", "channel"),
        (["field_b0"], "MY", "channel"),
        (["field_b1"], "R0", "end"),
    ]
    abut_gap = 4 * site * 10
    widths = [max(size[key][0] for key in keys) for keys, _, _ in columns]
    channels = sum(1 for _, _, after in columns if after == "channel")
    spare = core_width - sum(widths) - abut_gap * sum(1 for _, _, after in columns if after == "abut")
    channel = snap_down(spare / channels, site)
    if channel < 14.0:
        sys.exit(f"floorplan: channels of {channel:.2f} um are too narrow for tapped rows")

    places = {}
    x = core[0]
    for (keys, orient, after), width in zip(columns, widths):
        y = core[3]
        for key in keys:
            y = snap_down(y - size[key][1] - core[1], row) + core[1]
            places[key] = (snap_near(x, site), y, orient)
            y -= 4 * row
        x += width + (channel if after == "channel" else abut_gap if after == "abut" else 0)
    band = core[3] - max(size[key][1] for key in ["field_a0"]) - core[1]

    # Pins along the south edge
    # The exchange and the clock sit in the middle, the target load at the
    # west corner and the phase readout at the east corner.
    groups = order_pins(block, PARTITION_PINS)
    tech = db.getTech()
    pitch = 0.288
    gap = 1.152
    m5 = {
        "pitch": float(os.environ.get("PDN_M5_PITCH", "2.16")),
        "offset": float(os.environ.get("PDN_M5_OFFSET", "1.5")),
        "width": 0.12, "spacing": 0.072,
    }

    def lay_out(start, members):
        # step along the edge, skipping the M5 straps
        spots = []
        x = start
        for index, name in enumerate(members):
            layer = "M5" if index % 2 == 0 else "M3"
            layer_pitch = microns(block, tech.findLayer(layer).getPitch())
            layer_offset = 0.012 if layer == "M5" else 0.009
            x = snap_up(x - layer_offset, layer_pitch) + layer_offset
            while strap_blocked(x - core[0], m5["pitch"], m5["offset"], m5["width"], m5["spacing"], 0.1):
                x = x + layer_pitch
            spots.append((name, layer, round(x, 3)))
            x += pitch
        return spots, x

    def span(members):
        _, end = lay_out(0.0, members)
        return end

    by_label = dict(groups)
    west = by_label["target load"] + by_label["BIST and scan"]
    middle_west = by_label["exchange in"]
    middle_east = by_label["clock and reset"] + by_label["exchange out"]
    east = by_label["sequencer and status"] + by_label["phase"]

    pins = []
    spots, _ = lay_out(core[0] + 1.0, by_label["target load"])
    pins += spots
    spots, _ = lay_out(pins[-1][2] + gap, by_label["BIST and scan"])
    pins += spots
    centre = die_width / 2
    spots, _ = lay_out(centre - span(middle_west) - gap / 2, middle_west)
    pins += spots
    spots, _ = lay_out(centre, by_label["clock and reset"])
    pins += spots
    spots, _ = lay_out(pins[-1][2] + gap, by_label["exchange out"])
    pins += spots
    east_start = core[2] - 1.0 - span(east) - gap
    spots, _ = lay_out(max(east_start, pins[-1][2] + gap), by_label["sequencer and status"])
    pins += spots
    spots, _ = lay_out(pins[-1][2] + gap, by_label["phase"])
    pins += spots
    if pins[-1][2] > core[2]:
        sys.exit("floorplan: the pins do not fit on the south edge")
    xs = [x for _, _, x in pins]
    if xs != sorted(xs) or len(set(xs)) != len(xs):
        sys.exit("floorplan: pin groups overlap")

    # Write the outline
    text = "# Generated by flow/floorplan.py\n"
    text += f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
    text += f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
    write_if_changed(os.path.join(out, "outline.mk"), text)

    # Write the macro places
    text = "# Generated by flow/floorplan.py\n"
    for key, (x, y, orient) in places.items():
        text += (f"place_macro -macro_name {{{macros[key].getName()}}} "
                 f"-location {{{x:.3f} {y:.3f}}} -orientation {orient}\n")
    write_if_changed(os.path.join(out, "macros.tcl"), text)

    # Write the pin places
    text = "# Generated by flow/floorplan.py\n"
    for name, layer, x in pins:
        width = microns(block, tech.findLayer(layer).getWidth())
        text += (f"place_pin -pin_name {{{name}}} -layer {layer} "
                 f"-location {{{x:.3f} {width:.3f}}} -pin_size {{{width:.3f} {2 * width:.3f}}}\n")
    write_if_changed(os.path.join(out, "pins.tcl"), text)

    plan = {
        "level": "partition",
        "die": [0, 0, die_width, die_height],
        "core": list(core),
        "logic_area_um2": logic,
        "flops": flops,
        "scan_extra_um2": scan_extra,
        "macro_area_um2": macro_area,
        "planned_cell_area_um2": planned_cells,
        "utilisation": utilisation,
        "channel_um": channel,
        "logic_band_um": band,
        "macros": {macros[key].getName(): {"x": x, "y": y, "orient": orient}
                   for key, (x, y, orient) in places.items()},
        "pin_edge": "south",
        "pin_order": [name for name, _, _ in pins],
        "pin_groups": [[label, members] for label, members in groups],
    }
    write_if_changed(os.path.join(out, "plan.json"), json.dumps(plan, indent=1))
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um")
    print(f"floorplan: cells {logic:.0f} um2 with {flops} flops, macros {macro_area:.0f} um2, channels {channel:.2f} um")
    print(f"floorplan: {len(pins)} pins from x {pins[0][2]:.3f} to {pins[-1][2]:.3f} um")


def main():
    level = os.environ["LEVEL"]
    db, block = load_block(os.path.join(os.environ["RESULTS_DIR"], "1_synth.odb"))
    out = os.environ["PLAN_DIR"]
    os.makedirs(out, exist_ok=True)
    if level == "partition":
        plan_partition(db, block, out)
    else:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import floorplan_top
        floorplan_top.plan_top(db, block, out, write_if_changed)


main()
