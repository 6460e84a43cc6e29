#!/usr/bin/env python3
"""Picture of a rail's static drop: ir_map.py VOLTAGE.csv OUT.png [--sources SOURCES.txt] [--die W H]

Each pixel is the worst drop of the cells whose supply pin lies in its 0.5 um square, on one fixed
scale from 0 (blue) through 1% (green) and 1.5% (yellow) to 2% of 0.7 V (red); squares over 2% are
magenta and squares without a cell are black. The sources of the solve are white.
"""

import argparse
import csv
import struct
import sys
import zlib

VOLTS = 0.7
LIMIT = 0.02
PIXEL_UM = 0.5


def colour(fraction):
    if fraction > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (0, 0, 160)), (0.5, (0, 200, 0)), (0.75, (240, 240, 0)), (1.0, (230, 0, 0))]
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a[i] + (b[i] - a[i]) * t) for i in range(3))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage")
    parser.add_argument("png")
    parser.add_argument("--sources")
    parser.add_argument("--die", nargs=2, type=float, default=(160.92, 108.0))
    arguments = parser.parse_args()
    width = int(arguments.die[0] / PIXEL_UM) + 1
    height = int(arguments.die[1] / PIXEL_UM) + 1
    worst = [[None] * width for _ in range(height)]
    count = 0
    ground = None
    with open(arguments.voltage) as file:
        for row in csv.DictReader(file):
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            if ground is None:
                ground = row["Terminal"] == "VSS"
            drop = volts if ground else VOLTS - volts
            column, line = int(x / PIXEL_UM), height - 1 - int(y / PIXEL_UM)
            if 0 <= column < width and 0 <= line < height:
                if worst[line][column] is None or drop > worst[line][column]:
                    worst[line][column] = drop
            count += 1
    if count == 0:
        sys.exit(f"ir_map: FAIL, no cells in {arguments.voltage}")
    pixels = [[(0, 0, 0) if drop is None else colour(drop / (VOLTS * LIMIT)) for drop in line] for line in worst]
    if arguments.sources:
        with open(arguments.sources) as file:
            for line in file:
                values = line.split()
                if len(values) != 5:
                    sys.exit(f"ir_map: FAIL, unread source line: {line.strip()}")
                # LAYER X1 Y1 X2 Y2 in database units of 1 nm
                x = (float(values[1]) + float(values[3])) / 2000
                y = (float(values[2]) + float(values[4])) / 2000
                column, row = int(x / PIXEL_UM), height - 1 - int(y / PIXEL_UM)
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        if 0 <= column + dx < width and 0 <= row + dy < height:
                            pixels[row + dy][column + dx] = (255, 255, 255)
    write_png(arguments.png, width, height, [[value for pixel in line for value in pixel] for line in pixels])
    peak = max(drop for line in worst for drop in line if drop is not None)
    print(f"ir_map: {count} cells, worst {peak * 1000:.2f} mV ({peak / VOLTS * 100:.3f}%), {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
