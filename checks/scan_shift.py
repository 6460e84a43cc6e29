#!/usr/bin/env python3
"""Scan shift check: chain trace to bench parameters, and the verdict from the simulation log."""

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\d+)")
CELL = re.compile(r"  (\S+)")
INSTANCE = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\S+)\s*\(", re.M)


def plain(name):
    return name.replace("\\", "")


def read_chains(path):
    """Chains as recorded, and every line that does not fit the format."""
    chains = []
    faults = []
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# chain "):
        faults.append(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        header = HEADER.fullmatch(line)
        cell = CELL.fullmatch(line)
        if header:
            index, clock, port_in, port_out, length, inversions = header.groups()
            chains.append({"index": int(index), "clock": clock, "scan_in": int(port_in), "scan_out": int(port_out),
                           "length": int(length), "inversions": int(inversions), "cells": []})
        elif cell and chains:
            chains[-1]["cells"].append(plain(cell.group(1)))
        else:
            faults.append(f"{path} line {number}: not a chain header or cell: {line[:80]}")
    return chains, faults


def prepare(arguments):
    for path in (arguments.chains, arguments.netlist):
        if not Path(path).is_file():
            print(f"scan_shift: FAIL, no file {path}")
            return 1
    chains, faults = read_chains(arguments.chains)
    if not chains:
        print(f"scan_shift: FAIL, no chain in {arguments.chains}")
        return 1

    # structure against the netlist
    # Spare flip-flops stay out of the chains, with their inputs tied, until a change uses them; a
    # spare that a chain contains is a scan cell like any other.
    scan_cells = {plain(name) for _, name in INSTANCE.findall(Path(arguments.netlist).read_text())}
    listed = {name for chain in chains for name in chain["cells"]}
    spare_cells = {name for name in scan_cells if name.startswith("spare_r") and name not in listed}
    scan_cells -= spare_cells
    seen = {}
    for chain in chains:
        if chain["scan_in"] != chain["index"] or chain["scan_out"] != chain["index"]:
            faults.append(f"chain {chain['index']}: ports scan_in[{chain['scan_in']}] and scan_out[{chain['scan_out']}]")
        if len(chain["cells"]) != chain["length"]:
            faults.append(f"chain {chain['index']}: {len(chain['cells'])} cells listed, length {chain['length']}")
        if chain["inversions"] < len(chain["cells"]):
            faults.append(f"chain {chain['index']}: {chain['inversions']} inversions, fewer than its {len(chain['cells'])} inverting cells")
        for name in chain["cells"]:
            if name not in scan_cells:
                faults.append(f"chain {chain['index']}: {name} is no scan cell of the netlist")
            if name in seen:
                faults.append(f"chain {chain['index']}: {name} is also in chain {seen[name]}")
            seen[name] = chain["index"]
    outside = sorted(scan_cells - set(seen))
    if outside:
        faults.append(f"{len(outside)} scan cells in no chain, first {outside[0]}")
    if sorted(chain["index"] for chain in chains) != list(range(len(chains))):
        faults.append("chain numbers are not 0 to N-1")

    # bench parameters
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"
    Path(arguments.include).write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_IN [CHAINS] = {array(chain['scan_in'] for chain in chains)};\n"
        f"localparam int CHAIN_OUT [CHAINS] = {array(chain['scan_out'] for chain in chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = {array(chain['length'] for chain in chains)};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = {array(chain['inversions'] % 2 for chain in chains)};\n")
    Path(arguments.faults).write_text("".join(fault + "\n" for fault in faults))
    print(f"scan chains: {len(chains)} chains, {len(seen)} of {len(scan_cells)} scan cells, {len(faults)} structural faults; {len(spare_cells)} spare flip-flops outside the chains")
    return 0


def chain_list(numbers, singular, plural):
    return f"chain {numbers[0]} {singular}" if len(numbers) == 1 else f"chains {' '.join(numbers)} {plural}"


def judge(arguments):
    log = Path(arguments.log).read_text(errors="replace") if Path(arguments.log).exists() else ""
    faults = Path(arguments.faults).read_text().splitlines() if Path(arguments.faults).exists() else ["no structural result"]
    chains = re.findall(r"^scan_shift chain (\d+): (PASS|FAIL) (.*)$", log, re.M)
    summary = re.findall(r"^scan_shift total: (\d+) chains, (\d+) cells, (\d+) cycles$", log, re.M)
    for number, verdict, text in chains:
        print(f"chain {number}: {verdict} {text}")
    for fault in faults[:10]:
        print(f"structure: {fault}")

    failed = [number for number, verdict, _ in chains if verdict != "PASS"]
    if not summary or not chains or (arguments.status != 0 and not failed):
        tail = "\n".join(log.splitlines()[-15:])
        print(tail)
        print(f"scan_shift: FAIL, the simulation ended without a result (exit {arguments.status}); see {arguments.log}")
        return 1
    count, cells, cycles = summary[-1]
    if failed or faults or len(chains) != int(count):
        reasons = []
        inverted = []
        broken = []
        for number, verdict, text in chains:
            if verdict == "PASS":
                continue
            counts = re.search(r"(\d+) of (\d+) bits wrong \((\d+) inverted", text)
            (inverted if counts and len(set(counts.groups())) == 1 else broken).append(number)
        if inverted:
            reasons.append(f"{chain_list(inverted, 'shifts', 'shift')} at the recorded length with every bit inverted, "
                           "so the recorded inversions have the wrong parity")
        if broken:
            reasons.append(f"{chain_list(broken, 'does', 'do')} not shift the pattern out at the recorded length and parity")
        if faults:
            reasons.append(f"{len(faults)} structural faults")
        if len(chains) != int(count):
            reasons.append(f"{len(chains)} chain results for {count} chains")
        print(f"scan_shift: FAIL, {'; '.join(reasons)}")
        return 1
    print(f"scan_shift: PASS, {count} chains, {cells} scan cells, each out after exactly its length with its parity ({cycles} shift cycles)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("chains")
    first.add_argument("netlist")
    first.add_argument("include")
    first.add_argument("faults")
    second = commands.add_parser("judge")
    second.add_argument("log")
    second.add_argument("faults")
    second.add_argument("status", type=int)
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
