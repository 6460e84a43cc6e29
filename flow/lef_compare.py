#!/usr/bin/env python3
"""Outline and pins of two blocks' abstracts: lef_compare.py [--shorter] BLOCK.lef DERIVATIVE.lef

A scalar pin of the first may stand as bit 0 of a bus of the second. Fails when the outline or any
shared pin's shapes differ; pins that only one abstract has are listed.

With --shorter the derivative may be lower than the block at the same width. Its south pins must
then have the block's shapes, its north pins the block's shapes moved with the north edge, and its
supply pins the block's layers and x extents. Its west pins must stay on the west edge on their
layers, each bus with its bits in the block's order from south to north.
"""
import re
import sys


def read(path):
    text = open(path).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    pins = {}
    for match in re.finditer(r"PIN (\S+)\n(.*?)END \1", text, re.S):
        shapes = re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", match.group(2))
        pins[match.group(1)] = sorted((layer, " ".join(rects.split())) for layer, rects in shapes)
    if not size or not pins:
        sys.exit(f"lef_compare: FAIL, no outline or no pins in {path}")
    return size.groups(), pins


def rects(shapes):
    for layer, text in shapes:
        values = [float(v) for v in re.findall(r"-?[\d.]+", text)]
        for index in range(0, len(values), 4):
            yield layer, tuple(values[index:index + 4])


def shorter(block_size, block, derived_size, derived):
    faults = []
    width, height = (float(v) for v in block_size)
    derived_width, derived_height = (float(v) for v in derived_size)
    if derived_width != width or derived_height > height:
        faults.append(f"outline {' x '.join(derived_size)} is not the block's width at a lower height")
    shift = derived_height - height
    edges = {"south": [], "north": [], "west": [], "supply": []}
    for name, shapes in block.items():
        if name not in derived:
            faults.append(f"{name} missing")
            continue
        boxes = list(rects(shapes))
        if name in ("VDD", "VSS"):
            edge = "supply"
        elif all(box[3] <= 1.0 for _, box in boxes):
            edge = "south"
        elif all(box[1] >= height - 1.0 for _, box in boxes):
            edge = "north"
        elif all(box[0] <= 1.0 for _, box in boxes):
            edge = "west"
        else:
            faults.append(f"{name} lies on no edge that the comparison knows")
            continue
        edges[edge].append(name)
        other = list(rects(derived[name]))
        if edge == "south" and other != boxes:
            faults.append(f"south pin {name} moved or reshaped")
        elif edge == "north" and other != [(layer, (x1, round(y1 + shift, 4), x2, round(y2 + shift, 4)))
                                          for layer, (x1, y1, x2, y2) in boxes]:
            faults.append(f"north pin {name} not moved with the north edge")
        elif edge == "supply" and sorted({(layer, x1, x2) for layer, (x1, _, x2, _) in other}) != \
                sorted({(layer, x1, x2) for layer, (x1, _, x2, _) in boxes}):
            faults.append(f"supply pin {name} has other straps")
        elif edge == "west" and ([layer for layer, _ in other] != [layer for layer, _ in boxes]
                                 or any(box[0] > 1.0 for _, box in other)):
            faults.append(f"west pin {name} left the west edge or its layer")
    buses = {}
    for name in edges["west"]:
        bus = re.match(r"(.*)\[(\d+)\]$", name)
        if bus:
            buses.setdefault(bus.group(1), []).append(name)
    for bus, names in buses.items():
        def order(pins):
            return [name for name in sorted(names, key=lambda name: min(box[1] for _, box in rects(pins[name])))]
        if order(block) != order(derived):
            faults.append(f"bus {bus} has its bits in another order")
    new = sorted(set(derived) - set(block))
    if new:
        faults.append(f"pins that the block does not have: {' '.join(new[:5])}")
    print(f"lef_compare: outline {' x '.join(derived_size)} um against {' x '.join(block_size)} um; "
          f"{len(edges['south'])} south, {len(edges['north'])} north, {len(edges['west'])} west and "
          f"{len(edges['supply'])} supply pins compared, {len(buses)} west buses in order")
    return faults


def main():
    arguments = sys.argv[1:]
    is_shorter = arguments[:1] == ["--shorter"]
    if is_shorter:
        arguments = arguments[1:]
    if len(arguments) != 2:
        sys.exit(__doc__)
    (block_size, block), (derived_size, derived) = read(arguments[0]), read(arguments[1])
    if is_shorter:
        faults = shorter(block_size, block, derived_size, derived)
        if faults:
            print(f"lef_compare: FAIL, {len(faults)}: {'; '.join(faults[:5])}")
            return 1
        print("lef_compare: PASS")
        return 0
    faults = []
    if block_size != derived_size:
        faults.append(f"outline {' x '.join(block_size)} against {' x '.join(derived_size)}")
    matched = {}
    for name in block:
        other = name if name in derived else f"{name}[0]" if f"{name}[0]" in derived else None
        if other is None:
            faults.append(f"{name} missing")
        elif block[name] != derived[other]:
            faults.append(f"{name} moved or reshaped as {other}")
        else:
            matched[name] = other
    new = sorted(set(derived) - set(matched.values()))
    print(f"lef_compare: outline {' x '.join(derived_size)} um, {len(matched)} of {len(block)} pins of the block "
          f"in the same shapes ({sum(1 for name in matched if name != matched[name])} as bit 0 of a bus), "
          f"new pins: {' '.join(new) or 'none'}")
    if faults:
        print(f"lef_compare: FAIL, {len(faults)}: {'; '.join(faults[:5])}")
        return 1
    print("lef_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
