#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF or a Verilog netlist."""

import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 32.0
CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def masters(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path} has no COMPONENTS section")
        found = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
        if len(found) != int(section.group(1)):
            raise ValueError(f"{path}: {len(found)} components read, {section.group(1)} declared")
        return found
    found = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)
    return [name for name in found if name not in ("module", "input", "output", "wire", "inout")]


def main():
    path = sys.argv[1]
    try:
        names = masters(path)
    except (OSError, ValueError) as error:
        print(f"cell_mix: FAIL, {error}")
        return 1

    vts = Counter()
    physical = 0
    macros = Counter()
    for name in names:
        match = CELL.match(name)
        if not match:
            macros[name] += 1
        elif PHYSICAL.match(name):
            physical += 1
        else:
            vts[VT_NAMES[match.group(1)]] += 1
    cells = sum(vts.values())
    if cells == 0:
        print(f"cell_mix: FAIL, no standard cell in {path}")
        return 1

    share = 100.0 * vts["SLVT"] / cells
    print("threshold  cells   share")
    for vt, count in sorted(vts.items()):
        print(f"{vt:9s}  {count:6d}  {100.0 * count / cells:5.1f}%")
    print(f"left out: {physical} tap, fill and decap cells; macros {dict(macros)}")
    verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
    print(f"cell_mix: {verdict}, SLVT {vts['SLVT']} of {cells} standard cells ({share:.2f}%, limit {SLVT_LIMIT_PCT:.0f}%) in {path}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
