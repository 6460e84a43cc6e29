#!/usr/bin/env python3
"""Power of each SRAM macro in the sign-off power report, against the 3 mW that the IR-drop budget assumes."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

MACRO_MIN_MW = 3.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the power report's table of instances (tab-separated, in watts)")
    parser.add_argument("--def", dest="layout", help="a DEF of the block, which gives the macros to expect")
    parser.add_argument("--macro", default="fakeregfile_64x64")
    parser.add_argument("--config", help="a sign-off configuration whose [power] macro_mw adds to each macro")
    arguments = parser.parse_args()

    # The sign-off command adds the configured extra to every instance of the macro, so a
    # macro counts at its reported power plus that extra.
    extra_mw = 0.0
    if arguments.config:
        try:
            config = tomllib.loads(Path(arguments.config).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"macro_power: FAIL, cannot read {arguments.config}: {error}")
            return 1
        extra_mw = float(config.get("power", {}).get("macro_mw", {}).get(arguments.macro, 0.0))

    path = Path(arguments.report)
    if not path.exists():
        print(f"macro_power: FAIL, no power report at {path}")
        return 1
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if not {"instance", "cell", "total_w"} <= set(header):
        print(f"macro_power: FAIL, {path} has no instance, cell and total_w columns")
        return 1
    column = {name: index for index, name in enumerate(header)}

    power = {}
    for number, line in enumerate(lines[1:], 2):
        row = line.split("\t")
        try:
            if row[column["cell"]] == arguments.macro:
                power[row[column["instance"]]] = float(row[column["total_w"]]) * 1e3 + extra_mw
        except (IndexError, ValueError):
            print(f"macro_power: FAIL, {path} line {number} cannot be read: {line[:80]}")
            return 1

    expected = None
    if arguments.layout:
        components = re.findall(r"^\s*-\s+(\S+)\s+" + re.escape(arguments.macro) + r"\b", Path(arguments.layout).read_text(), re.M)
        expected = {name.replace("\\", "") for name in components}

    print(f"macro                                   power_mw (report + {extra_mw:.3f} mW configured)")
    for name, milliwatts in sorted(power.items()):
        print(f"{name:38s}  {milliwatts:8.3f}")

    faults = [f"{name} {milliwatts:.3f} mW" for name, milliwatts in sorted(power.items()) if milliwatts < MACRO_MIN_MW]
    if expected is not None and expected != set(power):
        faults.append(f"{len(expected - set(power))} macros of the layout not in the report")
    if not power:
        faults.append(f"no {arguments.macro} in the report")
    lowest = min(power.values()) if power else 0.0
    if faults:
        print(f"macro_power: FAIL, lowest {lowest:.3f} mW (limit {MACRO_MIN_MW:.0f} mW): {'; '.join(faults[:3])}")
        return 1
    print(f"macro_power: PASS, {len(power)} macros, lowest {lowest:.3f} mW (limit {MACRO_MIN_MW:.0f} mW) in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
