#!/usr/bin/env python3
"""Picture of the overflowing gcells of a global-route congestion report over the floorplan.

Usage: congestion_picture.py CONGESTION.rpt LAYOUT.def MACRO.lef OUT.png [--width PIXELS]

Macros are grey, standard-cell rows black, and each overflowing gcell is drawn from yellow (one
track over) to red (four or more), whatever its layer, one pixel larger all round.
"""
import argparse
import re
import struct
import sys
import zlib

sys.path.insert(0, __import__("os").path.dirname(__import__("os").path.abspath(__file__)))
from congestion_regions import macro_size, read_columns  # noqa: E402


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_path")
    parser.add_argument("lef")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    scale = args.width / (die[2] - die[0])
    width, height = args.width, int(round((die[3] - die[1]) * scale))
    pixels = bytearray([40, 40, 40] * width * height)

    def fill(x1, y1, x2, y2, colour):
        left, right = int((x1 - die[0]) * scale), int(round((x2 - die[0]) * scale))
        top, bottom = int((die[3] - y2) * scale), int(round((die[3] - y1) * scale))
        for y in range(max(top, 0), min(max(bottom, top + 1), height)):
            for x in range(max(left, 0), min(max(right, left + 1), width)):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    core = re.search(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    for x, y, count, step in rows:
        x, y = float(x) / units, float(y) / units
        fill(x, y, x + int(count) * float(step) / units, y + 0.27, (0, 0, 0))
    macro_width, macro_height = macro_size(args.lef)
    for _, x, y in read_columns(args.def_path):
        fill(x, y, x + macro_width, y + macro_height, (150, 150, 150))

    entries = re.findall(r"comment: capacity:\d+ usage:\d+ congestion:(\d+)\s*\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)",
                         open(args.report).read())
    worst = {}
    for congestion, x1, y1, x2, y2 in entries:
        key = tuple(float(v) for v in (x1, y1, x2, y2))
        worst[key] = worst.get(key, 0) + int(congestion)
    # a gcell is about 3 pixels wide; each is drawn with a pixel's margin so that single ones show
    margin = 1.0 / scale
    for (x1, y1, x2, y2), tracks in worst.items():
        level = min(max(tracks, 1), 4)
        fill(x1 - margin, y1 - margin, x2 + margin, y2 + margin, (255, int(255 - 255 * (level - 1) / 3), 0))
    write_png(args.png, width, height, pixels)
    print(f"congestion_picture: {len(worst)} gcells over capacity drawn in {args.png}")


if __name__ == "__main__":
    main()
