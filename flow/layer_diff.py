#!/usr/bin/env python3
"""Routing of two DEFs of one block compared, wires and vias apart, and the rules of a metal-only change."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STACK = ["V0"] + [name for level in range(1, 10) for name in (f"M{level}", f"V{level}")] + ["Pad"]
LEVEL = {name: index for index, name in enumerate(STACK)}
CUTS = {name for name in STACK if name.startswith("V")}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUPPLY_NAMES = {"VDD", "VSS"}
SUPPLY_WIRE_LAYERS = {"M6", "M7", "M8"}
SUPPLY_VIA_METALS = {"M5", "M6", "M7", "M8", "M9"}
TOP_SIGNAL = LEVEL["M7"]
SHOWN = 5


class Unread(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def section(text, name):
    header = re.search(rf"^{name} (\d+) ;[ \t]*$", text, re.M)
    if not header:
        raise Unread(f"no {name} section")
    end = text.find(f"\nEND {name}", header.end())
    if end < 0:
        raise Unread(f"{name} section has no END")
    return int(header.group(1)), text[header.end():end]


def statements(body):
    tokens = []
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if ";" not in words:
            tokens += words
            continue
        while ";" in words:
            stop = words.index(";")
            tokens += words[:stop + 1]
            yield tokens
            tokens = []
            words = words[stop + 1:]
        tokens += words
    if tokens:
        yield tokens + [None]


# via definitions

def fixed_via(name):
    # the technology's own vias: VIA12 to VIA89 and VIA9Pad
    stack = re.fullmatch(r"VIA(\d)(\d)", name)
    if stack and int(stack.group(2)) == int(stack.group(1)) + 1:
        low = stack.group(1)
        return (f"V{low}", (f"M{low}", f"M{stack.group(2)}"))
    if name == "VIA9Pad":
        return ("V9", ("M9", "Pad"))
    return None


def read_vias(text):
    vias = {}
    if not re.search(r"^VIAS \d+ ;", text, re.M):
        return vias
    count, body = section(text, "VIAS")
    read = 0
    for tokens in statements(body):
        read += 1
        if tokens[0] != "-" or tokens[-1] != ";":
            raise Unread(f"VIAS statement: {' '.join(map(str, tokens[:8]))}")
        layers = set()
        index = 2
        while index < len(tokens) - 1:
            if tokens[index] != "+":
                raise Unread(f"VIAS {tokens[1]}: '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "LAYERS":
                layers.update(tokens[index:index + 3])
                index += 3
            elif keyword in ("RECT", "POLYGON"):
                layers.add(tokens[index])
                index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                while tokens[index] == "(":
                    index += 4
            elif keyword in ("VIARULE", "PATTERNNAME", "PATTERN"):
                index += 1
            elif keyword in ("CUTSIZE", "CUTSPACING", "ORIGIN"):
                index += 2
            elif keyword in ("ENCLOSURE", "OFFSET"):
                index += 4
            elif keyword == "ROWCOL":
                index += 2
            else:
                raise Unread(f"VIAS {tokens[1]}: '+ {keyword}'")
        cuts = sorted(layers & CUTS)
        metals = tuple(sorted(layers - CUTS, key=lambda name: LEVEL.get(name, -1)))
        if len(cuts) != 1 or not metals or any(name not in LEVEL for name in metals):
            raise Unread(f"VIAS {tokens[1]}: layers {' '.join(sorted(layers))}")
        vias[tokens[1]] = (cuts[0], metals, " ".join(tokens[2:-1]))
    if read != count:
        raise Unread(f"VIAS declares {count} vias, {read} read")
    return vias


def read_rules(text):
    widths = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if match:
        for rule in re.split(r"\n\s*-\s+", match.group(1))[1:]:
            name = rule.split()[0]
            for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", rule):
                widths[(name, layer)] = width
    return widths


# routes

class Reader:
    """Reads one DEF's NETS and SPECIALNETS into wires, vias and connections per net."""

    def __init__(self, vias, rules, renamed):
        self.vias = vias
        self.rules = rules
        self.renamed = renamed
        self.routing = defaultdict(list)
        self.connections = {}
        self.special_connections = {}
        self.supply = set()
        self.errors = []

    def via_key(self, name, x, y, orient):
        if name not in self.vias:
            raise Unread(f"unknown via {name}")
        return f"V {self.renamed.get(name, name)} {x} {y} {orient}"

    def path(self, tokens, index, special, rule, shapes):
        while True:
            layer = tokens[index]
            if layer not in LEVEL:
                raise Unread(f"layer '{layer}'")
            index += 1
            if special:
                width = tokens[index]
                if not width.isdigit():
                    raise Unread(f"width '{width}' on {layer}")
                index += 1
                while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
            else:
                width = self.rules.get((rule, layer), "default") if rule else "default"
                if tokens[index] == "TAPER":
                    width = "default"
                    index += 1
                elif tokens[index] == "TAPERRULE":
                    width = self.rules.get((tokens[index + 1], layer), "default")
                    index += 2
                if tokens[index] == "STYLE":
                    index += 2
            if tokens[index] != "(":
                raise Unread(f"path on {layer} without a point")
            last = None
            connected = False
            found = len(shapes)
            while True:
                token = tokens[index]
                if token == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    if tokens[index + 3] == ")":
                        extension = "-"
                        index += 4
                    elif tokens[index + 4] == ")":
                        extension = tokens[index + 3]
                        index += 5
                    else:
                        raise Unread(f"point on {layer}")
                    if last:
                        if x == "*":
                            x = last[0]
                        if y == "*":
                            y = last[1]
                    elif x == "*" or y == "*":
                        raise Unread(f"first point on {layer} has '*'")
                    point = (int(x), int(y), extension)
                    if last and connected:
                        low, high = sorted((last, point))
                        shapes.append(f"W {layer} {width} {low[0]} {low[1]} {low[2]} {high[0]} {high[1]} {high[2]}")
                    last = point
                    connected = True
                elif token == "MASK":
                    index += 2
                elif token == "VIRTUAL":
                    connected = False
                    index += 1
                elif token == "RECT":
                    if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise Unread(f"RECT on {layer}")
                    left, bottom, right, top = (int(value) for value in tokens[index + 2:index + 6])
                    corners = (last[0] + left, last[1] + bottom, last[0] + right, last[1] + top)
                    shapes.append(f"R {layer} patch " + " ".join(map(str, corners)))
                    index += 7
                elif token == "NEW" or token == "+" or token == ";" or token is None:
                    break
                else:
                    index += 1
                    orient = "N"
                    if tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    array = ""
                    if tokens[index] == "DO":
                        array = " " + " ".join(tokens[index:index + 7])
                        index += 7
                    shapes.append(self.via_key(token, last[0], last[1], orient) + array)
                    metals = self.vias[token][1]
                    if layer in metals and len(metals) == 2:
                        layer = metals[1] if metals[0] == layer else metals[0]
                        width = "default" if not special and not rule else self.rules.get((rule, layer), width)
            if len(shapes) == found:
                shapes.append(f"W {layer} {width} {last[0]} {last[1]} {last[2]} {last[0]} {last[1]} {last[2]}")
            if tokens[index] != "NEW":
                return index
            index += 1

    def shape(self, tokens, index, keyword, shapes):
        layer = tokens[index] if keyword != "VIA" else None
        name = tokens[index] if keyword == "VIA" else None
        index += 1
        if tokens[index] == "+" and tokens[index + 1] == "MASK":
            index += 3
        orient = "N"
        if keyword == "VIA" and tokens[index] in ORIENTS:
            orient = tokens[index]
            index += 1
        points = []
        while tokens[index] == "(":
            if tokens[index + 3] != ")":
                raise Unread(f"{keyword} point")
            points.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        if keyword == "VIA":
            shapes.extend(self.via_key(name, x, y, orient) for x, y in points)
        elif layer not in LEVEL or (keyword == "RECT" and len(points) != 2) or len(points) < 2:
            raise Unread(f"{keyword} on '{layer}'")
        else:
            shapes.append(f"R {layer} {keyword} " + " ".join(f"{x} {y}" for x, y in points))
        return index

    def net(self, tokens, special):
        if tokens[0] != "-" or len(tokens) < 3:
            raise Unread("statement does not start with '- NAME'")
        if tokens[-1] != ";":
            raise Unread("statement without ';'")
        name = tokens[1]
        index = 2
        pins = []
        while tokens[index] in ("(", "MUSTJOIN"):
            if tokens[index] == "MUSTJOIN":
                index += 1
            if tokens[index] != "(":
                raise Unread("connection")
            pins.append(f"{tokens[index + 1]} {tokens[index + 2]}")
            index += 3
            if tokens[index] == "+" and tokens[index + 1] == "SYNTHESIZED":
                index += 2
            if tokens[index] != ")":
                raise Unread("connection")
            index += 1
        rule = None
        if "NONDEFAULTRULE" in tokens:
            rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
        use = None
        shapes = []
        end = len(tokens) - 1
        while index < end:
            if tokens[index] != "+":
                raise Unread(f"'{tokens[index]}' where '+' was expected")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if tokens[index] != "+":
                    index = self.path(tokens, index, special, rule, shapes)
            elif special and keyword == "SHIELD":
                # shield wires are the metal of the shield net, though listed with the shielded net
                index = self.path(tokens, index + 1, special, rule, self.routing[tokens[index]])
            elif special and keyword in ("RECT", "POLYGON", "VIA"):
                index = self.shape(tokens, index, keyword, shapes)
            elif keyword == "USE":
                use = tokens[index]
                index += 1
            elif keyword in ("NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "XTALK",
                             "FREQUENCY", "VOLTAGE", "ESTCAP", "SHIELDNET"):
                index += 1
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while index < end and tokens[index] != "+":
                    index += 1
            else:
                raise Unread(f"'+ {keyword}'")
        if special:
            if use in ("POWER", "GROUND"):
                self.supply.add(name)
            self.special_connections[name] = sorted(pins)
        else:
            self.connections[name] = sorted(pins)
        self.routing[name] += shapes

    def read(self, text, section_name, special):
        count, body = section(text, section_name)
        read = 0
        seen = set()
        for tokens in statements(body):
            read += 1
            name = tokens[1] if tokens[0] == "-" and len(tokens) > 1 else tokens[0]
            try:
                if name in seen:
                    raise Unread("net given twice")
                seen.add(name)
                self.net(tokens, special)
            except (Unread, IndexError, ValueError, TypeError) as error:
                detail = str(error) if isinstance(error, Unread) else "statement cut short"
                self.errors.append(f"{section_name} {name}: {detail}")
        if read != count:
            self.errors.append(f"{section_name} declares {count} nets, {read} read")


def read_def(text, vias, rules, renamed):
    reader = Reader(vias, rules, renamed)
    for section_name, special in (("SPECIALNETS", True), ("NETS", False)):
        try:
            reader.read(text, section_name, special)
        except Unread as error:
            reader.errors.append(str(error))
    for name, pins in reader.special_connections.items():
        reader.connections.setdefault(name, pins)
    return reader


# touched nets

def read_touched(path, base):
    """Net names one a line, or the lines of a patch: 'net NAME' and 'connect INSTANCE PIN NET'."""
    touched = set()
    wanted = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "net" and len(words) == 2:
            touched.add(plain(words[1]))
        elif words[0] == "connect" and len(words) == 4:
            touched.add(plain(words[3]))
            wanted[plain(f"{words[1]} {words[2]}")] = True
        elif len(words) == 1:
            touched.add(plain(words[0]))
        else:
            raise Unread(f"touched list line '{line.strip()}'")
    if wanted:
        for name, pins in base.connections.items():
            if any(plain(pin) in wanted for pin in pins):
                touched.add(plain(name))
    return touched


# comparison

def layers_of(shape, vias):
    fields = shape.split()
    if fields[0] == "V":
        cut, metals, _ = vias[fields[1]]
        return "via", fields[1].split("@")[0], cut, metals
    return "wire", fields[2], fields[1], (fields[1],)


def table(title, header, rows, left):
    print(title)
    if not rows:
        print("  none")
        return
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(value).ljust(width) if column < left else str(value).rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))


def listed(names):
    names = sorted(names)
    return ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the released layout")
    parser.add_argument("changed", help="DEF of the changed layout")
    parser.add_argument("--touched", help="nets whose pins the change moved, one a line, or the change's patch")
    parser.add_argument("--moved-bound", type=int, help="most untouched nets the router may move")
    parser.add_argument("--moved", help="file for the untouched nets whose routes differ")
    parser.add_argument("--nets", help="file for the names of the nets whose routes differ")
    parser.add_argument("--supply-kept", action="store_true", help="a change of signal routes alone: no supply shape may change")
    arguments = parser.parse_args()
    wire_layers = set() if arguments.supply_kept else SUPPLY_WIRE_LAYERS
    via_metals = set() if arguments.supply_kept else SUPPLY_VIA_METALS

    texts = [Path(path).read_text() for path in (arguments.start, arguments.changed)]
    errors = []
    via_sets = []
    for label, text in zip(("start", "changed"), texts):
        try:
            via_sets.append(read_vias(text))
        except Unread as error:
            errors.append(f"{label} {error}")
            via_sets.append({})

    # a via name defined otherwise in the changed DEF is another via
    vias = {}
    renamed = [{}, {}]
    for index, own in enumerate(via_sets):
        for name, definition in own.items():
            other = via_sets[1 - index].get(name)
            if other and other[2] != definition[2]:
                renamed[index][name] = f"{name}@{index}"
                vias[f"{name}@{index}"] = definition
            else:
                vias[name] = definition
    for index in (0, 1):
        for name in ("VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67", "VIA78", "VIA89", "VIA9Pad"):
            if name not in via_sets[index]:
                via_sets[index][name] = fixed_via(name) + ("fixed",)
                vias.setdefault(name, via_sets[index][name])

    readers = []
    for label, text, own, renames in zip(("start", "changed"), texts, via_sets, renamed):
        reader = read_def(text, own, read_rules(text), renames)
        errors += [f"{label} {error}" for error in reader.errors]
        readers.append(reader)
    del texts
    base, changed = readers

    touched = None
    if arguments.touched:
        try:
            touched = read_touched(arguments.touched, base)
        except (Unread, OSError) as error:
            errors.append(str(error))

    # lost and new shapes of every net
    supply = base.supply | changed.supply | SUPPLY_NAMES
    wires = defaultdict(lambda: [0, 0])
    via_counts = defaultdict(lambda: [0, 0])
    by_layer = defaultdict(lambda: [0, 0, 0, 0])
    rerouted = {}
    for name in sorted(set(base.routing) | set(changed.routing)):
        before, after = base.routing.get(name, []), changed.routing.get(name, [])
        if before == after:
            continue
        difference = Counter(before)
        difference.subtract(Counter(after))
        if not any(difference.values()):
            continue
        net_class = "supply" if name in supply else "signal"
        rerouted[name] = net_class
        for shape, count in difference.items():
            if not count:
                continue
            side = 0 if count > 0 else 1
            kind, label, layer, metals = layers_of(shape, vias)
            if kind == "wire":
                wires[(layer, label, net_class)][side] += abs(count)
                by_layer[(layer, net_class)][side] += abs(count)
            else:
                via_counts[(label, layer, " ".join(metals), net_class)][side] += abs(count)
                by_layer[(layer, net_class)][2 + side] += abs(count)

    signal_changed = sorted(name for name, net_class in rerouted.items() if net_class == "signal")
    print(f"layer_diff: {len(rerouted)} nets with other routes "
          f"({len(rerouted) - len(signal_changed)} supply, {len(signal_changed)} signal)")
    table("by layer", ["layer", "class", "wires lost", "wires new", "vias lost", "vias new"],
          sorted(([layer, net_class] + counts for (layer, net_class), counts in by_layer.items()),
                 key=lambda row: (LEVEL[row[0]], row[1])), 2)
    table("wires", ["layer", "width", "class", "lost", "new"],
          sorted(([layer, width, net_class] + counts for (layer, width, net_class), counts in wires.items()),
                 key=lambda row: (LEVEL[row[0]], row[2], row[1])), 3)
    table("vias", ["via", "cut", "pads", "class", "lost", "new"],
          sorted(([name, cut, pads, net_class] + counts for (name, cut, pads, net_class), counts in via_counts.items()),
                 key=lambda row: (LEVEL[row[1]], row[3], row[0])), 4)
    print("layers changed: " + " ".join(sorted({layer for layer, _ in by_layer}, key=LEVEL.get)))
    if arguments.nets:
        Path(arguments.nets).write_text("".join(f"{name}\n" for name in sorted(rerouted)))

    # rules
    results = []

    def rule(letter, text, failures):
        results.append((letter, text, failures))

    if errors:
        for error in errors[:20]:
            print(f"unread: {error}")
        for letter in "abcd":
            rule(letter, "", ["not checked, the DEFs were not read whole"])
        rule("e", "", [f"unread: {len(errors)} statements or sections ({'; '.join(errors[:3])})"])
    else:
        def counted(counts):
            return f"{counts[0]} lost, {counts[1]} new"

        found = []
        for (layer, width, net_class), counts in sorted(wires.items()):
            if layer == "M9":
                found.append(f"M9 wires changed ({net_class}, width {width}: {counted(counts)})")
        rule("a", "no M9 wire changed", found)

        found = []
        for layer in sorted({layer for layer, _, net_class in wires if net_class == "supply"}, key=LEVEL.get):
            if layer not in wire_layers:
                counts = [sum(value[side] for key, value in wires.items() if key[0] == layer and key[2] == "supply")
                          for side in (0, 1)]
                found.append(f"supply wires changed on {layer} ({counted(counts)})")
        for (name, cut, pads, net_class), counts in sorted(via_counts.items()):
            if net_class == "supply" and not set(pads.split()) <= via_metals:
                found.append(f"supply vias changed on {cut} ({name}, pads {pads}: {counted(counts)})")
        rule("b", "no supply wire or via changed" if arguments.supply_kept
             else "supply changed only in M6 to M8 wires and V5 to V8 vias", found)

        found = []
        for (layer, width, net_class), counts in sorted(wires.items(), key=lambda item: LEVEL[item[0][0]]):
            if net_class == "signal" and LEVEL[layer] > TOP_SIGNAL:
                found.append(f"signal wires changed on {layer} ({counted(counts)})")
        for (name, cut, pads, net_class), counts in sorted(via_counts.items()):
            if net_class == "signal" and max(LEVEL[pad] for pad in pads.split()) > TOP_SIGNAL:
                found.append(f"signal vias changed on {cut} ({name}, pads {pads}: {counted(counts)})")
        rule("c", "no signal wire or via changed above M7", found)

        found = []
        if touched is None or arguments.moved_bound is None:
            found.append("no touched list or moved-net bound given")
        else:
            names = set(changed.connections) | set(base.connections)
            missing = [name for name in names if plain(name) in touched and name not in changed.connections]
            known = {plain(name) for name in names}
            missing += [name for name in touched if name not in known]
            new = [name for name in names if name not in base.connections and plain(name) not in touched]
            lost = [name for name in names if name not in changed.connections and plain(name) not in touched]
            rewired = [name for name in names if name in base.connections and name in changed.connections
                       and plain(name) not in touched and base.connections[name] != changed.connections[name]]
            moved = [name for name in signal_changed if plain(name) not in touched
                     and name in base.connections and name in changed.connections
                     and base.connections[name] == changed.connections[name]]
            if arguments.moved:
                Path(arguments.moved).write_text("".join(f"{name}\n" for name in sorted(moved)))
            if missing:
                found.append(f"touched nets missing: {len(missing)} ({listed(missing)})")
            if new:
                found.append(f"new nets not touched: {len(new)} ({listed(new)})")
            if lost:
                found.append(f"removed nets not touched: {len(lost)} ({listed(lost)})")
            if rewired:
                found.append(f"untouched nets with other connections: {len(rewired)} ({listed(rewired)})")
            if len(moved) > arguments.moved_bound:
                found.append(f"moved nets over the bound: {len(moved)} of at most {arguments.moved_bound}")
            rerouted_touched = sum(1 for name in signal_changed if plain(name) in touched)
            print(f"signal nets with other routes: {rerouted_touched} touched ({len(touched)} in the list), "
                  f"{len(moved)} moved (bound {arguments.moved_bound})")
        rule("d", "signal routes changed on touched nets and on moved nets of the same connections", found)
        rule("e", "every statement of VIAS, SPECIALNETS and NETS read", [])

    reasons = []
    for letter, text, failures in results:
        if failures:
            print(f"rule {letter}: FAIL, " + "; ".join(failures))
            reasons += failures
        else:
            print(f"rule {letter}: PASS, {text}")
    if errors:
        reasons = results[-1][2]
    if reasons:
        print("layer_diff: FAIL, " + "; ".join(reasons))
        return 1
    print("layer_diff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
