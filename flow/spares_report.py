#!/usr/bin/env python3
"""Spare cells of a layout by kind and group, and the largest distance from a logic cell to each kind.

Distances run between cell centres. Logic cells are all standard cells but the spares, their tie
cells, taps, fillers and decaps. A group is named by its grid row and column (spare_rR_cC_...).
"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_r(\d+)_c(\d+)_(\w+?)(?:_(\d+))?$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", Path(path).read_text(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-distance", type=float, default=25.0)
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        print(f"spares: FAIL, no COMPONENTS in {arguments.def_file}")
        return 1
    sizes = lef_sizes(arguments.lef)
    components = COMPONENT.findall(section.group(2))
    declared = int(section.group(1))
    placed = len(components)

    spares = defaultdict(list)
    by_group = defaultdict(Counter)
    statuses = Counter()
    logic = []
    unknown = set()
    for name, master, status, x, y, orient in components:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        centre = (int(x) / units + width / 2, int(y) / units + height / 2)
        match = SPARE.match(name)
        if match:
            kind = match.group(3)
            group = f"r{match.group(1)}_c{match.group(2)}"
            statuses[status] += 1
            by_group[group][kind] += 1
            if kind not in ("tielo", "tiehi"):
                spares[kind].append((centre, name))
        elif not PHYSICAL.match(master) and master.endswith(("_L", "_SL", "_R")):
            logic.append(centre)

    print(f"spares: {sum(len(v) for v in spares.values())} spare cells and "
          f"{sum(g['tielo'] + g['tiehi'] for g in by_group.values())} tie cells in {len(by_group)} groups, "
          f"{len(logic)} logic cells; {placed} of {declared} components placed")
    kinds = sorted(spares, key=lambda kind: (-len(spares[kind]), kind))

    print("\nSpares by kind and group\n")
    header = f"{'group':8s} {'centre (um)':>14s} " + " ".join(f"{kind[:9]:>9s}" for kind in kinds)
    print(header)
    for group in sorted(by_group, key=lambda g: tuple(int(n) for n in re.findall(r"\d+", g))):
        points = [c for kind in kinds for c, n in spares[kind] if n.startswith(f"spare_{group}_")]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        print(f"{group:8s} {f'{cx:.1f}, {cy:.1f}':>14s} " + " ".join(f"{by_group[group][kind]:9d}" for kind in kinds))
    print(f"{'all':8s} {'':>14s} " + " ".join(f"{len(spares[kind]):9d}" for kind in kinds))

    print(f"\nLargest distance from a logic cell to the nearest spare of each kind (limit {arguments.max_distance:.0f} um)\n")
    print(f"{'kind':16s} {'spares':>6s} {'largest um':>10s}  logic cell at (um)")
    failed = []
    for kind in kinds:
        points = [c for c, _ in spares[kind]]
        worst = 0.0
        worst_at = None
        for lx, ly in logic:
            nearest = min((lx - px) ** 2 + (ly - py) ** 2 for px, py in points)
            if nearest > worst:
                worst = nearest
                worst_at = (lx, ly)
        worst = math.sqrt(worst)
        print(f"{kind:16s} {len(points):6d} {worst:10.1f}  {worst_at[0]:.1f}, {worst_at[1]:.1f}")
        if worst > arguments.max_distance:
            failed.append(f"{kind} {worst:.1f} um")

    faults = []
    if unknown:
        faults.append(f"masters without a LEF size: {', '.join(sorted(unknown))}")
    if placed != declared:
        faults.append(f"{declared - placed} components without a placement")
    if statuses.get("PLACED"):
        faults.append(f"{statuses['PLACED']} spare or tie cells not fixed")
    if not spares:
        faults.append("no spare cells")
    if failed:
        faults.append("beyond the limit: " + ", ".join(failed))
    if faults:
        print("spares: FAIL, " + "; ".join(faults))
        return 1
    print("spares: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
