#!/usr/bin/env python3
"""Every testbench run on the RTL with the white-box checks bound in.

Usage: whitebox.py --sim "COMMAND" --rtl DIR --out DIR [--design FILE]

COMMAND runs one simulation; the file list, the top and the run's plusargs are appended to it.
"""
import argparse
import json
import shlex
import subprocess
import sys
from pathlib import Path

# the cell and macro models that the testbench compiles
MODELS = [line for line in Path("tb/vxu_tb.f").read_text().split() if line.startswith("tb/models/")]
CHECKS = "tb/vxu_whitebox.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rtl = [str(Path(arguments.rtl) / Path(name).name) for name in design["files"]]
    missing = [name for name in rtl + MODELS + [CHECKS] if not Path(name).exists()]
    if missing:
        print(f"whitebox: FAIL, missing {' '.join(missing)}")
        return 1
    file_list = out / "files.f"
    file_list.write_text("\n".join(MODELS + rtl + design["bench"]["files"] + [CHECKS]) + "\n")
    period = design["clocks"][0]["period_ns"]

    failed = []
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = out / f"{name}.log"
        # the RTL's include comes from the same folder as the files
        defines = (design.get("defines") or []) + (design["bench"].get("defines") or [])
        command = shlex.split(arguments.sim) + [f"-I{arguments.rtl}"] + [f"-D{define}" for define in defines] \
            + ["-f", str(file_list), "--top", design["bench"]["top"]] \
            + plusargs.split() + [f"+period_ns={period}"]
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
        lines = log.read_text().splitlines()
        errors = [line for line in lines if "Error" in line or "BENCH FAIL" in line]
        if status != 0 or not lines or lines[-1].strip() != "BENCH PASS" or errors:
            failed.append(name)
            print(f"{name}: FAIL, exit {status}: {(errors or lines[-1:] or ['no output'])[0][:160]}")
        else:
            print(f"{name}: PASS")
    if failed:
        print(f"whitebox: FAIL, {len(failed)} of {len(design['bench']['plusargs'])} runs: {' '.join(failed)}")
        return 1
    print(f"whitebox: PASS, {len(design['bench']['plusargs'])} runs on {arguments.rtl} with the white-box checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
