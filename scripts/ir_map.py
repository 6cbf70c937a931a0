#!/usr/bin/env python3
"""IR drop maps at 1.25 times peak power"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SUPPLY_V = 0.7
PEAK_SCALE = 1.25
PANEL_PX = 170
EMPTY = (235, 235, 235)

# 5 x 7 glyphs of the scale's labels
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11000 11001 00010 00100 01000 10011 00011",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100", "S": "01111 10000 10000 01110 00001 00001 11110",
    "x": "00000 00000 10001 01010 00100 01010 10001", " ": "00000 00000 00000 00000 00000 00000 00000",
}


def fail(message):
    print(f"ir_map: {message}")
    print("IR MAP FAIL")
    sys.exit(1)


def read_drops(path, net):
    if not path.is_file():
        fail(f"no {path}")
    points = []
    with path.open() as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except ValueError:
                fail(f"unparsed line in {path}: {row}")
    if not points:
        fail(f"{path} holds no node")
    data = np.array(points)
    drops = SUPPLY_V - data[:, 2] if net == "VDD" else data[:, 2]
    return data[:, 0], data[:, 1], drops


def colours(fraction):
    # dark blue through green and yellow to red
    stops = np.array([0.0, 0.35, 0.7, 1.0])
    table = np.array([(20, 20, 90), (30, 150, 80), (240, 220, 40), (220, 30, 30)], dtype=float)
    return np.stack([np.interp(fraction, stops, table[:, channel]) for channel in range(3)], axis=-1).astype(np.uint8)


def text(image, x, y, string, size=2, rgb=(0, 0, 0)):
    for character in string:
        for row, bits in enumerate(GLYPHS[character].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = rgb
        x += 6 * size


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(xs, ys, drops, net, width_px, path):
    scaled_mv = drops * 1000 * PEAK_SCALE
    worst = int(np.argmax(scaled_mv))
    top_mv = max(float(scaled_mv[worst]), 1e-3)

    # Bin the nodes, keeping each pixel's worst
    step = xs.max() / width_px
    columns = width_px + 1
    rows = int(ys.max() / step) + 1
    grid = np.full(rows * columns, -1.0)
    cells = (rows - 1 - (ys / step).astype(int)) * columns + (xs / step).astype(int)
    np.maximum.at(grid, cells, scaled_mv)
    grid = grid.reshape(rows, columns)

    # Fill pixels between sparse nodes from their neighbours
    # The top's partitions show only their M7 crossings, a few pixels apart.
    for _ in range(4):
        empty = grid < 0
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-1.0)
        neighbours = np.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid[empty] = neighbours[empty]

    height = max(rows, 260)
    image = np.full((height, columns + PANEL_PX, 3), 255, dtype=np.uint8)
    # Colour by the square root of the drop, so the few hot nodes leave the rest readable
    image[:rows, :columns] = np.where((grid < 0)[..., None], np.array(EMPTY, dtype=np.uint8),
                                      colours(np.sqrt(np.clip(grid / top_mv, 0.0, 1.0))))

    # Mark the worst node with a ring
    centre_x = int(xs[worst] / step)
    centre_y = rows - 1 - int(ys[worst] / step)
    yy, xx = np.mgrid[:rows, :columns]
    distance = np.hypot(yy - centre_y, xx - centre_x)
    image[:rows, :columns][(distance >= 7) & (distance < 10)] = (0, 0, 0)
    image[:rows, :columns][(distance >= 10) & (distance < 12)] = (255, 255, 255)

    # Scale in mV and in % of the supply
    bar_x = columns + 12
    bar_top = 40
    bar_height = height - 60
    text(image, bar_x, 8, f"{net} {PEAK_SCALE}x")
    ramp = colours(np.linspace(1.0, 0.0, bar_height))
    image[bar_top:bar_top + bar_height, bar_x:bar_x + 18] = ramp[:, None, :]
    for tick in range(5):
        fraction = tick / 4
        y = bar_top + int((1 - fraction) * (bar_height - 1))
        image[y, bar_x + 18:bar_x + 24] = (0, 0, 0)
        millivolts = top_mv * fraction ** 2
        text(image, bar_x + 28, max(y - 15, 0), f"{millivolts:.2f} mV", size=1)
        text(image, bar_x + 28, max(y - 6, 0), f"{millivolts / (SUPPLY_V * 10):.2f}%", size=1)
    write_png(path, image)
    return float(scaled_mv[worst]), float(xs[worst]), float(ys[worst])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "IR_DIR"), required=True,
                        help="a map's name and the folder of its run's NET.voltage.csv")
    parser.add_argument("--out", default="runs", help="folder for the maps")
    parser.add_argument("--width", type=int, default=640, help="map width in pixels")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, folder in args.level:
        for net in ("VDD", "VSS"):
            xs, ys, drops = read_drops(Path(folder) / f"{net}.voltage.csv", net)
            map_path = out / f"ir_{name}_{net}.png"
            worst_mv, x, y = draw_map(xs, ys, drops, net, args.width, map_path)
            print(f"ir_map: {name} {net} worst {worst_mv / PEAK_SCALE:.2f} mV at the run's power, "
                  f"{worst_mv:.2f} mV ({worst_mv / (SUPPLY_V * 10):.2f}%) at {PEAK_SCALE} times, at ({x:.2f}, {y:.2f}) um, "
                  f"{len(drops)} nodes, map {map_path}")
    print("IR MAP PASS")


if __name__ == "__main__":
    main()
