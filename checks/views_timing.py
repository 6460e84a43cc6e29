#!/usr/bin/env python3
"""Compares each port group's worst slack through the block's timing model with the flat block."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CHECKS = {"ss": "setup", "ff": "hold"}
UNBUDGETED = {"clk", "apb_pclk", "rst_n", "apb_presetn", "scan_en", "scan_mode"}


def fail(message):
    print(f"views_timing: FAIL, {message}")
    sys.exit(1)


TOP = os.environ.get("VXU_TOP") or "vxu"


def write_wrapper(netlist, path):
    with open(netlist) as source:
        text = source.read()
    header = re.search(rf"^module {TOP}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"no module {TOP} in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():text.index("endmodule", header.end())]
    declarations = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M):
        declarations[match.group(3)] = (match.group(1), match.group(2) or "")
    if set(names) != set(declarations):
        fail(f"ports of {netlist} and their declarations differ")
    lines = [f"module vxu_wrapper ({', '.join(names)});"]
    for name in names:
        direction, width = declarations[name]
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


def session(settings, log):
    try:
        with open(log, "w") as output:
            status = subprocess.run(["sta", "-no_splash", "-exit", "checks/views_timing.tcl"],
                                    env=dict(os.environ, **settings), stdout=output, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        return f"sta did not start: {error}"
    # The timer drops a constraint whose names match nothing with only a warning, so any warning
    # that is not about the cell libraries counts as an error.
    with open(log) as output:
        errors = [line.strip() for line in output
                  if line.startswith("Error") or (line.startswith("Warning") and not re.search(r"\.lib(\.gz)? line", line))]
    if errors:
        return f"{log}: {errors[0]}"
    if status != 0 or not os.path.exists(settings["views_result"]):
        return f"{log} ended with status {status}"
    return None


def read_result(path):
    ports, others = {}, set()
    with open(path) as result:
        for line in result:
            line = line.strip()
            match = re.fullmatch(r"port \{(.+?)\} (\S+) none", line)
            if match:
                ports[match.group(2)] = (match.group(1), None, None)
                continue
            match = re.fullmatch(r"port \{(.+?)\} (\S+) (-?[0-9.]+) (\S+)", line)
            if match:
                ports[match.group(2)] = (match.group(1), float(match.group(3)), match.group(4))
                continue
            match = re.fullmatch(r"other (\S+)", line)
            if match:
                others.add(match.group(1))
                continue
            fail(f"unread line in {path}: {line}")
    if not ports:
        fail(f"no ports in {path}")
    return ports, others


def worst(ports):
    groups = {}
    for port, (group, slack, pin) in ports.items():
        if slack is not None and (group not in groups or slack < groups[group][0]):
            groups[group] = (slack, port, pin)
        groups.setdefault(group, None)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--out", default="build/views/check")
    parser.add_argument("--flat", help="folder whose flat results are taken instead of timing the block again")
    parser.add_argument("--spef", help="parasitics of the flat timing, {CORNER} for ss or ff; default VIEWS/TOP_{CORNER}.spef")
    parser.add_argument("--sdc", help="integration SDC, default VIEWS/TOP_func.sdc")
    parser.add_argument("--shift-sdc", help="integration SDC of the shift mode, only read; default VIEWS/TOP_shift.sdc")
    parser.add_argument("--model-ss", help="SS model, default VIEWS/TOP_ss.lib")
    parser.add_argument("--model-ff", help="FF model, default VIEWS/TOP_ff.lib")
    parser.add_argument("--tolerance", type=float, default=5.0)
    arguments = parser.parse_args()

    views = arguments.views
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    sdc = arguments.sdc or f"{views}/{TOP}_func.sdc"
    shift_sdc = arguments.shift_sdc or f"{views}/{TOP}_shift.sdc"
    models = {"ss": arguments.model_ss or f"{views}/{TOP}_ss.lib", "ff": arguments.model_ff or f"{views}/{TOP}_ff.lib"}
    spef = arguments.spef or f"{views}/{TOP}_{{CORNER}}.spef"
    needed = [f"{views}/{TOP}.v", sdc, shift_sdc, *models.values()]
    if arguments.flat:
        needed += [f"{arguments.flat}/flat_{corner}.txt" for corner in CHECKS]
    else:
        needed += [spef.replace("{CORNER}", corner) for corner in CHECKS]
    for path in needed:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    for path in (sdc, shift_sdc):
        with open(path) as constraints:
            reads = [line.strip() for line in constraints if re.match(r"\s*(source|read_\w+|include)\b", line)]
        if reads:
            fail(f"{path} reads another file: {reads[0]}")
    write_wrapper(f"{views}/{TOP}.v", f"{out}/wrapper.v")

    # sessions, one corner each, two at a time
    runs = {}
    for corner in CHECKS:
        if not arguments.flat:
            runs[f"flat_{corner}"] = {"views_kind": "flat", "views_corner": corner, "views_netlist": f"{views}/{TOP}.v",
                                      "views_spef": spef.replace("{CORNER}", corner)}
        runs[f"model_{corner}"] = {"views_kind": "model", "views_corner": corner, "views_model": models[corner],
                                   "views_wrapper": f"{out}/wrapper.v", "views_sdc": sdc}
    runs["shift_ss"] = dict(runs["model_ss"], views_sdc=shift_sdc)
    for name, settings in runs.items():
        settings["views_result"] = f"{out}/{name}.txt"
        if os.path.exists(settings["views_result"]):
            os.remove(settings["views_result"])
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        problems = [problem for problem in pool.map(lambda name: session(runs[name], f"{out}/{name}.log"), runs) if problem]
    if problems:
        fail("; ".join(problems))

    # comparison, port by port and group by group
    flat_folder = arguments.flat or out
    rows, faults = [], []
    for corner, check in CHECKS.items():
        flat_ports, flat_others = read_result(f"{flat_folder}/flat_{corner}.txt")
        model_ports, model_others = read_result(f"{out}/model_{corner}.txt")
        for side, others in (("flat", flat_others), ("model", model_others)):
            if others != UNBUDGETED:
                faults.append(f"{side} {check}: ports outside the groups are {' '.join(sorted(others))}")
        if set(flat_ports) != set(model_ports):
            faults.append(f"{check}: the model's ports differ from the block's")
        for port in sorted(set(flat_ports) & set(model_ports)):
            if (flat_ports[port][1] is None) != (model_ports[port][1] is None):
                side = "flat" if model_ports[port][1] is None else "model"
                faults.append(f"{port} {check} timed in the {side} timing alone")
        flat_groups, model_groups = worst(flat_ports), worst(model_ports)
        for group in flat_groups:
            flat, model = flat_groups[group], model_groups.get(group)
            if flat is None or model is None:
                faults.append(f"{group} {check} has no path")
                continue
            difference = model[0] - flat[0]
            rows.append((group, check, model[0], flat[0], difference, flat[1], model[1], flat[2]))
            if abs(difference) > arguments.tolerance:
                faults.append(f"{group} {check} {difference:+.1f} ps")

    # The shift mode has no flat timing here: its constraints must read cleanly and time the ports
    # that the functional mode times.
    shift_ports, shift_others = read_result(f"{out}/shift_ss.txt")
    functional_ports, _ = read_result(f"{out}/model_ss.txt")
    timed = {port for port, (_, slack, _) in functional_ports.items() if slack is not None}
    shift_timed = {port for port, (_, slack, _) in shift_ports.items() if slack is not None}
    if shift_timed != timed or shift_others != UNBUDGETED:
        faults.append(f"shift: {len(shift_timed ^ timed)} ports timed unlike the functional mode")

    print(f"{'port group':<18} {'check':<6} {'model ps':>9} {'flat ps':>9} {'diff':>7}  worst port, its register pin in the flat timing")
    for group, check, model, flat, difference, flat_port, model_port, pin in rows:
        port = flat_port if flat_port == model_port else f"{flat_port} (model {model_port})"
        print(f"{group:<18} {check:<6} {model:9.2f} {flat:9.2f} {difference:+7.2f}  {port}, {pin}")
    if faults:
        fail(f"{len(faults)} beyond {arguments.tolerance:g} ps or unmatched: {'; '.join(faults[:12])}")
    print(f"views_timing: PASS, {len(rows)} group checks within {arguments.tolerance:g} ps, every port timed alike")


if __name__ == "__main__":
    main()
