#!/usr/bin/env python3
"""Patch of release 1.4.1 (SNAPSHOT bit 2, CLEAR) on a grade's 1.4 base, in spare and tie cells only.

Reads the base's final netlist and DEF and writes the patch: the nets that it creates and every
pin that it moves, each with the function that it serves. The layout's metal-only ECO stage
applies it, and equivalence with the new RTL's synthesis decides whether it is right.

The change in gates:
  CLEAR register (APB domain): a spare flip-flop on the clock leaf of the snapshot request, loaded
  with apb_pwdata[2] by an accepted snapshot request (the edge at which the wanted flag rises) and
  cleared by the APB reset
  clearing snapshot (clk domain): clear = snapshot_capture & CLEAR
  counters: every pin of the clk reset inside the next-state and clock-enable logic of bits 15:1
  moves to (reset | clear), in its own polarity, so that these bits load 0 and every counter's
  clock is enabled; bit 0 loads (clear ? event : ~count[0]) through one AOI22 a counter
  REVISION: bit 0 moves from its TIELO to a TIEHI of the register
"""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFERS = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SPARE = re.compile(r"^spare_r\d+_c\d+_(\w+?)_\d+$")
COUNTERS = 9


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\s*\)", body)}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def find(self, pattern):
        found = [name for name in self.cells if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise SystemExit(f"clear_patch: {len(found)} cells match {pattern}")
        return found[0]

    def pin(self, name, pin):
        return self.cells[name][1][pin]

    def is_register(self, name):
        return self.cells[name][0].startswith(("SDF", "DFF", "ICG", "fakeregfile"))


def positions(def_path, units_per_um=None):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    found = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        found[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return found


def tree(netlist, root):
    """Nets of a buffer and inverter tree from root, with their polarity against it."""
    polarity = {root: 0}
    pending = [root]
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads[net]:
            cell, pins = netlist.cells[name]
            if BUFFERS.match(cell) and "Y" in pins and pins["Y"] not in polarity:
                polarity[pins["Y"]] = polarity[net] ^ (1 if INVERTERS.match(cell) else 0)
                pending.append(pins["Y"])
    return polarity


def cone(netlist, nets, stop):
    """Combinational cells behind nets, up to registers, ports and the nets in stop."""
    seen = set()
    pending = list(nets)
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited or net in stop:
            continue
        visited.add(net)
        if net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        if netlist.is_register(name) or name in seen:
            continue
        seen.add(name)
        for pin, source in netlist.cells[name][1].items():
            if pin not in OUTPUTS:
                pending.append(source)
    return seen


class Patch:
    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.lines = []
        self.used = set()
        self.spares = defaultdict(list)
        for name, (master, x, y) in places.items():
            match = SPARE.match(name)
            if match:
                self.spares[match.group(1)].append((name, x, y))

    def comment(self, text):
        self.lines.append(f"# {text}")

    def net(self, name):
        self.lines.append(f"net {name}")

    def connect(self, inst, pin, net, why=""):
        self.lines.append(f"connect {inst} {pin} {net}" + (f"  # {why}" if why else ""))

    def spare(self, kind, near):
        """Nearest unused spare of a kind to an instance or a point."""
        x, y = near if isinstance(near, tuple) else self.places[near][1:]
        choices = [(math.hypot(sx - x, sy - y), name) for name, sx, sy in self.spares[kind] if name not in self.used]
        if not choices:
            raise SystemExit(f"clear_patch: no {kind} spare left")
        distance, name = min(choices)
        self.used.add(name)
        return name, distance

    def gate(self, kind, near, inputs, output, why):
        name, distance = self.spare(kind, near)
        self.comment(f"{why}: {name}, {distance:.1f} um from its place")
        self.net(output)
        for pin, net in inputs.items():
            self.connect(name, pin, net)
        self.connect(name, "Y" if not kind.startswith("SDFH") else "QN", output)
        return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    places = positions(arguments.def_file)
    patch = Patch(netlist, places)
    n = netlist

    # roles in the base
    clk_reset = n.pin(n.find(r"u_clk_reset_sync\.u_bypass"), "Y")
    apb_reset = n.pin(n.find(r"u_apb_reset_sync\.u_bypass"), "Y")
    clk_reset_tree = tree(n, clk_reset)
    request = n.find(r"u_apb\.snapshot_request_q\$\w+")
    apb_leaf = n.pin(request, "CLK")
    capture = n.pin(n.find(r"u_apb\.gen_counter\[0\]\.u_snapshot_gate\.u_icg"), "ENA")
    pwdata2 = "apb_pwdata[2]"
    for name, pin in n.loads[pwdata2]:
        if BUFFERS.match(n.cells[name][0]) and not INVERTERS.match(n.cells[name][0]):
            pwdata2 = n.pin(name, "Y")
            break
    # An accepted snapshot request is the edge at which the wanted flag rises: the flag is clear
    # whenever a request can be accepted, and only such a write sets it.
    wanted = n.find(r"u_apb\.snapshot_wanted_q\$\w+")

    def positive(register):
        """A net that carries a register's value (its QN inverted), existing or from a spare inverter."""
        qn = n.pin(register, "QN")
        for name, pin in n.loads[qn]:
            if INVERTERS.match(n.cells[name][0]):
                return n.pin(name, "Y")
        net = f"eco_{register.split('.')[-1].split('$')[0].replace('[', '_').replace(']', '')}"
        patch.gate("INVx1", register, {"A": qn}, net, f"value of {register}")
        return net

    counters = []
    for index in range(COUNTERS):
        bits = [n.find(rf"u_apb\.gen_counter\[{index}\]\.count_q\[{bit}\]\$\w+") for bit in range(16)]
        gate = n.find(rf"u_apb\.gen_counter\[{index}\]\.u_count_gate\.u_icg")
        counters.append((bits, gate))

    # bit 0's next state: NOR2 of the reset and count[0], whose input of count[0] moves
    bit0_pins = []
    for index, (bits, _) in enumerate(counters):
        driver, _ = n.driver[n.pin(bits[0], "D")]
        cell, pins = n.cells[driver]
        reset_pins = [pin for pin, net in pins.items() if pin not in OUTPUTS and clk_reset_tree.get(net) == 0]
        other = [pin for pin in pins if pin not in OUTPUTS and pin not in reset_pins]
        if not cell.startswith("NOR2") or len(reset_pins) != 1 or len(other) != 1:
            raise SystemExit(f"clear_patch: counter {index} bit 0 is driven by {cell} {driver}, not NOR2(reset, count)")
        count_net = pins[other[0]]
        source, _ = n.driver.get(count_net, (None, None))
        if source is None or not INVERTERS.match(n.cells[source][0]) or n.pin(source, "A") != n.pin(bits[0], "QN"):
            raise SystemExit(f"clear_patch: counter {index} bit 0's {driver}/{other[0]} is not count[0]")
        bit0_pins.append((driver, other[0]))

    # reset pins in the next state of bits 15:1 and in the clock enables
    targets = [n.pin(bit, "D") for bits, _ in counters for bit in bits[1:]] + [n.pin(gate, "ENA") for _, gate in counters]
    stop = set(clk_reset_tree)
    cleared = cone(n, targets, stop)
    kept = cone(n, [n.pin(bits[0], "D") for bits, _ in counters], stop)
    moves = []
    for name in sorted(cleared):
        for pin, net in sorted(n.cells[name][1].items()):
            if pin in OUTPUTS or net not in clk_reset_tree:
                continue
            if name in kept:
                raise SystemExit(f"clear_patch: {name} reads the reset and feeds bit 0 as well")
            # the gate's loads must all lie in the cleared logic
            output = [net for pin, net in n.cells[name][1].items() if pin in OUTPUTS][0]
            outside = [load for load, _ in n.loads[output] if load not in cleared and
                       not any(load == bit for bits, _ in counters for bit in bits[1:]) and
                       not any(load == gate for _, gate in counters)]
            if outside:
                raise SystemExit(f"clear_patch: {name} reads the reset and feeds {outside[0]} outside the counters")
            moves.append((name, pin, clk_reset_tree[net]))
    reset_high = clk_reset

    # the CLEAR register and its control
    patch.comment(f"release 1.4.1 on the {arguments.grade} base: SNAPSHOT bit 2 (CLEAR) and REVISION 0x00010401")
    patch.comment("CLEAR register, APB domain: D = ~apb_reset & (snapshot_write ? apb_pwdata[2] : CLEAR)")
    flop = patch.gate("SDFHx1", request, {"CLK": apb_leaf, "D": "eco_clear_d"}, "eco_clear_qn",
                      "CLEAR register on the request's clock leaf")
    patch.gate("NAND2xp5", request, {"A": n.pin(wanted, "D"), "B": n.pin(wanted, "QN")}, "eco_snapshot_write_n",
               "snapshot write, inverted: the wanted flag rises")
    patch.gate("INVx1", request, {"A": "eco_snapshot_write_n"}, "eco_snapshot_write", "snapshot write")
    patch.gate("INVx1", request, {"A": "eco_clear_qn"}, "eco_clear_q", "CLEAR")
    patch.gate("AOI22xp5", request, {"A1": "eco_snapshot_write", "A2": pwdata2, "B1": "eco_snapshot_write_n", "B2": "eco_clear_q"},
               "eco_clear_next_n", "CLEAR's next value, inverted")
    patch.gate("NOR2xp33", request, {"A": apb_reset, "B": "eco_clear_next_n"}, "eco_clear_d", "APB reset")

    centre = [places[bits[0]][1:] for bits, _ in counters]
    centre = (sum(p[0] for p in centre) / len(centre), sum(p[1] for p in centre) / len(centre))
    patch.comment("clearing snapshot, clk domain: clear = snapshot_capture & CLEAR")
    patch.gate("AND2x2", centre, {"A": capture, "B": "eco_clear_q"}, "eco_clear", "clearing snapshot")
    patch.gate("INVx1", centre, {"A": "eco_clear"}, "eco_clear_n", "clearing snapshot, inverted")
    retry = positive(n.find(r"u_retire\.count_retry_q\$\w+"))
    patch.gate("AND2x2", centre, {"A": "eco_clear", "B": retry}, "eco_clear_retry", "clearing snapshot at a retry")

    # reset or clear, in both polarities, buffered in groups of loads
    patch.comment("reset or clearing snapshot for bits 15:1 and the clock enables")
    loads = {0: [], 1: []}
    for name, pin, polarity in moves:
        loads[polarity].append((name, pin))
    for polarity, kind, net in ((0, "OR2x2", "eco_reset_clear"), (1, "NOR2xp33", "eco_reset_clear_n")):
        if not loads[polarity]:
            continue
        inputs = {"A": reset_high, "B": "eco_clear"}
        gate = patch.gate(kind, centre, inputs, f"{net}_gate", f"reset or clear, {'inverted' if polarity else 'as the reset'}")
        # The spare gate is a small one, so a buffer beside it drives the buffers of the loads.
        patch.gate("BUFx4", gate, {"A": f"{net}_gate"}, net, "trunk buffer")
        members = sorted(loads[polarity], key=lambda item: (places[item[0]][1], places[item[0]][2]))
        size = math.ceil(len(members) / math.ceil(len(members) / 24))
        for start in range(0, len(members), size):
            chunk = members[start:start + size]
            x = sum(places[name][1] for name, _ in chunk) / len(chunk)
            y = sum(places[name][2] for name, _ in chunk) / len(chunk)
            leaf = f"{net}_{start // size}"
            patch.gate("BUFx4", (x, y), {"A": net}, leaf, f"buffer of {len(chunk)} loads")
            for name, pin in chunk:
                patch.connect(name, pin, leaf, "was the reset")

    # bit 0 of each counter
    patch.comment("bit 0: count[0] input of its NOR2 with the reset takes (clear ? ~event : count[0])")
    errors = [positive(n.find(rf"u_retire\.count_error_q\[{k}\]\$\w+")) for k in range(7)]
    uncorrectable = positive(n.find(r"u_retire\.uncorrectable_q\$\w+"))
    for index, (bits, _) in enumerate(counters):
        driver, pin = bit0_pins[index]
        if index == 0:
            event = {"A1": "eco_clear", "A2": retry}
        elif index == COUNTERS - 1:
            event = {"A1": "eco_clear", "A2": uncorrectable}
        else:
            event = {"A1": "eco_clear_retry", "A2": errors[index - 1]}
        net = f"eco_count{index}_bit0"
        patch.gate("AOI22xp5", driver, {**event, "B1": "eco_clear_n", "B2": n.pin(bits[0], "QN")}, net,
                   f"counter {index} bit 0")
        patch.connect(driver, pin, net, "was count[0]")

    # REVISION's metal field
    patch.comment("REVISION bit 0 to a TIEHI of the register")
    zero = n.find(r"u_apb\.u_revision\.gen_bit\[0\]\.gen_zero\.u_tie")
    ones = [name for name in n.cells if re.fullmatch(r"u_apb\.u_revision\.gen_bit\[\d+\]\.gen_one\.u_tie", name)]
    zx, zy = places[zero][1:]
    one = min(ones, key=lambda name: math.hypot(places[name][1] - zx, places[name][2] - zy))
    for name, pin in n.loads[n.pin(zero, "L")]:
        patch.connect(name, pin, n.pin(one, "H"), f"was {zero}, now on {one}")

    used = defaultdict(int)
    for name in patch.used:
        used[SPARE.match(name).group(1)] += 1
    left = {kind: len(items) - used[kind] for kind, items in patch.spares.items()}
    patch.comment("spares used: " + ", ".join(f"{kind} {count}" for kind, count in sorted(used.items())))
    patch.comment("spares left: " + ", ".join(f"{kind} {count}" for kind, count in sorted(left.items())))
    patch.comment(f"reset pins moved: {len(loads[0])} as the reset, {len(loads[1])} inverted")
    Path(arguments.out).write_text("\n".join(patch.lines) + "\n")
    print(f"clear_patch: {len(patch.used)} spares, {len(moves)} reset pins, {sum(1 for l in patch.lines if l.startswith('connect'))} pins moved; {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
