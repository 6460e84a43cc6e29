#!/usr/bin/env python3
"""Workload power, cell area and hold cells of a finished layout, by class."""
import argparse
import collections
import glob
import json
import os
import re
import sys
import time

KIT = "/opt/orfs/flow/platforms/asap7/lef"
MACRO = os.environ.get("VXU_MACRO") or "fakeregfile_64x64"
LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", f"{MACRO}.lef")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rdata_out"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
BUFFERS = ("BUF", "INV", "CKINV", "HB")
REGISTERS = ("DFF", "SDF", "DHL", "DLL")
CLOCK_PORTS = ("clk", "apb_pclk")
TRACE_DEPTH = 30
TOLERANCE = 0.005
HOLD_CAUSES = [("a", "scan input (SI)"), ("b", "SRAM input"), ("c", "registers behind different clock gates"),
               ("d", "registers behind one gate, or both ungated"), ("e", "from input ports"), ("f", "other")]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    sys.exit(f"breakdown: FAIL, {message}")


def open_file(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return open(path)


def is_output(pin):
    return pin.split("[")[0] in OUTPUTS


def is_sequential(cell):
    return cell.startswith(REGISTERS + ("ICG", "TIE")) or cell == MACRO


def tally(groups, key, value):
    groups[key][0] += 1
    groups[key][1] += value


def origin(name):
    """First level of a synthesized cell's name, or the naming pattern of a cell that layout added."""
    if "." in name:
        return name.split(".")[0], True
    if re.fullmatch(r"_\d+_(_\d+)?", name):
        return "top", True
    return (re.sub(r"\d.*", "", name).rstrip("_") or name) + "*", False


# netlist

def span(msb, lsb):
    return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)


def expand(tokens, widths):
    bits, index = [], 0
    while index < len(tokens):
        token, index = tokens[index], index + 1
        if token in "{},":
            continue
        if "'" in token:
            bits += [None] * int(token.split("'")[0] or 1)
            continue
        if token[0].isdigit() or token == "(":
            fail(f"cannot read the expression {' '.join(tokens)[:80]}")
        name = token.lstrip("\\")
        if index < len(tokens) and tokens[index] == "[":
            close = tokens.index("]", index)
            inside, index = tokens[index + 1:close], close + 1
            if len(inside) == 3:
                bits += [f"{name}[{bit}]" for bit in span(int(inside[0]), int(inside[2]))]
            else:
                bits.append(f"{name}[{inside[0]}]")
        else:
            bits += [f"{name}[{bit}]" for bit in widths[name]] if name in widths else [name]
    return bits


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open_file(path).read(), flags=re.S)
    statements = [[]]
    for token in TOKEN.findall(text):
        if token == ";":
            statements.append([])
        elif token != "endmodule":
            statements[-1].append(token)
    cells, ports, widths, joins = {}, {}, {}, []
    for words in filter(None, statements):
        if words[0] == "module":
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            bits = None
            if words[1] == "[":
                bits, words = list(span(int(words[2]), int(words[4]))), words[:1] + words[6:]
            for name in (word.lstrip("\\") for word in words[1:] if word != ","):
                if bits is not None:
                    widths[name] = bits
                if words[0] != "wire":
                    ports.update((bit, words[0]) for bit in expand([name], widths))
            continue
        if words[0] == "assign":
            equals = words.index("=")
            left, right = expand(words[1:equals], widths), expand(words[equals + 1:], widths)
            if len(left) != len(right):
                fail(f"assign of unequal widths: {' '.join(words)[:80]}")
            joins += [pair for pair in zip(left, right) if None not in pair]
            continue
        if len(words) < 4 or words[2] != "(":
            fail(f"cannot read the statement {' '.join(words)[:80]}")
        name, pins, index = words[1].lstrip("\\"), {}, 3
        while index < len(words):
            if words[index] in ",)":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                fail(f"cannot read the connections of {name}: {' '.join(words[index:index + 4])}")
            depth, end = 1, index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            pin, nets = words[index + 1], expand(words[index + 3:end - 1], widths)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                pins.update((f"{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets))
            index = end
        cells[name] = (words[0], pins)

    # nets joined by assign statements take one name
    parent = {}

    def root(net):
        while net in parent:
            net = parent[net]
        return net
    for left, right in joins:
        left, right = (right, left) if root(left) in ports else (left, right)
        if root(left) != root(right):
            parent[root(left)] = root(right)
    for _, pins in cells.values():
        pins.update([(pin, root(net)) for pin, net in pins.items() if net in parent])

    driver, loads = {}, collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            driver[root(port)] = (None, port)
        else:
            loads[root(port)].append((None, port))
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if net is not None and is_output(pin):
                driver[net] = (name, pin)
            elif net is not None:
                loads[net].append((name, pin))
    return cells, ports, driver, loads


# layout, kit, power and activity

def read_def(path):
    inside, components = False, {}
    for line in open_file(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return components
        elif inside and line.strip():
            words = line.split()
            if words[0] != "-" or len(words) < 3:
                fail(f"cannot read the DEF component {line.strip()[:80]}")
            components[re.sub(r"\\(.)", r"\1", words[1])] = words[2]
    fail(f"{path} has no COMPONENTS section")


def read_lef(paths):
    sizes, name = {}, None
    for path in paths:
        for words in (line.split() for line in open_file(path)):
            if words[:1] in (["MACRO"], ["SITE"]):
                name = words[1] if words[0] == "MACRO" else None
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    rates = {}
    for number, line in enumerate(open_file(path), 1):
        # the loop at the end that applies the values holds no figures
        if not line.startswith("set "):
            continue
        match = pattern.match(line.strip())
        if match is None:
            fail(f"{path}:{number} cannot be read: {line.strip()[:80]}")
        rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    return rates


def read_power(path):
    rows = {}
    with open_file(path) as table:
        if next(table, "").split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} does not start with the expected header")
        for number, line in enumerate(table, 2):
            if not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            try:
                internal, switching, leakage, total = map(float, words[2:])
            except ValueError:
                fail(f"{path}:{number} cannot be read: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}:{number}: the parts of {words[0]} do not add up to its total")
            rows[words[0]] = (words[1], internal, total)
    return rows


def read_energies(folder):
    """Energy per edge (pJ) and kind (pin or bus) of the macro's inputs, from the Liberty sign-off used."""
    for path in sorted(glob.glob(os.path.join(folder, "*.lib"))):
        text = open(path).read()
        if not re.search(rf"cell\s*\(\s*{MACRO}\s*\)", text):
            continue
        energies = {}
        for kind, name, body in re.findall(r"\n\s*(pin|bus)\s*\((\w+)\)(.*?)(?=\n\s*(?:pin|bus)\s*\(|\Z)", text, re.S):
            tables = re.findall(r'values\s*\(\s*"([^"]*)"', body.partition("internal_power")[2])
            values = [float(value) for row in tables for value in row.split(",")]
            if values:
                energies[name] = (kind, sum(values) / len(values))
        if "rclk" in energies and "wclk" in energies:
            return energies
    fail(f"no Liberty in {folder} gives the internal power of {MACRO}'s rclk and wclk")


def table(title, header, rows):
    rows = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return [title, "-" * len(title), "", rule, lines[0], rule] + lines[1:] + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description="power, area and hold cells of a finished layout")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", required=True)
    parser.add_argument("--power-dir",
                        help="the sign-off command's power folder; a report.json beside it gives the recorded figures")
    parser.add_argument("--activity", help="the activity of that power run; without both, area and hold cells only")
    parser.add_argument("--out")
    parser.add_argument("--max-hold-cells", type=int, help="fail above this many hold cells")
    args = parser.parse_args()
    if (args.power_dir is None) != (args.activity is None):
        fail("--power-dir and --activity go together")
    with_power = args.power_dir is not None
    start = time.time()

    cells, ports, driver, loads = read_netlist(args.netlist)
    components = read_def(getattr(args, "def"))
    sizes = read_lef([os.path.join(KIT, name) for name in LEFS])
    rates, power, energies, recorded = {}, {}, {}, {}
    if with_power:
        rates = read_activity(args.activity)
        power = read_power(os.path.join(args.power_dir, "instances.tsv"))
        energies = read_energies(args.power_dir)
        summary = os.path.join(os.path.dirname(os.path.abspath(args.power_dir)), "report.json")
        recorded = json.load(open(summary)).get("figures", {}) if os.path.isfile(summary) else {}

    # the netlist, the DEF and the power table must name the same cells
    logical = {name for name, cell in components.items() if not cell.startswith(PHYSICAL)}
    for label, names in (("the DEF", logical),) + ((("instances.tsv", power),) if with_power else ()):
        missing = sorted(set(cells) - set(names))
        if missing:
            fail(f"{label} lacks {len(missing)} cells of the netlist, such as {missing[0]}")
    extra = [name for name, row in power.items() if name not in cells and not row[0].startswith(PHYSICAL)]
    if extra or logical - set(cells):
        fail(f"{len(extra)} rows of instances.tsv and {len(logical - set(cells))} DEF cells are not in the netlist")
    unsized = sorted({cell for cell in components.values() if cell not in sizes})
    if unsized:
        fail(f"the kit's LEF gives no size for {', '.join(unsized[:5])}")

    # clock network, traced from the clock ports
    clock_cells, clock_of, stray, seen = set(), {}, [], set()
    stack = [(port, (port, None)) for port in CLOCK_PORTS if port in ports]
    while stack:
        net, key = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell, pins = cells[name] if name else ("", {})
            if cell.startswith(BUFFERS) and pin == "A":
                clock_cells.add(name)
                stack.append((pins.get("Y"), key))
            elif cell.startswith("ICG") and pin == "CLK":
                clock_of[(name, pin)] = key
                stack.append((pins.get("GCLK"), (key[0], name)))
            elif name and pin in ("CLK", "rclk", "wclk"):
                clock_of[(name, pin)] = key
            else:
                stray.append(pin)
    unclocked = [name for name, (cell, _) in cells.items()
                 if cell.startswith(REGISTERS) and (name, "CLK") not in clock_of]

    # SRAM power by port
    def rate(name, pin):
        net = cells[name][1].get(pin)
        source, source_pin = driver.get(net, (None, None))
        for key in (f"{name}.{pin}", f"{source}.{source_pin}" if source else source_pin):
            if key in rates:
                return rates[key]
        fail(f"the activity has neither {name}.{pin} nor the driver of its net {net}")

    out, macro_rows, copies, left_out = [], [], collections.defaultdict(lambda: [0.0] * 4), 0.0
    macros = sorted(name for name, (cell, _) in cells.items() if cell == MACRO)
    for name in macros if with_power else []:
        _, internal, total = power[name]
        clocks = [rate(name, pin) * energies[pin][1] * 1e-12 for pin in ("rclk", "wclk")]
        # The sign-off power has the internal power of the macro's scalar pins but none of its
        # buses' (0.013 pJ per edge), so the check counts the scalar pins and the buses are shown apart.
        inputs = [pin for pin in cells[name][1] if not is_output(pin) and pin not in ("rclk", "wclk")]
        energy = {pin: energies.get(pin.split("[")[0], ("", 0.0)) for pin in inputs}
        scalar = sum(rate(name, pin) * energy[pin][1] * 1e-12 for pin in inputs if energy[pin][0] == "pin")
        left_out += sum(rate(name, pin) * energy[pin][1] * 1e-12 for pin in inputs if energy[pin][0] == "bus")
        error = (sum(clocks) + scalar - internal) / internal
        if abs(error) > TOLERANCE:
            fail(f"rclk, wclk and the pins of {name} miss its internal power by {error * 100:+.2f}%")
        rest = total - sum(clocks)
        macro_rows.append([name] + [f"{value * 1e3:.3f}" for value in clocks + [rest, total]]
                          + [f"{(sum(clocks) + scalar) * 1e3:.4f}", f"{internal * 1e3:.4f}", f"{error * 100:+.3f}%"])
        copy = next((part for part in name.split(".") if part.startswith("u_copy")), "other")
        for sums in (copies[copy], copies["all"]):
            for column, value in enumerate(clocks + [rest, total]):
                sums[column] += value
    if with_power:
        out += table("SRAM power by port (mW)", ["macro", "rclk", "wclk", "rest", "total", "ports + pins",
                                                 "internal (tsv)", "check"], macro_rows)
        out += [f"An edge of rclk costs {energies['rclk'][1]} pJ and one of wclk {energies['wclk'][1]} pJ (the "
                "Liberty in the power folder), at the rate of the pin, or of its net's driver, in the activity file. "
                "The check adds the scalar pins (ren_in, wen_in) and compares with the internal power in "
                "instances.tsv.",
                f"The macro's bus pins (0.013 pJ an edge in its Liberty) would add {left_out * 1e3:.2f} mW over all "
                "macros, and instances.tsv holds none of it.", ""]
        out += table("SRAM power by copy (mW)", ["copy", "rclk", "wclk", "rest", "total"],
                     [[copy] + [f"{value * 1e3:.3f}" for value in sums] for copy, sums in sorted(copies.items())])

    # classes of power and area
    kinds, units = {}, {}
    for name, cell in components.items():
        unit, synthesized = origin(name)
        inputs = [net for pin, net in cells[name][1].items() if not is_output(pin) and net] if name in cells else []
        rules = [(cell.startswith(PHYSICAL), "fill, decap, tap"), (cell == MACRO, "SRAM macros"),
                 (cell.startswith("TIE"), "tie cells"), (cell.startswith("ICG"), "clock gates"),
                 (cell.startswith(REGISTERS), "registers"), (name in clock_cells, "clock buffers, inverters"),
                 (re.fullmatch(r"hold\d+", name), "hold cells"),
                 (not synthesized, f"repair, {unit}"),
                 (len(inputs) != len(set(inputs)), f"logic with joined inputs, {unit}"), (True, f"logic, {unit}")]
        kinds[name] = next(label for test, label in rules if test)
        units[name] = unit if synthesized else "added in layout"

    classes, summed, total_w = collections.defaultdict(lambda: [0, 0.0]), 0.0, 0.0
    if with_power:
        for name, (_, _, total) in power.items():
            kind = kinds.get(name, "fill, decap, tap").replace("logic with joined inputs", "logic")
            if kind != "SRAM macros":
                tally(classes, kind, total)
        for column, label in enumerate(("SRAM rclk", "SRAM wclk", "SRAM rest")):
            classes[label] = [len(macros), copies["all"][column]]
        total_w = sum(row[2] for row in power.values())
        summed = sum(value for _, value in classes.values())
        leading = ["SRAM rclk", "SRAM wclk", "SRAM rest", "clock buffers, inverters", "clock gates", "registers"]
        order = lambda item: (leading.index(item[0]) if item[0] in leading else len(leading),
                              item[0].startswith(("logic", "repair", "fill")), item[0])
        out += table("Power by class", ["class", "cells", "mW", "share"],
                     [[label, count, f"{value * 1e3:.3f}", f"{100 * value / total_w:.1f}%"]
                      for label, (count, value) in sorted(classes.items(), key=order)]
                     + [["sum", len(power), f"{summed * 1e3:.3f}", ""]])
        out += [f"The classes sum to {summed * 1e3:.3f} mW and instances.tsv to {total_w * 1e3:.3f} mW "
                f"(difference {(summed - total_w) * 1e3:+.4f} mW). The clock network was traced from the ports "
                f"{' and '.join(CLOCK_PORTS)} through buffers, inverters and clock gates ({len(clock_cells)} buffers "
                f"and inverters, {len(stray)} other pins reached, {len(unclocked)} registers not reached).", ""]

    # cell area
    placed = [name for name, cell in components.items() if not cell.startswith(PHYSICAL) and cell != MACRO]
    area = {name: sizes[cell] for name, cell in components.items()}
    by_unit, by_kind, joined = (collections.defaultdict(lambda: [0, 0.0]) for _ in range(3))
    for name in placed:
        kind = re.sub(r", .*", "", kinds[name])
        tally(by_unit, units[name], area[name])
        tally(by_kind, "other logic" if kind == "logic" else kind, area[name])
        if "joined" in kind:
            tally(joined, components[name], area[name])
    cell_area = sum(area[name] for name in placed)
    rows = lambda groups: [[key, count, f"{value:.2f}", f"{100 * value / cell_area:.1f}%"]
                           for key, (count, value) in sorted(groups.items(), key=lambda item: -item[1][1])]
    out += table("Cell area by unit (um2)", ["unit", "cells", "area", "share"], rows(by_unit))
    out += table("Cell area by kind (um2)", ["kind", "cells", "area", "share"], rows(by_kind))
    out += table("Cells with joined inputs, top types", ["cell", "cells", "area", "share"], rows(joined)[:8])
    slvt = [name for name in placed if components[name].endswith("_ASAP7_75t_SL")]
    slvt_area = sum(area[name] for name in slvt)
    out += [f"Standard cells are counted by the sign-off command's rule, every cell in the rows that has "
            f"signal pins, so tie cells count and FILLER*, DECAP* and TAPCELL* do not. The {len(macros)} macros "
            f"take {sum(area[name] for name in macros):.2f} um2 more. SLVT cells: {len(slvt)} "
            f"({100 * len(slvt) / len(placed):.2f}% of the cells, {100 * slvt_area / cell_area:.2f}% of the area).", ""]

    # hold cells, by the pins their chain protects and what launches the path
    def fanout(net, through):
        ends, stack, visited = [], [(net, 0)], set()
        while stack:
            net, depth = stack.pop()
            if net is None or net in visited or depth > TRACE_DEPTH:
                continue
            visited.add(net)
            for load, pin in loads[net]:
                cell, pins = cells[load] if load else ("", {})
                if load and through(cell):
                    stack += [(output, depth + 1) for output_pin, output in pins.items() if is_output(output_pin)]
                else:
                    ends.append((load, pin))
        return ends

    def launches(net):
        found, frontier, visited = [], [net], set()
        for depth in range(TRACE_DEPTH):
            upstream = []
            for net in frontier:
                if net is None or net in visited or net not in driver:
                    continue
                visited.add(net)
                source, pin = driver[net]
                cell, pins = cells[source] if source else ("", {})
                if source is None:
                    found.append((depth, "port", pin))
                elif cell.startswith(REGISTERS) or cell == MACRO:
                    found.append((depth, source, clock_of.get((source, "rclk" if cell == MACRO else "CLK"))))
                elif not cell.startswith("TIE"):
                    upstream += [input_net for input_pin, input_net in pins.items() if not is_output(input_pin)]
            frontier = upstream
        return found, any(net not in visited for net in frontier)

    def gate_name(key):
        return f"{key[1] or key[0] + ' (ungated)'}" if key else "no clock"

    def cause_of(ends, end_cells, captures, points):
        registers = {key for _, source, key in points if source != "port"}
        crossing = {(launch, capture) for launch in registers for capture in captures if launch != capture}
        if any(pin == "SI" and cell.startswith(REGISTERS) for (_, pin), cell in zip(ends, end_cells)):
            return "a", set()
        if MACRO in end_cells:
            return "b", set()
        if captures and registers:
            return ("c", crossing) if crossing else ("d", set())
        return ("e" if captures and points else "f"), set()

    holds = sorted(name for name, kind in kinds.items() if kind == "hold cells")
    causes, via_logic, any_launch, pairs = (collections.Counter() for _ in range(4))
    cut = 0
    for name in holds:
        output = cells[name][1].get("Y")
        ends, logic = fanout(output, lambda cell: cell.startswith(BUFFERS)), False
        # A chain that ends on logic is followed on through it to the registers or macros it reaches.
        if not any(load is None or is_sequential(cells[load][0]) for load, _ in ends):
            ends, logic = fanout(output, lambda cell: not is_sequential(cell)), True
        end_cells = [cells[load][0] if load else "" for load, _ in ends]
        captures = {clock_of.get((load, "CLK")) for (load, _), cell in zip(ends, end_cells)
                    if cell.startswith(REGISTERS + ("ICG",))}
        launched, limited = launches(cells[name][1].get("A"))
        cut += limited
        # The hold check is set by the shortest path, so the launch points with the fewest levels
        # of logic decide. The last column takes every launch point in the fan-in instead.
        closest = min((depth for depth, _, _ in launched), default=None)
        nearest = [point for point in launched if point[0] == closest]
        cause, crossing = cause_of(ends, end_cells, captures, nearest)
        causes[cause] += 1
        via_logic[cause] += logic
        any_launch[cause_of(ends, end_cells, captures, launched)[0]] += 1
        pairs.update((gate_name(launch), gate_name(capture)) for launch, capture in crossing)
    out += table("Hold cells by cause", ["class", "cause", "cells", "through logic", "any launch"],
                 [[key, label, causes[key], via_logic[key], any_launch[key]] for key, label in HOLD_CAUSES]
                 + [["all", "total", len(holds), sum(via_logic.values()), sum(any_launch.values())]])
    delay_buffers = sum(1 for name, cell in components.items() if cell.startswith("HB") and kinds[name] != "hold cells")
    out += [f"Hold cells are the cells that hold repair inserted, which it names hold<N>, whatever their kind. "
            f"Other repairs used {delay_buffers} HB delay cells as buffers, and these count as repair. "
            f"Chains that end on logic are followed through it. Fan-in is traced back {TRACE_DEPTH} levels "
            f"of logic ({cut} cells reached that limit), and the nearest launch points classify the cell.", ""]
    top = sorted(pairs.items(), key=lambda item: (-item[1], item[0]))[:10]
    out += table("Class c, most frequent pairs of clock gates", ["launching gate", "capturing gate", "cells"],
                 [[launch, capture, count] for (launch, capture), count in top])
    out += ["A cell counts once for each pair of differing gates on its path.", ""]

    # against the sign-off record
    if with_power:
        figures = [("power_mw", summed * 1e3, "all classes"), ("macro_power_mw", copies["all"][3] * 1e3, "SRAM macros"),
                   ("clock_power_mw", (classes["clock buffers, inverters"][1] + classes["clock gates"][1]) * 1e3,
                    "clock buffers and gates"), ("sequential_power_mw", classes["registers"][1] * 1e3, "registers"),
                   ("placed_cells", len(placed), "standard cells"), ("cell_area_um2", cell_area, "standard cells")]
        number = lambda value, sign="": f"{round(value, 6) + 0.0:{sign}.3f}" if isinstance(value, float) else f"{value:{sign}d}"
        out += table("Against the sign-off record", ["figure", "here", "recorded", "difference", "here from"],
                     [[key, number(value), number(recorded[key]), number(value - recorded[key], "+"), note]
                      for key, value, note in figures if key in recorded])
        out.append(f"Run time {time.time() - start:.1f} s.")
        for total in [total_w * 1e3] + ([recorded["power_mw"]] if "power_mw" in recorded else []):
            if abs(summed * 1e3 - total) > TOLERANCE * total:
                fail(f"the power classes sum to {summed * 1e3:.3f} mW against a total of {total:.3f} mW")

    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as report:
            report.write(text)
    if args.max_hold_cells is not None:
        if len(holds) > args.max_hold_cells:
            fail(f"{len(holds)} hold cells, more than the {args.max_hold_cells} allowed")
        print(f"breakdown: PASS, {len(holds)} hold cells, at most {args.max_hold_cells} allowed")


if __name__ == "__main__":
    main()
