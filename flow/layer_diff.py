#!/usr/bin/env python3
"""Wires and vias of two DEFs of one block compared layer by layer, and the nets whose routes differ.

Each net's routing is read as a set of segments from the NETS and SPECIALNETS sections. A layer
has changed where a net gained or lost a wire on it, or a via with a cut or a pad on it (the via
definitions of the DEF, and VIAnm of the technology as Mn, Vn and Mm).
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def via_layers(text):
    layers = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section.group(1), re.M | re.S):
            found = re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", body)
            stack = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            if stack:
                found += list(stack.groups())
            layers[name] = sorted(set(found))
    return layers


def routes(text, section_name):
    section = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.M | re.S)
    nets = defaultdict(set)
    if not section:
        return nets
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        net = head.group(1)
        for wire in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\n\s*NEW\s+", statement)[1:]:
            wire = " ".join(wire.split())
            wire = re.split(r"\s\+\s*(?:USE|SHAPE\s+\w+\s*$|PROPERTY)", wire)[0]
            if wire:
                nets[net].add(wire)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--nets", help="file for the names of the nets whose routes differ")
    arguments = parser.parse_args()
    texts = [Path(path).read_text() for path in (arguments.base, arguments.changed)]
    vias = via_layers(texts[0])
    vias.update(via_layers(texts[1]))

    changed_layers = defaultdict(lambda: [0, 0])
    changed_nets = set()
    for section in ("NETS", "SPECIALNETS"):
        before, after = routes(texts[0], section), routes(texts[1], section)
        for net in set(before) | set(after):
            lost = before.get(net, set()) - after.get(net, set())
            gained = after.get(net, set()) - before.get(net, set())
            if not lost and not gained:
                continue
            changed_nets.add((section, net))
            for index, wires in ((0, lost), (1, gained)):
                for wire in wires:
                    tokens = wire.split()
                    layers = set()
                    if wire.count("(") >= 2:
                        layers.add(tokens[0])
                    for token in tokens:
                        fixed = re.match(r"^VIA(\d)(\d)$", token)
                        if token in vias:
                            layers.update(vias[token])
                        elif fixed:
                            layers.update({f"M{fixed.group(1)}", f"V{fixed.group(1)}", f"M{fixed.group(2)}"})
                    for layer in layers:
                        changed_layers[layer][index] += 1

    print(f"layer_diff: {len(changed_nets)} nets with other routes "
          f"({sum(1 for s, _ in changed_nets if s == 'SPECIALNETS')} special)")
    print(f"{'layer':8s} {'shapes lost':>12s} {'shapes new':>11s}")
    for layer in sorted(changed_layers, key=lambda name: (re.sub(r'\d', '', name), int(re.sub(r'\D', '', name) or 0))):
        lost, gained = changed_layers[layer]
        print(f"{layer:8s} {lost:12d} {gained:11d}")
    print("layers changed: " + " ".join(sorted(changed_layers)))
    if arguments.nets:
        Path(arguments.nets).write_text("".join(f"{net}\n" for _, net in sorted(changed_nets)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
