#!/usr/bin/env python3
"""Supply mesh change on a routed layout: the plan of shapes to remove and add, from its DEF.

usage: mesh_plan.py START.def PLAN --tech-lef TECH.lef [--dense-column u_copy_c] [--report FILE]

The M8 straps of both rails and their V7 and V8 arrays are replaced by straps of MESH_WIDTH every
MESH_PITCH per rail, with a V8 array at every crossing of an M8 and an M9 strap of one rail and a
V7 array at every crossing of an M8 and an M7 strap of one rail. Each array is cut to the overlap
of its two straps, so its shapes lie inside them and need no room of their own. Over the macros of
a dense column, M6 and M7 straps are added where no signal shape of that layer comes within
CLEARANCE, each joined to the grid by the arrays at its crossings.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# the shorter-outline derivative's M8 (0.75 um every 2.5 um per rail, 0.5 um apart), with
# VSS centred on the same lines as the released straps of VSS
MESH_WIDTH = 750
MESH_GAP = 500
MESH_PITCH = 2500
# over a dense column: M6 pairs every 1.5 um, M7 pairs every 1.28 um, 0.288 um wide, as in vxu_c
DENSE_M6_PITCH = 1500
DENSE_M6_GAP = 96
DENSE_M7_PITCH = 1280
DENSE_M7_GAP = 352
DENSE_WIDTH = 288
DENSE_OFFSET = 300
DENSE_HALO = 1080
# room kept to any other shape of the layer: more than M6's and M7's spacing of 0.072 um for wide
# wires and their end-of-line rules
CLEARANCE = 100
# the shortest dense strap piece worth adding
MIN_PIECE = 2600


def box_overlap(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def is_box(box):
    return box[0] < box[2] and box[1] < box[3]


class Layout:
    def __init__(self, path, tech_lef):
        self.tech_vias = {}
        lef = Path(tech_lef).read_text()
        for name, body in re.findall(r"^VIA (\S+) Default(.*?)^END \1", lef, re.M | re.S):
            pads = []
            for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body):
                for values in re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", rects):
                    pads.append((layer, tuple(round(float(v) * 1000) for v in values)))
            self.tech_vias[name] = pads
        if "VIA67" not in self.tech_vias:
            sys.exit(f"mesh_plan: FAIL, no vias read from {tech_lef}")
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        if self.units != 1000:
            sys.exit(f"mesh_plan: FAIL, {self.units} DEF units a micron, the plan counts in nanometres")
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) for v in die.groups())
        rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
        if not rows:
            sys.exit("mesh_plan: FAIL, no rows in the start")
        # core: the rows' extent, with the die's margin above the last row
        margin = min(y for x, y in rows) - self.die[1]
        self.core = (min(x for x, y in rows), min(y for x, y in rows), self.die[2] - margin, self.die[3] - margin)
        self.via_defs = self.read_vias(text)
        self.macros = {}
        components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(fakeregfile\w+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
            self.macros[name] = (master, int(x), int(y))
        self.supply = self.read_special(text)
        self.signal = self.read_signal(text)

    @staticmethod
    def read_vias(text):
        """Pad and cut rectangles of each via of the DEF, in its own frame."""
        vias = {}
        section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
            shapes = []
            for layer, x1, y1, x2, y2 in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
                shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
            rule = re.search(r"CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                             r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)", body)
            if rule:
                cx, cy, bottom, cut, top, sx, sy, bx, by, tx, ty, rows, cols = rule.groups()
                cx, cy, sx, sy, bx, by, tx, ty, rows, cols = map(int, (cx, cy, sx, sy, bx, by, tx, ty, rows, cols))
                width = cols * cx + (cols - 1) * sx
                height = rows * cy + (rows - 1) * sy
                shapes.append((bottom, (-width // 2 - bx, -height // 2 - by, width // 2 + bx, height // 2 + by)))
                shapes.append((top, (-width // 2 - tx, -height // 2 - ty, width // 2 + tx, height // 2 + ty)))
                shapes.append((cut, (-width // 2, -height // 2, width // 2, height // 2)))
                vias[name] = {"shapes": shapes, "rule": (cx, cy, sx, sy, bx, by, tx, ty, bottom, cut, top)}
            elif shapes:
                vias[name] = {"shapes": shapes, "rule": None}
            else:
                sys.exit(f"mesh_plan: FAIL, via {name} has no shapes that the plan can read")
        return vias

    def read_special(self, text):
        section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
        shapes = defaultdict(list)
        for statement in section.split(";"):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if not head:
                if statement.strip():
                    sys.exit(f"mesh_plan: FAIL, unread SPECIALNETS text: {statement.strip()[:80]}")
                continue
            net = head.group(1)
            for part in re.split(r"\+\s*ROUTED\s+|\n\s*NEW\s+", statement)[1:]:
                part = " ".join(part.split())
                wire = re.match(r"(M\d) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)$", part)
                via = re.match(r"(M\d) 0 \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) (\S+)$", part)
                if wire:
                    layer, width, shape, x1, y1, x2, y2 = wire.groups()
                    x1, y1, width = int(x1), int(y1), int(width)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    half = width // 2
                    if y1 == y2:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    elif x1 == x2:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        sys.exit(f"mesh_plan: FAIL, a diagonal supply wire: {part[:80]}")
                    shapes[net].append(("wire", layer, box, shape))
                elif via:
                    layer, shape, x, y, name = via.groups()
                    if name not in self.via_defs:
                        sys.exit(f"mesh_plan: FAIL, supply via {name} is not defined in the DEF")
                    shapes[net].append(("via", name, (int(x), int(y)), shape))
                else:
                    # the rest of the statement's head (+ USE POWER and the like) carries no shape
                    if re.search(r"\(", part):
                        sys.exit(f"mesh_plan: FAIL, unread supply route: {part[:80]}")
        return shapes

    def read_signal(self, text):
        """Signal shapes on M5 to M8 (wires and via pads), as boxes by layer."""
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
        boxes = defaultdict(list)
        width = {"M5": 24, "M6": 32, "M7": 32, "M8": 40}
        fixed = self.tech_vias
        for statement in section.split(";"):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if not head:
                continue
            for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\s+|\n\s*NEW\s+", statement)[1:]:
                tokens = part.split()
                if not tokens or tokens[0] not in ("M5", "M6", "M7", "M8", "M9", "M4", "M3", "M2", "M1"):
                    continue
                layer = tokens[0]
                points = []
                via = None
                position = 1
                while position < len(tokens):
                    token = tokens[position]
                    if token == "(":
                        x, y = tokens[position + 1], tokens[position + 2]
                        ext = tokens[position + 3] if tokens[position + 3] != ")" else None
                        px = points[-1][0] if x == "*" else int(x)
                        py = points[-1][1] if y == "*" else int(y)
                        points.append((px, py))
                        position += 4 if ext is None else 5
                    elif token == "RECT":
                        position += 9
                    elif token in self.via_defs or re.match(r"^VIA\d\d", token):
                        via = token
                        position += 1
                    else:
                        position += 1
                half = width.get(layer, 0) // 2
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    if layer in width:
                        boxes[layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
                if via and points:
                    x, y = points[-1]
                    if via in self.via_defs:
                        pads = [(l, b) for l, b in self.via_defs[via]["shapes"]]
                    elif via in fixed:
                        pads = fixed[via]
                    else:
                        sys.exit(f"mesh_plan: FAIL, unknown signal via {via}")
                    for pad_layer, (a, b, c, d) in pads:
                        boxes[pad_layer].append((x + a, y + b, x + c, y + d))
        return boxes


def strap_lines(layer_boxes, layer):
    return [box for kind, name, box, shape in layer_boxes if kind == "wire" and name == layer]


def array(rule, overlap, name_prefix):
    """The largest array of a base via's rule inside an overlap of two straps, or None."""
    cx, cy, sx, sy, bx, by, tx, ty, bottom, cut, top = rule
    width = overlap[2] - overlap[0] - 2 * max(bx, tx)
    height = overlap[3] - overlap[1] - 2 * max(by, ty)
    cols = (width + sx) // (cx + sx)
    rows = (height + sy) // (cy + sy)
    if cols < 1 or rows < 1:
        return None
    array_width = cols * cx + (cols - 1) * sx
    array_height = rows * cy + (rows - 1) * sy
    name = f"{name_prefix}_{cols}x{rows}"
    shapes = [
        (bottom, (-array_width // 2 - bx, -array_height // 2 - by, array_width - array_width // 2 + bx, array_height - array_height // 2 + by)),
        (top, (-array_width // 2 - tx, -array_height // 2 - ty, array_width - array_width // 2 + tx, array_height - array_height // 2 + ty)),
    ]
    for col in range(cols):
        for row in range(rows):
            x = -array_width // 2 + col * (cx + sx)
            y = -array_height // 2 + row * (cy + sy)
            shapes.append((cut, (x, y, x + cx, y + cy)))
    centre = ((overlap[0] + overlap[2]) // 2, (overlap[1] + overlap[3]) // 2)
    return name, shapes, centre


def free_pieces(span, fixed_low, fixed_high, obstacles, along):
    """Pieces of [span] along one axis left by obstacles that cross the strap's band."""
    cuts = sorted((b[along] - CLEARANCE, b[along + 2] + CLEARANCE) for b in obstacles)
    pieces = []
    start = span[0]
    for low, high in cuts:
        if high <= start:
            continue
        if low >= span[1]:
            break
        if low > start:
            pieces.append((start, low))
        start = max(start, high)
    if start < span[1]:
        pieces.append((start, span[1]))
    return [piece for piece in pieces if piece[1] - piece[0] >= MIN_PIECE]


def macro_size(tech_lef, master):
    lef = Path(tech_lef).parent / f"{master}.lef"
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read_text())
    if not size:
        sys.exit(f"mesh_plan: FAIL, no size in {lef}")
    return round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)


def supply_boxes(layout, layer):
    """Every supply shape on a layer: straps and via pads of both rails."""
    boxes = []
    for net, shapes in layout.supply.items():
        for kind, name, where, shape in shapes:
            if kind == "wire" and name == layer:
                boxes.append(where)
            elif kind == "via":
                for pad_layer, (a, b, c, d) in layout.via_defs[name]["shapes"]:
                    if pad_layer == layer:
                        boxes.append((where[0] + a, where[1] + b, where[0] + c, where[1] + d))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("plan")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--dense-column", action="append", default=[])
    parser.add_argument("--report")
    arguments = parser.parse_args()
    layout = Layout(arguments.start, arguments.tech_lef)
    lines = []
    report = []
    via_defs = {}

    def define(name, shapes):
        if name not in via_defs:
            via_defs[name] = shapes
            lines.append(f"via {name} " + " ".join(f"{layer} {b[0]} {b[1]} {b[2]} {b[3]}" for layer, b in shapes))

    # rules of the base's own V7 and V8 arrays
    rules = {}
    for name, via in layout.via_defs.items():
        if via["rule"] and via["rule"][9] in ("V7", "V8"):
            rules.setdefault(via["rule"][9], via["rule"])
    if set(rules) != {"V7", "V8"}:
        sys.exit("mesh_plan: FAIL, the start has no V7 or no V8 array to take the rule from")

    nets = ("VDD", "VSS")
    m8_old = {net: strap_lines(layout.supply[net], "M8") for net in nets}
    m7 = {net: strap_lines(layout.supply[net], "M7") for net in nets}
    m9 = {net: strap_lines(layout.supply[net], "M9") for net in nets}
    removed = {net: defaultdict(int) for net in nets}
    for net in nets:
        for kind, name, where, shape in layout.supply[net]:
            if kind == "wire" and name == "M8":
                removed[net]["M8 wires"] += 1
            elif kind == "via" and layout.via_defs[name]["rule"] and layout.via_defs[name]["rule"][9] in ("V7", "V8"):
                removed[net][layout.via_defs[name]["rule"][9] + " arrays"] += 1
    lines.append("remove wires M8")
    lines.append("remove vias V7 V8")

    # new M8 straps: VSS on the released VSS lines, VDD between, each rail every MESH_PITCH
    vss_centre = min((box[1] + box[3]) // 2 for box in m8_old["VSS"])
    spans = {net: (min(b[0] for b in m8_old[net]), max(b[2] for b in m8_old[net])) for net in nets}
    m8_new = {net: [] for net in nets}
    offsets = {"VSS": 0, "VDD": MESH_WIDTH + MESH_GAP}
    bottom, top = layout.core[1], layout.core[3]
    for net in nets:
        centre = vss_centre + offsets[net]
        while centre - MESH_PITCH - MESH_WIDTH // 2 >= bottom:
            centre -= MESH_PITCH
        while centre + MESH_WIDTH // 2 <= top:
            box = (spans[net][0], centre - MESH_WIDTH // 2, spans[net][1], centre + MESH_WIDTH // 2)
            m8_new[net].append(box)
            centre += MESH_PITCH
        for box in m8_new[net]:
            lines.append(f"wire {net} M8 {box[0]} {box[1]} {box[2]} {box[3]}")

    # V8 at every crossing with an M9 strap, V7 at every crossing with an M7 strap, of one rail
    counts = {net: defaultdict(int) for net in nets}
    for net in nets:
        for strap in m8_new[net]:
            for layer, others, prefix in (("V8", m9[net], "mesh_v8"), ("V7", m7[net], "mesh_v7")):
                for other in others:
                    overlap = box_overlap(strap, other)
                    if not is_box(overlap):
                        continue
                    counts[net][f"{layer} crossings"] += 1
                    made = array(rules[layer], overlap, prefix)
                    if made is None:
                        counts[net][f"{layer} crossings too small for an array"] += 1
                        continue
                    name, shapes, centre = made
                    define(name, shapes)
                    lines.append(f"place {net} {name} {centre[0]} {centre[1]}")
                    counts[net][f"{layer} arrays"] += 1

    # denser M6 and M7 over the macros of the dense columns
    dense = {net: {"M6": [], "M7": []} for net in nets}
    for column in arguments.dense_column:
        regions = []
        for name, (master, x, y) in sorted(layout.macros.items()):
            if f".{column}." in f".{name}":
                width, height = macro_size(arguments.tech_lef, master)
                regions.append((max(x - DENSE_HALO, layout.core[0]), max(y - DENSE_HALO, layout.core[1]),
                                min(x + width + DENSE_HALO, layout.core[2]), min(y + height + DENSE_HALO, layout.core[3])))
        if not regions:
            sys.exit(f"mesh_plan: FAIL, no macro of column {column}")
        # one region for the column, since the halos of its stacked macros overlap
        regions = [(min(r[0] for r in regions), min(r[1] for r in regions), max(r[2] for r in regions), max(r[3] for r in regions))]
        for layer, pitch, gap, along in (("M6", DENSE_M6_PITCH, DENSE_M6_GAP, 0), ("M7", DENSE_M7_PITCH, DENSE_M7_GAP, 1)):
            tried = kept = 0
            for region in regions:
                across = 1 - along
                start = region[across] + DENSE_OFFSET
                while start + 2 * DENSE_WIDTH + gap <= region[across + 2]:
                    for net, shift in (("VDD", 0), ("VSS", DENSE_WIDTH + gap)):
                        low = start + shift
                        band = (low, low + DENSE_WIDTH)
                        span = (region[along], region[along + 2])
                        obstacles = [b for b in layout.signal[layer] + supply_boxes(layout, layer)
                                     if b[across] < band[1] + CLEARANCE and b[across + 2] > band[0] - CLEARANCE
                                     and b[along] < span[1] + CLEARANCE and b[along + 2] > span[0] - CLEARANCE]
                        tried += 1
                        for piece in free_pieces(span, band[0], band[1], obstacles, along):
                            box = (piece[0], band[0], piece[1], band[1]) if along == 0 else (band[0], piece[0], band[1], piece[1])
                            dense[net][layer].append(box)
                            kept += 1
                    start += pitch
            report.append(f"dense {layer} over {column}: {kept} strap pieces from {tried} straps tried")

    # joins of the dense straps: V5 to the macro grid's M5, V6 between M6 and M7, V7 to M8; a
    # strap piece with no join is left out
    # the grid's own arrays, named by the widths of the two straps that they join
    base_vias = {}
    for name in layout.via_defs:
        match = re.match(r"via(\d)_\d_(\d+)_(\d+)_", name)
        if match:
            base_vias.setdefault((f"V{match.group(1)}", int(match.group(2)), int(match.group(3))), name)
    m5 = {net: strap_lines(layout.supply[net], "M5") for net in nets}
    m6 = {net: strap_lines(layout.supply[net], "M6") for net in nets}
    for net in nets:
        joins = []
        for box in dense[net]["M6"]:
            found = []
            for other in m5[net]:
                overlap = box_overlap(box, other)
                if is_box(overlap) and overlap[2] - overlap[0] == other[2] - other[0] and overlap[3] - overlap[1] == DENSE_WIDTH:
                    name = base_vias.get(("V5", other[2] - other[0], DENSE_WIDTH))
                    if name:
                        found.append((name, overlap))
            for other in m7[net] + dense[net]["M7"]:
                overlap = box_overlap(box, other)
                if is_box(overlap) and overlap[2] - overlap[0] == DENSE_WIDTH and overlap[3] - overlap[1] == DENSE_WIDTH:
                    found.append((base_vias[("V6", DENSE_WIDTH, DENSE_WIDTH)], overlap))
            joins.append((box, "M6", found))
        for box in dense[net]["M7"]:
            found = []
            for other in m6[net]:
                overlap = box_overlap(box, other)
                if is_box(overlap) and overlap[2] - overlap[0] == DENSE_WIDTH and overlap[3] - overlap[1] == DENSE_WIDTH:
                    found.append((base_vias[("V6", DENSE_WIDTH, DENSE_WIDTH)], overlap))
            for other in m8_new[net]:
                overlap = box_overlap(box, other)
                if is_box(overlap):
                    made = array(rules["V7"], overlap, "mesh_v7")
                    if made:
                        define(made[0], made[1])
                        found.append((made[0], overlap))
            joins.append((box, "M7", found))
        placed = set()
        for box, layer, found in joins:
            if not found:
                counts[net][f"dense {layer} pieces left out, no join"] += 1
                continue
            lines.append(f"wire {net} {layer} {box[0]} {box[1]} {box[2]} {box[3]}")
            counts[net][f"dense {layer} straps"] += 1
            for name, overlap in found:
                centre = ((overlap[0] + overlap[2]) // 2, (overlap[1] + overlap[3]) // 2)
                if (name, centre) in placed:
                    continue
                placed.add((name, centre))
                lines.append(f"place {net} {name} {centre[0]} {centre[1]}")
                counts[net][f"dense {name[:5]} joins"] += 1

    for net in nets:
        report.append(f"{net}: removed " + ", ".join(f"{count} {what}" for what, count in sorted(removed[net].items())))
        report.append(f"{net}: {len(m8_new[net])} M8 straps, " + ", ".join(f"{count} {what}" for what, count in sorted(counts[net].items())))
    Path(arguments.plan).write_text("\n".join(lines) + "\n")
    text = "\n".join(f"mesh_plan: {line}" for line in report)
    print(text)
    if arguments.report:
        Path(arguments.report).write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
