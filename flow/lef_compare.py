#!/usr/bin/env python3
"""Outline and pins of two blocks' abstracts: lef_compare.py BLOCK.lef DERIVATIVE.lef

A scalar pin of the first may stand as bit 0 of a bus of the second. Fails when the outline or any
shared pin's shapes differ; pins that only one abstract has are listed.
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


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    (block_size, block), (derived_size, derived) = read(sys.argv[1]), read(sys.argv[2])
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
