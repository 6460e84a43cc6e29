#!/usr/bin/env python3
"""Split a static IR drop into its layers: the drop at the worst node of each kind and the share of
each layer and via level along the path that carries it.

Usage: ir_breakdown.py NETWORK.sp CURRENTS.csv

NETWORK.sp is the solver's resistor network (write_pg_spice) and CURRENTS.csv the current in each
of its resistors (analyze_power_grid -enable_em), from the same session; flow/ir_rank.py --network
writes both.
"""
import collections
import heapq
import re
import sys


def node(name):
    match = re.match(r"(?:ITerm|BPin)?Node_(\w+?)_(-?\d+)_(-?\d+)$", name)
    if match is None:
        sys.exit(f"ir_breakdown: cannot read node {name}")
    return match.group(1), int(match.group(2)), int(match.group(3))


def main():
    network, currents = sys.argv[1], sys.argv[2]
    conductance = {}
    sources = set()
    for line in open(network):
        if not line.startswith("R"):
            continue
        _, first, second, value = line.split()
        if first.startswith("ITerm") or second.startswith("ITerm"):
            continue
        if first.startswith("BPin") or second.startswith("BPin"):
            sources.add(node(second if first.startswith("BPin") else first))
            continue
        pair = tuple(sorted((node(first), node(second))))
        conductance[pair] = conductance.get(pair, 0.0) + 1.0 / float(value.split("=")[1])

    current = collections.defaultdict(float)
    with open(currents) as rows:
        next(rows)
        for row in rows:
            layer0, x0, y0, layer1, x1, y1, amperes = row.strip().split(",")
            pair = tuple(sorted(((layer0, round(float(x0) * 1000), round(float(y0) * 1000)),
                                 (layer1, round(float(x1) * 1000), round(float(y1) * 1000)))))
            current[pair] += float(amperes)
    unmatched = [pair for pair in current if pair not in conductance]
    if unmatched or not sources:
        sys.exit(f"ir_breakdown: {len(unmatched)} currents without a resistor, {len(sources)} sources")

    # The currents carry no sign, but every node is fed from a source along a path on which the
    # voltage only falls, so the drop at a node is the least sum of |I R| over paths from the sources.
    neighbours = collections.defaultdict(list)
    for (first, second), amperes in current.items():
        volts = amperes / conductance[(first, second)]
        neighbours[first].append((second, volts))
        neighbours[second].append((first, volts))
    drop = {source: 0.0 for source in sources}
    previous = {}
    queue = [(0.0, source) for source in sources]
    heapq.heapify(queue)
    while queue:
        volts, here = heapq.heappop(queue)
        if volts > drop.get(here, float("inf")):
            continue
        for there, step in neighbours[here]:
            if volts + step < drop.get(there, float("inf")):
                drop[there] = volts + step
                previous[there] = here
                heapq.heappush(queue, (volts + step, there))

    def show(title, target):
        parts = collections.Counter()
        here = target
        while here in previous:
            before = previous[here]
            level = here[0] if here[0] == before[0] else "V" + "-".join(sorted((here[0], before[0])))
            parts[level] += drop[here] - drop[before]
            here = before
        print(f"{title}: {target[0]} at ({target[1] / 1000:.2f}, {target[2] / 1000:.2f}) um, "
              f"{drop[target] * 1000:.2f} mV, fed from ({here[1] / 1000:.2f}, {here[2] / 1000:.2f}) um")
        for level, volts in parts.most_common():
            if volts >= 5e-5:
                print(f"  {level:8s} {volts * 1000:6.2f} mV")

    # The drop at the nearest node of each layer above a point shows how much of it the mesh
    # brings there and how much the straps and vias down to the pin add.
    def column(target):
        print(f"  drop at the nearest node of each layer above ({target[1] / 1000:.2f}, {target[2] / 1000:.2f}) um:")
        for layer in ("M9", "M8", "M7", "M6", "M5", "M4", "M2", "M1"):
            nodes = [here for here in drop if here[0] == layer]
            if nodes:
                near = min(nodes, key=lambda n: (n[1] - target[1]) ** 2 + (n[2] - target[2]) ** 2)
                print(f"    {layer} {drop[near] * 1000:6.2f} mV at ({near[1] / 1000:.2f}, {near[2] / 1000:.2f})")

    for layer, title in (("M4", "worst macro pin"), ("M1", "worst cell rail")):
        candidates = [here for here in drop if here[0] == layer]
        if not candidates:
            sys.exit(f"ir_breakdown: no {layer} node")
        show(title, max(candidates, key=drop.get))
        column(max(candidates, key=drop.get))


if __name__ == "__main__":
    main()
