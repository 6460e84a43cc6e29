#!/usr/bin/env python3
"""Overflowing gcells of a global-route congestion report, by region of the floorplan.

Usage: congestion_regions.py CONGESTION.rpt PLACED.def MACRO.lef [--channel UM] [--halo UM] [--end UM]

A gcell counts once however many layers or directions overflow in it; the tracks column adds
up the overflow of every entry. The regions are the crossbar's rows west of the
westmost column's channel, the ends of each column (its halo and channel included, within
--end um of the column's south or north edge), and the rest of the core.
"""
import argparse
import re
import sys


def read_columns(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)
    if section is None:
        sys.exit(f"congestion_regions: {path} has no components")
    macros = []
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (fakeregfile_\S+)\s.*?\+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \)", section.group(0), re.M):
        macros.append((name, float(x) / units, float(y) / units))
    if len(macros) != 9:
        sys.exit(f"congestion_regions: expected 9 macros in {path}, found {len(macros)}")
    return macros


def macro_size(path):
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", open(path).read(), re.M)
    if size is None:
        sys.exit(f"congestion_regions: no SIZE in {path}")
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_path")
    parser.add_argument("lef")
    parser.add_argument("--channel", type=float, default=16.2)
    parser.add_argument("--halo", type=float, default=1.08)
    parser.add_argument("--end", type=float, default=10.8)
    args = parser.parse_args()

    macros = read_columns(args.def_path)
    width, height = macro_size(args.lef)
    columns = {}
    for name, x, y in macros:
        column = re.search(r"u_copy_([abc])", name)
        if column is None:
            sys.exit(f"congestion_regions: macro {name} belongs to no copy")
        box = columns.setdefault(column.group(1), [x, y, x + width, y + height])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + width), max(box[3], y + height)
    crossbar_east = min(box[0] for box in columns.values()) - args.halo - args.channel

    entries = re.findall(r"comment: capacity:\d+ usage:\d+ congestion:(\d+)\s*\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)",
                         open(args.report).read())
    violations = open(args.report).read().count("violation type:")
    if len(entries) != violations:
        sys.exit(f"congestion_regions: read {len(entries)} of {violations} entries of {args.report}")
    gcells = {}
    for congestion, x1, y1, x2, y2 in entries:
        key = (round(float(x1), 3), round(float(y1), 3))
        gcells.setdefault(key, [float(x2), float(y2), 0])
        gcells[key][2] += int(congestion)

    regions = {"whole core": [0, 0], "crossbar rows": [0, 0], "column ends": [0, 0], "elsewhere": [0, 0]}
    ends = {}
    for (x1, y1), (x2, y2, tracks) in gcells.items():
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        regions["whole core"][0] += 1
        regions["whole core"][1] += tracks
        if x < crossbar_east:
            region = "crossbar rows"
        else:
            region = "elsewhere"
            for column, (cx1, cy1, cx2, cy2) in sorted(columns.items()):
                if cx1 - args.halo - args.channel <= x <= cx2 + args.halo:
                    if y <= cy1 + args.end:
                        key = f"{column} south"
                    elif y >= cy2 - args.end:
                        key = f"{column} north"
                    else:
                        break
                    region = "column ends"
                    ends.setdefault(key, [0, 0])
                    ends[key][0] += 1
                    ends[key][1] += tracks
                    break
        regions[region][0] += 1
        regions[region][1] += tracks

    print(f"congestion: crossbar rows west of x = {crossbar_east:.2f} um, column ends within {args.end:g} um")
    for name, (count, tracks) in regions.items():
        print(f"{name:14s} {count:4d} gcells {tracks:4d} tracks")
    for name, (count, tracks) in sorted(ends.items()):
        print(f"  column {name:8s} {count:4d} gcells {tracks:4d} tracks")


if __name__ == "__main__":
    main()
