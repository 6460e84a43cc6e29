#!/usr/bin/env python3
"""Insertion delay and skew of the clk tree at each corner, against the specification's limits."""

import sys
from pathlib import Path

INSERTION_PS = 350.0
SKEW_PS = 80.0


def read(path):
    fields = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        fields[key] = value
    return fields


def main():
    # --skew-ss=PS holds the slow corner to a tighter skew, the derivative's 65 ps
    results = [argument for argument in sys.argv[1:] if not argument.startswith("--skew-ss=")]
    tighter = [float(argument.split("=", 1)[1]) for argument in sys.argv[1:] if argument.startswith("--skew-ss=")]
    failures = []
    missing = []
    unreached_at = []
    unmatched_at = []
    worst_insertion = worst_skew = None
    for path in results:
        try:
            fields = read(path)
            corner = fields["corner"]
            pins = int(fields["pins"])
            sram_pins = int(fields["sram_pins"])
            unreached = int(fields["unreached"].split()[0])
            unmatched = int(fields["spef_unmatched"].split()[0])
            earliest, earliest_pin = fields["earliest_ps"].split(" ", 1)
            latest, latest_pin = fields["latest_ps"].split(" ", 1)
            earliest, latest = float(earliest), float(latest)
        except (OSError, KeyError, ValueError, IndexError) as error:
            failures.append(f"{path}: no result ({error})")
            missing.append(Path(path).stem)
            log = Path(path).with_suffix(".log")
            errors = [line for line in log.read_text(errors="replace").splitlines() if "Error" in line or "ERROR" in line] if log.exists() else []
            print(f"corner {Path(path).stem}: FAIL, no result in {path}; {errors[-1] if errors else f'see {log}'}")
            continue

        insertion = latest
        skew = latest - earliest
        faults = []
        if sram_pins == 0:
            faults.append("no SRAM clock pin")
        if pins == 0 or unreached:
            unreached_at.append(corner)
            faults.append(f"{unreached} of {pins} pins not reached by clk ({fields['unreached'].split(' ', 1)[-1]})")
        if unmatched:
            unmatched_at.append(corner)
            faults.append(f"{unmatched} SPEF nodes match nothing in the layout ({fields['spef_unmatched'].split(' ', 1)[-1]})")
        if insertion > INSERTION_PS:
            faults.append(f"insertion {insertion:.1f} ps over {INSERTION_PS:.0f}")
        if skew > SKEW_PS:
            faults.append(f"skew {skew:.1f} ps over {SKEW_PS:.0f}")
        elif corner == "SS" and tighter and skew > tighter[0]:
            faults.append(f"skew {skew:.1f} ps over the {tighter[0]:.0f} ps held at SS")
        print(f"corner {corner}: {'FAIL' if faults else 'PASS'}, insertion {insertion:.1f} ps, skew {skew:.1f} ps "
              f"over {pins} pins ({sram_pins} of the SRAMs), parasitics {fields['parasitics']}; "
              f"earliest {earliest_pin}, latest {latest_pin}")
        for fault in faults:
            print(f"corner {corner}: {fault}")
        failures += [f"{corner}: {fault}" for fault in faults]
        if unreached == pins:
            continue
        if worst_insertion is None or insertion > worst_insertion[0]:
            worst_insertion = (insertion, corner)
        if worst_skew is None or skew > worst_skew[0]:
            worst_skew = (skew, corner)

    if not results:
        failures.append("no corner")
    figures = ""
    if worst_insertion and worst_skew:
        figures = (f"worst insertion {worst_insertion[0]:.1f} ps at {worst_insertion[1]} (limit {INSERTION_PS:.0f}), "
                   f"worst skew {worst_skew[0]:.1f} ps at {worst_skew[1]} (limit {SKEW_PS:.0f}"
                   + (f", {tighter[0]:.0f} at SS)" if tighter else ")"))
    if unmatched_at:
        figures = ", ".join(part for part in (figures, f"SPEF not matching the layout at {' '.join(unmatched_at)}") if part)
    if unreached_at:
        figures = ", ".join(part for part in (figures, f"pins not reached at {' '.join(unreached_at)}") if part)
    if missing:
        figures = ", ".join(part for part in (figures, f"no result at {' '.join(missing)}") if part)
    if failures:
        print(f"clock_tree: FAIL, {figures or failures[0]}")
        return 1
    print(f"clock_tree: PASS, {figures}, {len(results)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
