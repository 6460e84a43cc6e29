#!/usr/bin/env python3
"""Patch of releases 1.4.3, 1.5.2 and 1.6.1 on a routed start, in tie and spare cells only.

Reads the start's final netlist, DEF and scan chain trace and writes the patch: the nets that it
creates and every pin that it moves, each with the function that it serves. The metal-only ECO stage
applies it, and equivalence with the new RTL's synthesis decides whether it is right.

The change in gates, in the retirement unit:
  took flag: a spare flip-flop on the clock of the injected flag, which loads (flip_head & head_counts)
  when an entry is staged and holds otherwise, and joins a scan chain beside a flip-flop of that clock
  unseen = took & entry_failed: the head took the flip and failed another check
  inject_resolved_q takes (its old next state) & ~unseen, and inject_discarded_q takes
  flush & ~(injected & ~unseen) in place of flush & ~injected
  REVISION: each changed bit's loads move to a tie of the other kind

The synthesized netlist keeps no name for stage, (flip_head & head_counts) or entry_failed, so each
is found by function: the nets in the cone of the injected flag's next state (of the parity error
counter's, for entry_failed) are simulated on random states of the registers and compared with the
RTL's expression of each.
"""

import argparse
import gzip
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from clear_patch import INVERTERS, OUTPUTS, Netlist, Patch, positions  # noqa: E402
from revision_patch import chain_insert, read_chains, revision_moves  # noqa: E402

WIDTH = 8192
MASK = (1 << WIDTH) - 1
LIBRARY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF")


def cell_functions(liberty_dir, names):
    """Output functions of the cells in names, from the kit's slow-corner Liberty files; a cell that the
    simulation reaches without one stops it."""
    functions = {}
    for path in sorted(Path(liberty_dir).glob("asap7sc7p5t_*_SS_nldm_*.lib.gz")):
        if not path.name.split("_")[1] in LIBRARY_GROUPS:
            continue
        with gzip.open(path, "rt") as stream:
            text = stream.read()
        for part in re.split(r"\n\s*cell \(", text)[1:]:
            name = part.split(")", 1)[0].strip('"')
            if name not in names:
                continue
            pins = {}
            for pin, body in re.findall(r"\bpin \((\w+)\)\s*\{(.*?)(?=\bpin \(|\Z)", part, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", body)
                if function:
                    pins[pin] = function.group(1)
            functions[name] = pins
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s&|^~()]", expression):
        sys.exit(f"inject_patch: unread Liberty function {function}")
    return expression


class Simulator:
    """Bit-parallel values of combinational nets over random register states and inputs."""

    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.random = random.Random(seed)
        self.values = {}
        self.compiled = {}

    def source(self, net):
        # Uniform states leave wide ORs nearly always true, so that an OR's input would pass for the
        # OR. The vectors come in five bands whose states are 1 with odds of 1/16 to 15/16.
        band = WIDTH // 5
        value = 0
        for index, (words, combine) in enumerate(((4, "and"), (2, "and"), (1, "and"), (2, "or"), (4, "or"))):
            part = self.random.getrandbits(WIDTH) if combine == "and" else 0
            for _ in range(words):
                word = self.random.getrandbits(WIDTH)
                part = part & word if combine == "and" else part | word
            mask = ((1 << band) - 1) << (index * band) if index < 4 else MASK ^ ((1 << (4 * band)) - 1)
            value |= part & mask
        self.values[net] = value
        return value

    def value(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or self.netlist.is_register(driver[0]):
                self.source(current)
                pending.pop()
                continue
            name, pin = driver
            cell, pins = self.netlist.cells[name]
            if cell.startswith("TIEHI") or cell.startswith("TIELO"):
                self.values[current] = MASK if cell.startswith("TIEHI") else 0
                pending.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in OUTPUTS}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                pending.extend(waiting)
                continue
            key = (cell, pin)
            if key not in self.compiled:
                function = self.functions.get(cell, {}).get(pin)
                if function is None:
                    sys.exit(f"inject_patch: no function for {cell}/{pin}")
                self.compiled[key] = compile(python_expression(function), cell, "eval")
            result = eval(self.compiled[key], {}, {p: self.values[n] for p, n in inputs.items()})
            self.values[current] = result & MASK
            pending.pop()
        return self.values[net]


def cone_nets(netlist, root, limit):
    """Nets driven by combinational cells behind root, up to registers, at most limit cells deep,
    each with its depth."""
    found = {}
    seen = {root}
    frontier = [root]
    for depth in range(limit):
        following = []
        for net in frontier:
            driver = netlist.driver.get(net)
            if driver is None or netlist.is_register(driver[0]):
                continue
            found[net] = depth
            for pin, source in netlist.cells[driver[0]][1].items():
                if pin not in OUTPUTS and source not in seen:
                    seen.add(source)
                    following.append(source)
        frontier = following
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--origin", required=True, help="netlist in which every REVISION tie drives its own bit")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--from", dest="old", required=True, help="REVISION of the start")
    parser.add_argument("--to", dest="new", required=True, help="REVISION after the patch")
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    n = Netlist(arguments.netlist)
    origin = Netlist(arguments.origin)
    places = positions(arguments.def_file)
    patch = Patch(n, places)

    # Earlier changes used some spares. A free one drives nothing and reads only tie cells.
    def free(name):
        if name not in n.cells:
            return False
        for pin, net in n.cells[name][1].items():
            if pin in OUTPUTS:
                if n.loads.get(net):
                    return False
            else:
                driver = n.driver.get(net)
                if driver is None or not n.cells[driver[0]][0].startswith(("TIELO", "TIEHI")):
                    return False
        return True

    busy = 0
    for kind in patch.spares:
        kept = [spare for spare in patch.spares[kind] if free(spare[0])]
        busy += len(patch.spares[kind]) - len(kept)
        patch.spares[kind] = kept
    old, new = int(arguments.old, 16), int(arguments.new, 16)

    def register(pattern):
        return n.find(pattern + r"\$\w+")

    def d_net(pattern):
        return n.pin(register(pattern), "D")

    injected = register(r"u_retire\.injected_q")
    resolved = register(r"u_retire\.inject_resolved_q")
    discarded = register(r"u_retire\.inject_discarded_q")
    flush = d_net(r"u_retire\.count_retry_q")
    parity_failed = d_net(r"u_retire\.count_error_q\[6\]")
    depth = sum(1 for name in n.cells if re.fullmatch(r"u_retire\.head_q\[\d+\]\$\w+", name))
    if depth < 2:
        sys.exit("inject_patch: no head pointer in the netlist")

    # register values, each the inverse of its flip-flop's QN
    functions = cell_functions(arguments.liberty, {cell for name, (cell, _) in n.cells.items() if not n.is_register(name)})
    sim = Simulator(n, functions, seed=1)

    def held(pattern):
        return ~sim.value(n.pin(register(pattern), "QN")) & MASK

    head = [held(rf"u_retire\.head_q\[{i}\]") for i in range(depth)]
    staged = held(r"u_retire\.staged_q")
    head_next = [head[(i - 1) % depth] for i in range(depth)]
    select = [(staged & head_next[i]) | (~staged & head[i]) for i in range(depth)]
    counts = 0
    head_ready = 0
    next_ready = 0
    for i in range(depth):
        entry = rf"u_wfile\.gen_entry\[{i}\]\."
        counts |= select[i] & (held(entry + "has_destination_q") | held(entry + "store_q"))
        ready = held(entry + "allocated_q") & held(entry + "written_q")
        head_ready |= head[i] & ready
        next_ready |= head_next[i] & ready
    target = [held(rf"u_apb\.clk_target_q\[{bit}\]") for bit in range(4)]
    flip_head = held(r"u_apb\.armed_q") & ~target[3] & target[2] & target[1] & ~target[0]
    retire = sim.value(d_net(r"u_retire\.complete_valid_q"))
    stage_value = ((staged & retire & next_ready) | (~staged & head_ready)) & MASK
    take_value = flip_head & counts & MASK

    # The flip-flops hold their next state, not its inverse: the discarded flag's is flush & ~injected.
    if sim.value(n.pin(discarded, "D")) != sim.value(flush) & ~held(r"u_retire\.injected_q") & MASK:
        sys.exit("inject_patch: the discarded flag's next state is not flush & ~injected")

    # A net that matches the reference on random states may still differ in a rare one, so the
    # match nearest to the register whose next state it feeds, in cells, is taken, which for stage
    # is the select of the injected flag's hold mux. Equivalence with the RTL's synthesis then
    # proves the patch.
    def find(root, value, what):
        candidates = cone_nets(n, root, 8)
        place = places[n.loads[root][0][0]][1:] if n.loads.get(root) else places[injected][1:]

        def nearest(nets):
            def rank(net):
                name, _ = n.driver[net]
                return candidates[net], math.hypot(places[name][1] - place[0], places[name][2] - place[1])
            return min(nets, key=rank) if nets else None

        true = [net for net in candidates if sim.value(net) == value]
        false = [net for net in candidates if sim.value(net) == ~value & MASK]
        if not true and not false:
            sys.exit(f"inject_patch: no net of {what} in the cone of {root}")
        return nearest(true), nearest(false)

    stage, stage_n = find(n.pin(injected, "D"), stage_value, "stage")
    take, take_n = find(n.pin(injected, "D"), take_value, "flip_head & head_counts")
    # entry_failed, the OR of every error but the retirement parity's, is what the error counters take
    failed_value = 0
    for bit in range(6):
        failed_value |= sim.value(d_net(rf"u_retire\.count_error_q\[{bit}\]"))
    failed, failed_n = find(parity_failed, failed_value, "entry_failed")

    patch.comment(f"release {arguments.release}: target 6 taken by a head that fails another check is discarded, "
                  f"REVISION {old:#010x} to {new:#010x}")
    patch.comment(f"stage is {stage or 'not a net'}, its inverse {stage_n or 'not a net'}; "
                  f"flip_head & head_counts is {take or 'not a net'}, its inverse {take_n or 'not a net'}; "
                  f"entry_failed is {failed or 'not a net'}, its inverse {failed_n or 'not a net'}")
    if stage is None:
        stage = "eco_stage"
        patch.gate("INVx1", injected, {"A": stage_n}, stage, "stage")
    if stage_n is None:
        stage_n = "eco_stage_n"
        patch.gate("INVx1", injected, {"A": stage}, stage_n, "stage, inverted")
    if take_n is None:
        take_n = "eco_take_n"
        patch.gate("INVx1", injected, {"A": take}, take_n, "flip_head & head_counts, inverted")

    # took flag: the spare's QN is the flag inverted
    patch.comment("took flag, on the injected flag's clock: D = stage ? (flip_head & head_counts) : took")
    flop = patch.gate("SDFHx1", injected, {"CLK": n.pin(injected, "CLK"), "D": "eco_took_d"}, "eco_took_qn",
                      "took flag beside the injected flag")
    patch.gate("AOI22xp5", injected, {"A1": stage, "A2": take_n, "B1": stage_n, "B2": "eco_took_qn"}, "eco_took_d",
               "took flag's next state")

    # unseen fault and the two result flags
    if failed_n is None:
        failed_n = "eco_failed_n"
        patch.gate("INVx1", resolved, {"A": failed}, failed_n, "entry_failed, inverted")
    patch.comment("unseen = took & entry_failed; kept = injected & ~unseen")
    # entry_failed's net gets one new load: its driver may be of the smallest drives, and two new
    # loads took vxu_1g1's NOR5xp2 over the slew limit.
    patch.gate("NOR2xp33", discarded, {"A": "eco_took_qn", "B": failed_n}, "eco_unseen", "unseen")
    patch.gate("INVx1", resolved, {"A": "eco_unseen"}, "eco_unseen_n", "unseen, inverted")
    patch.gate("OR2x2", discarded, {"A": n.pin(injected, "QN"), "B": "eco_unseen"}, "eco_kept_n", "kept, inverted")
    resolved_next = n.pin(resolved, "D")
    patch.gate("AND2x2", resolved, {"A": resolved_next, "B": "eco_unseen_n"}, "eco_resolved_d", "resolved unless unseen")
    patch.connect(resolved, "D", "eco_resolved_d", f"was {resolved_next}")
    patch.comment("discarded = flush & ~kept, in place of flush & ~injected")
    patch.gate("AND2x2", discarded, {"A": flush, "B": "eco_kept_n"}, "eco_discarded_d", "discarded")
    patch.connect(discarded, "D", "eco_discarded_d", f"was {n.pin(discarded, 'D')}")

    # scan
    for line in chain_insert(n, places, read_chains(arguments.chains), flop, "eco_took_qn", None, "took flag",
                             leaf=n.pin(injected, "CLK")):
        patch.lines.append(line)

    # REVISION's metal field
    changed, moves = revision_moves(n, origin, places, old, new)
    patch.lines += moves

    used = {}
    for name in patch.used:
        kind = re.match(r"^spare_r\d+_c\d+_(\w+?)_\d+$", name).group(1)
        used[kind] = used.get(kind, 0) + 1
    patch.comment("spares used: " + ", ".join(f"{kind} {count}" for kind, count in sorted(used.items()))
                  + f"; {busy} spares were in use already")
    Path(arguments.out).write_text("\n".join(patch.lines) + "\n")
    moved = sum(1 for line in patch.lines if line.startswith("connect"))
    print(f"inject_patch: {len(patch.used)} spares, {len(changed)} REVISION bits, {moved} pins moved; {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
