#!/usr/bin/env python3
"""Behavioural models of the standard cells that a netlist uses, from the kit's Liberty functions."""

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
ROLES = ("clock", "enable", "test", "out")


def clock_gates(libs, names):
    """Models of integrated clock gates, which Liberty describes by their pin roles rather than a function."""
    models = {}
    for lib in libs:
        opener = gzip.open if lib.suffix == ".gz" else open
        with opener(lib, "rt") as stream:
            text = stream.read()
        for part in re.split(r"\n\s*cell \(", text)[1:]:
            name = part.split(")", 1)[0]
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", part)
            if name not in names or not kind:
                continue
            pins = {role: pin for pin, body in re.findall(r"\bpin \((\w+)\)\s*\{(.*?)(?=\bpin \(|\Z)", part, re.S)
                    for role in ROLES if re.search(rf"clock_gate_{role}_pin\s*:\s*true", body)}
            if kind.group(1) == "latch_posedge_precontrol" and len(pins) == 4:
                latch_input = f"{pins['enable']} | {pins['test']}"
            elif kind.group(1) == "latch_posedge" and {"clock", "enable", "out"} <= pins.keys() and "test" not in pins:
                latch_input = pins["enable"]
            else:
                continue
            ports = ", ".join(pins[role] for role in ROLES if role in pins)
            inputs = ", ".join(pins[role] for role in ROLES[:3] if role in pins)
            # The latch is open while the clock is low.
            models[name] = (f"module {name} ({ports});\n"
                            f"  input {inputs};\n"
                            f"  output {pins['out']};\n"
                            f"  reg enable;\n"
                            f"  always @* if (!{pins['clock']}) enable = {latch_input};\n"
                            f"  assign {pins['out']} = {pins['clock']} & enable;\n"
                            f"endmodule\n")
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="*", default=[], help="own models, whose cells are not generated")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist).read_text()
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.M))
    own = set()
    for model in arguments.models:
        own |= set(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    wanted = sorted(masters - own)

    # Functions are the same at every corner, so the typical libraries serve.
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    libs = sorted(path for group in GROUPS for vt in ("LVT", "SLVT")
                  for path in lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
    output = Path(arguments.output)
    script = output.with_suffix(".ys")
    script.write_text("".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libs)
                      + f"select {' '.join(wanted)}\n"
                      + f"write_verilog -noattr -selected {output}\n")
    run = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout[-2000:], run.stderr[-2000:])
        print(f"cell models: yosys failed on {script}")
        return 1

    made = set(re.findall(r"^module (\w+)", output.read_text(), re.M))
    gates = clock_gates(libs, set(wanted) - made)
    physical = [name for name in set(wanted) - made if re.match(r"(TAPCELL|FILLER|DECAP)", name)]
    # Every model shares the netlist's time unit.
    output.write_text("`timescale 1ns/1ps\n\n" + output.read_text() + "\n" + "\n".join(gates.values())
                      + "".join(f"\nmodule {name} ();\nendmodule\n" for name in physical))
    made |= gates.keys() | set(physical)
    missing = [name for name in wanted if name not in made]
    if missing:
        print(f"cell models: no Liberty function for {' '.join(missing[:5])}")
        return 1
    print(f"cell models: {len(made)} cells from {len(libs)} libraries ({len(gates)} clock gates, {len(physical)} without logic), {len(masters & own)} from own models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
