#!/usr/bin/env python3
"""IR drop maps and the flat drop"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

SUPPLY_V = 0.7
PEAK_SCALE = 1.25
FLAT_LIMIT_PCT = 3.0


def fail(message):
    print(f"ir_map: {message}")
    print("IR MAP FAIL")
    sys.exit(1)


def read_drops(path, net):
    if not path.is_file():
        fail(f"no {path}")
    drops = []
    with path.open() as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except ValueError:
                fail(f"unparsed line in {path}: {row}")
            drops.append((x, y, SUPPLY_V - volts if net == "VDD" else volts))
    if not drops:
        fail(f"{path} holds no node")
    return drops


def colour(fraction):
    # dark blue through green and yellow to red
    stops = [(0.0, (20, 20, 90)), (0.35, (30, 150, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low) if high > low else 0.0
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(drops, scale_mv, bin_um, path, zoom):
    max_x = max(x for x, _, _ in drops)
    max_y = max(y for _, y, _ in drops)
    width = int(max_x / bin_um) + 1
    height = int(max_y / bin_um) + 1
    grid = [[-1.0] * width for _ in range(height)]
    for x, y, drop in drops:
        column = int(x / bin_um)
        row = height - 1 - int(y / bin_um)
        grid[row][column] = max(grid[row][column], drop)
    pixels = []
    for row in grid:
        line = []
        for value in row:
            rgb = (235, 235, 235) if value < 0 else colour(min(1.0, value * 1000 * PEAK_SCALE / scale_mv))
            line.extend([rgb] * zoom)
        pixels.extend([line] * zoom)
    write_png(path, width * zoom, height * zoom, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "IR_DIR"), required=True,
                        help="a level's name and the ir folder of its sign-off run")
    parser.add_argument("--out", default="runs", help="folder for the maps")
    parser.add_argument("--bin", type=float, default=1.0, help="map pixel in um")
    parser.add_argument("--zoom", type=int, default=3, help="image pixels a map pixel")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    worst = {}
    for name, folder in args.level:
        for net in ("VDD", "VSS"):
            drops = read_drops(Path(folder) / f"{net}.voltage.csv", net)
            peak = max(drop for _, _, drop in drops)
            worst[(name, net)] = peak
            scaled_pct = peak * PEAK_SCALE / SUPPLY_V * 100
            map_path = out / f"ir_{name}_{net}.png"
            # Scale the colours to the 99.5th percentile, so one hot node leaves the gradient visible
            ordered = sorted(drop for _, _, drop in drops)
            red_mv = max(ordered[int(0.995 * (len(ordered) - 1))] * 1000 * PEAK_SCALE, 1e-3)
            draw_map(drops, red_mv, args.bin, map_path, args.zoom)
            print(f"ir_map: {name} {net} worst {peak * 1000:.2f} mV at the run's power, "
                  f"{scaled_pct:.2f}% at {PEAK_SCALE} times, map {map_path} (red from {red_mv:.2f} mV at {PEAK_SCALE} times)")

    names = [name for name, _ in args.level]
    if len(names) > 1:
        status = 0
        for net in ("VDD", "VSS"):
            total = sum(worst[(name, net)] for name in names) * PEAK_SCALE / SUPPLY_V * 100
            verdict = "within" if total <= FLAT_LIMIT_PCT else "over"
            print(f"ir_map: flat {net} (sum of the levels' worst) {total:.2f}% at {PEAK_SCALE} times peak, {verdict} {FLAT_LIMIT_PCT}%")
            if total > FLAT_LIMIT_PCT:
                status = 1
        if status:
            print("IR MAP FAIL")
            sys.exit(1)
    print("IR MAP PASS")


if __name__ == "__main__":
    main()
