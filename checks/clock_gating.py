#!/usr/bin/env python3
"""Share of clk registers behind a clock gate, and a reason for every ungated group.

usage: clock_gating.py NETLIST REASONS
"""

import fnmatch
import re
import sys
from collections import defaultdict

CLOCK = "clk"
OTHER_CLOCKS = ("apb_pclk",)
REGISTER_CELL = re.compile(r"(DFF|SDF)")
GATE_CELL = re.compile(r"ICG")
MACRO_CLOCK_PINS = ("rclk", "wclk")
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=\#])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unexpected text '{gap.strip()[:40]}'")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if text[position:].strip():
        raise NetlistError(f"unexpected text '{text[position:].strip()[:40]}'")


def statements(text):
    current = []
    for kind, value in tokens(text):
        if (kind, value) == ("name", "endmodule") and not current:
            yield [(kind, value)]
            continue
        current.append((kind, value))
        if kind == "punct" and value == ";":
            yield current
            current = []
    if current:
        raise NetlistError("netlist ends inside a statement")


def bits(expression):
    """Bit nets of a connection: a net, a bit or range of a net, a constant or a concatenation."""
    result = []
    index = 0
    while index < len(expression):
        kind, value = expression[index]
        if kind == "punct" and value in "{},":
            index += 1
            continue
        if kind == "number":
            result.append(None)
            index += 1
            continue
        if kind not in ("name", "escaped"):
            raise NetlistError(f"unexpected '{value}' in a connection")
        net = value
        index += 1
        if index < len(expression) and expression[index] == ("punct", "["):
            close = index
            while expression[close] != ("punct", "]"):
                close += 1
            inside = [v for _, v in expression[index + 1:close]]
            index = close + 1
            if len(inside) == 1:
                result.append(f"{net}[{inside[0]}]")
            elif len(inside) == 3 and inside[1] == ":":
                high, low = int(inside[0]), int(inside[2])
                step = -1 if high >= low else 1
                result.extend(f"{net}[{b}]" for b in range(high, low + step, step))
            else:
                raise NetlistError(f"unread select on {net}")
        else:
            result.append(net)
    return result


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()

    ports = {}
    cells = {}
    aliases = {}
    modules = 0
    for statement in statements(text):
        head = statement[0][1]
        if head == "endmodule":
            continue
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output", "inout"):
            names = [v for k, v in statement[1:] if k in ("name", "escaped")]
            for name in names:
                ports[name] = head
            continue
        if head in ("wire", "supply0", "supply1"):
            continue
        if head == "assign":
            equals = statement.index(("punct", "="))
            left = bits(statement[1:equals])
            right = bits(statement[equals + 1:-1])
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths at {left[0]}")
            for target, source in zip(left, right):
                aliases[target] = source
            continue
        if len(statement) < 4 or statement[1][0] not in ("name", "escaped") or statement[2] != ("punct", "("):
            raise NetlistError(f"unread statement starting '{' '.join(v for _, v in statement[:4])}'")
        cell_type, instance = head, statement[1][1]
        pins = {}
        index = 3
        while index < len(statement) - 2:
            if statement[index] == ("punct", ","):
                index += 1
                continue
            if statement[index] != ("punct", ".") or statement[index + 2] != ("punct", "("):
                raise NetlistError(f"{instance}: connections must be by name")
            pin = statement[index + 1][1]
            depth = 0
            close = index + 2
            while True:
                if statement[close] == ("punct", "("):
                    depth += 1
                elif statement[close] == ("punct", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            pins[pin] = bits(statement[index + 3:close])
            index = close + 1
        cells[instance] = (cell_type, pins)

    if modules != 1:
        raise NetlistError(f"{modules} modules, a flat netlist has one")
    return ports, cells, aliases


def drivers(cells):
    """Driver of every net that a clock can pass: an ICG, a buffer or an inverter."""
    driven = {}
    for instance, (cell_type, pins) in cells.items():
        if GATE_CELL.match(cell_type):
            for net in pins.get("GCLK", []):
                driven[net] = ("gate", instance, pins.get("CLK", [None])[0])
        elif set(pins) == {"A", "Y"}:
            for net in pins["Y"]:
                driven[net] = ("buffer", instance, pins["A"][0])
        else:
            for pin in OUTPUT_PINS:
                for net in pins.get(pin, []):
                    if net is not None:
                        driven[net] = ("other", instance, cell_type)
    return driven


def trace(net, ports, aliases, driven):
    """Clock root (a port) and whether the path passes a clock gate."""
    gated = False
    seen = set()
    while True:
        if net is None:
            raise NetlistError("a clock pin is tied to a constant")
        if net in seen:
            raise NetlistError(f"the clock loops at {net}")
        seen.add(net)
        if net in ports and ports[net] == "input":
            return net, gated
        if net in aliases:
            net = aliases[net]
            continue
        if net not in driven:
            raise NetlistError(f"net {net} has no driver")
        kind, instance, source = driven[net]
        if kind == "other":
            raise NetlistError(f"the clock passes {instance} ({source}), which is neither a gate nor a buffer")
        if kind == "gate":
            gated = True
        net = source


def group_name(instance):
    name = instance.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", name)


def read_reasons(path):
    reasons = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) < 2:
                raise NetlistError(f"line {number} has a pattern without a reason")
            reasons.append((fields[0], fields[1]))
    if not reasons:
        raise NetlistError(f"{path} holds none")
    return reasons


def fail(message):
    print(f"clock_gating: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_gating.py NETLIST REASONS")
    netlist_path, reasons_path = sys.argv[1:]

    try:
        reasons = read_reasons(reasons_path)
    except (OSError, NetlistError) as error:
        fail(f"cannot read the reasons: {error}")

    try:
        ports, cells, aliases = read_netlist(netlist_path)
        driven = drivers(cells)
        registers = defaultdict(list)
        macro_pins = defaultdict(int)
        spare_registers = 0
        for instance, (cell_type, pins) in cells.items():
            if REGISTER_CELL.match(cell_type):
                if "CLK" not in pins:
                    raise NetlistError(f"register {instance} ({cell_type}) has no CLK pin")
                # an unused spare flip-flop's clock pin is on its group's tie net
                clock_net = pins["CLK"][0]
                if instance.startswith("spare_r") and driven.get(clock_net, ("",))[0] == "other" \
                        and driven[clock_net][2].startswith("TIELO"):
                    spare_registers += 1
                    continue
                root, gated = trace(clock_net, ports, aliases, driven)
                registers[root].append((instance, gated))
            for pin in MACRO_CLOCK_PINS:
                if pin in pins:
                    root, gated = trace(pins[pin][0], ports, aliases, driven)
                    macro_pins[(root, gated)] += 1
    except (OSError, NetlistError) as error:
        fail(f"cannot read the netlist: {error}")

    unknown = [root for root in registers if root not in (CLOCK,) + OTHER_CLOCKS]
    if unknown:
        fail(f"registers clocked from ports {', '.join(sorted(unknown))}, which are no known clock")
    clock_registers = registers.get(CLOCK, [])
    if not clock_registers:
        fail(f"no {CLOCK} register in {netlist_path}")

    gated_count = sum(1 for _, gated in clock_registers if gated)
    share = 100.0 * gated_count / len(clock_registers)
    print(f"{netlist_path}: {len(cells)} cells")
    print(f"{CLOCK}: {len(clock_registers)} registers, {gated_count} behind a clock gate ({share:.1f}%)")
    for other in OTHER_CLOCKS:
        other_registers = registers.get(other, [])
        other_gated = sum(1 for _, gated in other_registers if gated)
        print(f"{other}: {len(other_registers)} registers, {other_gated} behind a clock gate (not judged)")
    macro_gated = sum(count for (root, gated), count in macro_pins.items() if gated)
    if macro_pins:
        print(f"macro clock pins: {sum(macro_pins.values())}, {macro_gated} behind a clock gate (not judged)")

    ungated = defaultdict(int)
    for instance, gated in clock_registers:
        if not gated:
            ungated[group_name(instance)] += 1

    missing = []
    used = set()
    print(f"ungated {CLOCK} register groups:")
    for group in sorted(ungated):
        reason = next((text for pattern, text in reasons if fnmatch.fnmatchcase(group, pattern)), None)
        if reason is None:
            missing.append(group)
            reason = "NO REASON"
        else:
            used.update(pattern for pattern, _ in reasons if fnmatch.fnmatchcase(group, pattern))
        print(f"  {group:48s} {ungated[group]:5d}  {reason}")
    for pattern, _ in reasons:
        if pattern not in used:
            print(f"note: no ungated group matches '{pattern}'")

    ungated_count = len(clock_registers) - gated_count
    if missing:
        missing_count = sum(ungated[group] for group in missing)
        fail(f"{len(missing)} ungated {CLOCK} register groups ({missing_count} registers) have no reason: "
             f"{', '.join(missing[:8])}{' ...' if len(missing) > 8 else ''}")
    print(f"clock_gating: PASS, {spare_registers} unused spare flip-flops left out, {share:.1f}% of {len(clock_registers)} {CLOCK} registers behind a clock gate, "
          f"{len(ungated)} ungated groups ({ungated_count} registers) each with a reason")


if __name__ == "__main__":
    main()
