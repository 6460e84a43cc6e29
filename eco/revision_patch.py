#!/usr/bin/env python3
"""Patch of releases 1.4.2 and 1.5.1 on a routed start, in tie and spare cells only.

Reads the start's final netlist, DEF and scan chain trace and writes the patch: every pin that it
moves, each with the reason. The metal-only ECO stage applies it.

  REVISION: each bit whose value changes has its load pins moved to the nearest REVISION tie of
  the other kind. The bit's pins are found in the origin netlist, where every tie drives its own bit.
  CLEAR (grades only): the spare flip-flop that holds CLEAR joins the APB clock's chain between two
  flip-flops of its own clock leaf, so that the new scan steps see no skew between leaves. It takes
  its scan input from the earlier one's scan path, its output feeds the later one's scan input, and
  its scan enable is the later one's.
"""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from clear_patch import Netlist, positions  # noqa: E402

TIE = re.compile(r"^u_apb\.u_revision\.gen_bit\[(\d+)\]\.gen_(zero|one)\.u_tie$")


def revision_ties(netlist):
    ties = {}
    for name, (cell, pins) in netlist.cells.items():
        match = TIE.match(name)
        if match:
            value = 1 if match.group(2) == "one" else 0
            output = pins.get("H" if value else "L")
            if output is None:
                sys.exit(f"revision_patch: {name} ({cell}) has no tie output")
            ties[name] = (int(match.group(1)), value, output)
    if not ties:
        sys.exit("revision_patch: no REVISION ties in the netlist")
    return ties


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("chain "):
            fields = line.split()
            current = int(fields[1])
            chains[current] = {"clock": fields[2], "cells": []}
        elif current is not None and line.startswith("  "):
            chains[current]["cells"].append(line.strip().replace("\\", ""))
        else:
            sys.exit(f"revision_patch: unread chain line: {line}")
    return chains


def revision_moves(start, origin, places, old, new):
    """Patch lines that move each changed REVISION bit's load pins to the nearest tie of its new value."""
    lines = []

    def distance(a, b):
        return math.hypot(places[a][1] - places[b][1], places[a][2] - places[b][2])

    ties = revision_ties(start)
    origin_ties = revision_ties(origin)
    tie_of_net = {output: name for name, (bit, value, output) in ties.items()}
    changed = [bit for bit in range(32) if (old ^ new) >> bit & 1]
    for bit in changed:
        want = new >> bit & 1
        own = [name for name, (b, value, output) in origin_ties.items() if b == bit]
        if len(own) != 1:
            sys.exit(f"revision_patch: {len(own)} ties of bit {bit} in the origin netlist")
        loads = origin.loads[origin_ties[own[0]][2]]
        if not loads:
            sys.exit(f"revision_patch: bit {bit}'s tie drives nothing in the origin netlist")
        for inst, pin in loads:
            if inst not in start.cells:
                sys.exit(f"revision_patch: bit {bit}'s load {inst} is not in the start")
            net = start.pin(inst, pin)
            holder = tie_of_net.get(net)
            if holder is None or ties[holder][1] != (old >> bit & 1):
                sys.exit(f"revision_patch: {inst}/{pin} of bit {bit} is on {net}, not on a tie of value {old >> bit & 1}")
            choices = sorted((distance(inst, name), name) for name, (b, value, output) in ties.items() if value == want)
            span, target = choices[0]
            lines.append(f"# REVISION bit {bit} to {want}: {inst}/{pin} from {holder} to {target}, {span:.1f} um away")
            lines.append(f"connect {inst} {pin} {ties[target][2]}")
    return changed, lines


def chain_insert(start, places, chains, flop, output, chain, what, leaf=None):
    """Patch lines that put a spare flip-flop on a chain between two flip-flops of its own clock leaf.

    It takes its scan input from the earlier one's scan path, its output feeds the later one's scan
    input, and its scan enable is the later one's. chain None takes every chain, and leaf None the
    flip-flop's clock net in the start."""

    def distance(a, b):
        return math.hypot(places[a][1] - places[b][1], places[a][2] - places[b][2])

    leaf = leaf or start.pin(flop, "CLK")
    if flop in {cell for item in chains.values() for cell in item["cells"]}:
        sys.exit(f"revision_patch: {flop} is on a chain already")
    pairs = []
    for index, item in chains.items():
        if chain is not None and index != chain:
            continue
        cells = item["cells"]
        for earlier, later in zip(cells, cells[1:]):
            if start.pin(earlier, "CLK") == leaf and start.pin(later, "CLK") == leaf:
                detour = distance(earlier, flop) + distance(flop, later) - distance(earlier, later)
                pairs.append((detour, index, earlier, later))
    if not pairs:
        where = f"chain {chain}" if chain is not None else "any chain"
        sys.exit(f"revision_patch: {where} has no two neighbours on {leaf}")
    detour, index, earlier, later = min(pairs)
    scan_input = start.pin(later, "SI")
    scan_enable = start.pin(later, "SE")
    return [f"# {what} ({flop}) on chain {index} between {earlier} and {later}, both on {leaf}; {detour:.1f} um of detour",
            f"connect {flop} SI {scan_input}  # was {start.pin(flop, 'SI')}",
            f"connect {flop} SE {scan_enable}  # was {start.pin(flop, 'SE')}",
            f"connect {later} SI {output}  # was {scan_input}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--origin", required=True, help="netlist in which every REVISION tie drives its own bit")
    parser.add_argument("--from", dest="old", required=True, help="REVISION of the start")
    parser.add_argument("--to", dest="new", required=True, help="REVISION after the patch")
    parser.add_argument("--clear-chain", type=int, help="the APB clock's chain, which CLEAR joins")
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = Netlist(arguments.netlist)
    origin = Netlist(arguments.origin)
    places = positions(arguments.def_file)
    old, new = int(arguments.old, 16), int(arguments.new, 16)
    lines = [f"# release {arguments.release}: REVISION {old:#010x} to {new:#010x}"
             + (", CLEAR on a scan chain" if arguments.clear_chain is not None else "")]

    changed, moves = revision_moves(start, origin, places, old, new)
    lines += moves

    # CLEAR on the APB clock's chain
    if arguments.clear_chain is not None:
        drivers = [name for name, (cell, pins) in start.cells.items() if pins.get("QN") == "eco_clear_qn"]
        if len(drivers) != 1:
            sys.exit(f"revision_patch: {len(drivers)} cells drive eco_clear_qn, the CLEAR register")
        lines += chain_insert(start, places, read_chains(arguments.chains), drivers[0], "eco_clear_qn", arguments.clear_chain, "CLEAR")

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    moved = sum(1 for line in lines if line.startswith("connect"))
    print(f"revision_patch: {len(changed)} REVISION bits, {moved} pins moved; {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
