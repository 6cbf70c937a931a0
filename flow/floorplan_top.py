# Top floorplan generator

import json
import math
import os
import re
import sys
import tomllib


def env_float(name):
    return float(os.environ[name])


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def stream_key(name):
    # bit 0 of every pixel first, pixel k in bits 8k+7 to 8k
    match = re.search(r"\[(\d+)\]$", name)
    bit = int(match.group(1)) if match else -1
    return (bit % 8, bit // 8) if bit >= 0 else (-1, -1)


def plan_top(db, block, out, write):
    site = env_float("SITE_WIDTH")
    row = env_float("ROW_HEIGHT")
    slot_grid = env_float("SLOT_GRID")
    channel = env_float("PLAN_CHANNEL")
    side = env_float("PLAN_SIDE_MARGIN")
    spine = env_float("PLAN_SPINE")
    south = env_float("PLAN_SOUTH_MARGIN")
    north = env_float("PLAN_NORTH_MARGIN")

    # Find the partitions by query
    slots = {}
    for inst in block.getInsts():
        match = re.match(r"^u_part(\d)$", inst.getName())
        if match and inst.getMaster().getName() == "cgh_partition":
            slots[int(match.group(1))] = inst
    if sorted(slots) != list(range(8)):
        sys.exit(f"floorplan_top: expected u_part0 to u_part7 of cgh_partition, found {sorted(slots)}")
    master = slots[0].getMaster()
    width = microns(block, master.getWidth())
    height = microns(block, master.getHeight())

    # Outline from the partition's die, the channels, the spine and the margins
    pitch = snap_up(width + channel, slot_grid)
    die_width = 2 * side + 3 * pitch + width
    die_height = south + 2 * height + spine + north
    core = (side / 2, south / 2, die_width - side / 2, die_height - north / 2)

    # M7 strap pitch
    # The pitch divides the slot pitch and lies on the M7 track grid, so
    # every slot gets its M7 straps at the same places. The nearest such
    # pitch above the configured one is taken.
    m7_track = 0.064
    tracks = round(pitch / m7_track)
    wanted = env_float("PDN_M7_TARGET")
    m7_pitch = min((pitch / count for count in range(1, tracks + 1)
                    if tracks % count == 0 and pitch / count >= wanted), key=lambda value: value - wanted)

    # M7 strap centres inside a slot, the same in every slot, where the
    # partition's grid is fed
    first_strap = core[0] + env_float("PDN_M7_OFFSET") - side
    m7_local = {}
    for index, net in enumerate(["VDD", "VSS"]):
        start = (first_strap + index * m7_pitch / 2) % m7_pitch
        m7_local[net] = [round(start + count * m7_pitch, 3)
                         for count in range(int((width - start) // m7_pitch) + 1)]

    # The partition's supply pins are cut halfway between these crossings
    # (flow/scripts/pin_cut.py, from the partition's sign-off feed points),
    # so the straps must land on the same places, one on every piece.
    partition_toml = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                  "signoff", "cgh_partition.toml")
    with open(partition_toml, "rb") as handle:
        feeds = tomllib.load(handle).get("power", {}).get("sources", {})
    for net in ["VDD", "VSS"]:
        cut_at = sorted({round(point[1], 3) for point in feeds.get(net, []) if point[0] == "M6"})
        if cut_at != m7_local[net]:
            sys.exit(f"floorplan_top: the M7 {net} straps over a slot ({m7_local[net][:3]} ...) are not the "
                     f"crossings that the partition's pins are cut at ({cut_at[:3]} ...) in {partition_toml}")

    # Bumps on a 50 um pitch over the whole die, columns alternating VDD
    # and VSS from the west, centred on the die
    bump_pitch = env_float("PDN_BUMP_PITCH")
    bump_columns = int(die_width // bump_pitch)
    bump_rows = int(die_height // bump_pitch)
    first_column = die_width / 2 - (bump_columns - 1) * bump_pitch / 2
    first_row = die_height / 2 - (bump_rows - 1) * bump_pitch / 2
    bumps = [{"net": "VDD" if column % 2 == 0 else "VSS",
              "x": round(first_column + column * bump_pitch, 3),
              "y": round(first_row + row * bump_pitch, 3)}
             for column in range(bump_columns) for row in range(bump_rows)]

    # Slots 0 to 3 north (R0), 4 to 7 south (MX), west to east
    places = {}
    for slot, inst in slots.items():
        column = slot % 4
        x = side + column * pitch
        if slot < 4:
            places[slot] = (x, south + height + spine, "R0")
        else:
            places[slot] = (x, south, "MX")

    # Pins on the west edge: clocks, resets, AXI4-Lite, interrupt, test
    names = [bterm.getName() for bterm in block.getBTerms()]
    west_order = ["core_clk", "axi_clk", "core_rst_n", "axi_rst_n"]
    west_order += sorted([n for n in names if n.startswith("s_axi_")], key=lambda n: (re.sub(r"\[\d+\]$", "", n), stream_key(n)[1] * 8 + stream_key(n)[0]))
    west_order += ["irq", "scan_en", "test_mode"]
    west_order += sorted([n for n in names if n.startswith("scan_in") or n.startswith("scan_out")])

    # Pins on the south edge at the foot of the centre channel
    target = ["target_valid", "target_last", "target_ready"] + sorted([n for n in names if n.startswith("target_data")], key=stream_key)
    phase = ["phase_valid", "phase_last", "phase_ready"] + sorted([n for n in names if n.startswith("phase_data")], key=stream_key)
    missing = [n for n in names if n not in west_order + target + phase]
    if missing:
        sys.exit(f"floorplan_top: ports on no edge: {missing[:8]}")
    centre = side + 2 * pitch - (pitch - width) / 2
    spacing = 0.288
    south_pins = target + phase
    start = centre - spacing * len(south_pins) / 2

    # Write the outline, the slots and the pins
    text = "# Generated by flow/floorplan_top.py\n"
    text += f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
    text += f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
    text += f"export PDN_M7_PITCH = {m7_pitch:.3f}\n"
    text += f"export PDN_BUMP_COLUMNS = {bump_columns}\n"
    write(os.path.join(out, "outline.mk"), text)
    text = "# Generated by flow/floorplan_top.py\n"
    for slot, (x, y, orient) in sorted(places.items()):
        text += f"place_macro -macro_name u_part{slot} -location {{{x:.3f} {y:.3f}}} -orientation {orient}\n"
    write(os.path.join(out, "macros.tcl"), text)
    # Each pin sits on a track of its own layer, the two layers alternating
    tech = db.getTech()
    tracks = {"M3": (0.036, 0.009), "M4": (0.048, 0.012), "M5": (0.048, 0.012), "M6": (0.064, 0.016)}

    def on_track(value, layer):
        track_pitch, offset = tracks[layer]
        return round(round((value - offset) / track_pitch) * track_pitch + offset, 3)

    def layer_width(layer):
        return microns(block, tech.findLayer(layer).getWidth())

    text = "# Generated by flow/floorplan_top.py\n"
    west_spacing = 0.192
    y = south + height + spine / 2 - west_spacing * len(west_order) / 2
    for index, name in enumerate(west_order):
        layer = "M4" if index % 2 == 0 else "M6"
        pin_width = layer_width(layer)
        text += (f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{pin_width:.3f} {on_track(y + index * west_spacing, layer):.3f}}} "
                 f"-pin_size {{{2 * pin_width:.3f} {pin_width:.3f}}}\n")
    for index, name in enumerate(south_pins):
        layer = "M5" if index % 2 == 0 else "M3"
        pin_width = layer_width(layer)
        text += (f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{on_track(start + index * spacing, layer):.3f} {pin_width:.3f}}} "
                 f"-pin_size {{{pin_width:.3f} {2 * pin_width:.3f}}}\n")
    write(os.path.join(out, "pins.tcl"), text)
    plan = {
        "level": "top",
        "die": [0, 0, die_width, die_height],
        "core": list(core),
        "partition": [width, height],
        "slot_pitch": pitch,
        "slot_pitch_grids": round(pitch / slot_grid),
        "channel_um": pitch - width,
        "spine_um": spine,
        "m7_pitch": m7_pitch,
        "m7_local": m7_local,
        "bump_pitch": bump_pitch,
        "bumps": bumps,
        "slots": {f"u_part{slot}": {"x": x, "y": y, "orient": orient} for slot, (x, y, orient) in places.items()},
        "west_pins": west_order,
        "south_pins": south_pins,
    }
    write(os.path.join(out, "plan.json"), json.dumps(plan, indent=1))
    print(f"floorplan_top: partition {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")
    print(f"floorplan_top: slot pitch {pitch:.3f} um ({round(pitch / slot_grid)} x {slot_grid}), channel {pitch - width:.3f} um, spine {spine:.3f} um")
    print(f"floorplan_top: M7 straps every {m7_pitch:.3f} um, bumps {bump_columns} x {bump_rows}")
