#!/usr/bin/env python3
"""Times the flat block on the views' SPEF and on the sign-off command's, and compares the worst paths."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CHECKS = {"setup": ("slow", "ss", "SS"), "hold": ("fast", "ff", "FF")}


def fail(message):
    print(f"spef_compare: FAIL, {message}")
    sys.exit(1)


def session(settings, log):
    with open(log, "w") as output:
        status = subprocess.run(["sta", "-no_splash", "-exit", "flow/spef_compare.tcl"],
                                env=dict(os.environ, **settings), stdout=output, stderr=subprocess.STDOUT).returncode
    with open(log) as output:
        text = output.read()
    # A net that the SPEF does not name, or a constraint that matches nothing, is only a warning.
    errors = [line for line in text.splitlines()
              if line.startswith("Error") or (line.startswith("Warning") and not re.search(r"\.lib(\.gz)? line", line))]
    if errors:
        return f"{log}: {errors[0]}"
    annotation = re.search(r"^annotation: (\d+) .*", text, re.M)
    if not annotation or int(annotation.group(1)):
        return f"{log}: {annotation.group(0) if annotation else 'no annotation count'}"
    if status != 0 or not os.path.exists(settings["compare_result"]):
        return f"{log} ended with status {status}"
    return None


def read_result(path):
    paths, ends = [], {}
    with open(path) as result:
        for line in result:
            fields = line.split()
            if fields[0] == "path":
                paths.append((float(fields[3]), fields[2], fields[1]))
            elif fields[0] == "end":
                ends[fields[1]] = float(fields[2])
    if not paths or not ends:
        fail(f"{path} holds no paths")
    return sorted(paths), ends


def table(title, ranked, ends, count):
    rows = [title, f"{'endpoint':<52} {'sign-off ps':>12} {'views ps':>12} {'diff ps':>8}  startpoint on the SPEF ranked"]
    differences = []
    for _, end, start in ranked[:count]:
        signoff, views = ends["signoff"].get(end), ends["views"].get(end)
        if signoff is None or views is None:
            fail(f"{end} has a slack on one SPEF only")
        differences.append(views - signoff)
        rows.append(f"{end:<52} {signoff:12.1f} {views:12.1f} {views - signoff:+8.1f}  {start}")
    if differences:
        rows.append(f"difference {sum(differences) / len(differences):+.1f} ps on average, "
                    f"{min(differences):+.1f} to {max(differences):+.1f} ps over {len(differences)} paths")
    return rows + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/final/vxu.v")
    parser.add_argument("--views", default="build/views", help="folder of vxu_ss.spef and vxu_ff.spef")
    parser.add_argument("--signoff", default="build/signoff/vxu/parasitics", help="folder of SS.spef and FF.spef")
    parser.add_argument("--out", default="build/views/spef_compare")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    runs = {}
    for check, (corner, view_suffix, signoff_suffix) in CHECKS.items():
        for side, spef in (("views", f"{arguments.views}/vxu_{view_suffix}.spef"),
                           ("signoff", f"{arguments.signoff}/{signoff_suffix}.spef")):
            if not os.path.exists(spef):
                fail(f"{spef} is missing")
            runs[f"{side}_{check}"] = {"compare_corner": corner, "compare_spef": spef,
                                       "compare_netlist": arguments.netlist,
                                       "compare_result": f"{arguments.out}/{side}_{check}.txt"}
    for settings in runs.values():
        if os.path.exists(settings["compare_result"]):
            os.remove(settings["compare_result"])
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        problems = [problem for problem in pool.map(lambda name: session(runs[name], f"{arguments.out}/{name}.log"), runs)
                    if problem]
    if problems:
        fail("; ".join(problems))

    lines = [f"netlist {arguments.netlist}, functional mode, scan_en 0",
             f"views' SPEF {arguments.views}/vxu_{{ss,ff}}.spef, sign-off's {arguments.signoff}/{{SS,FF}}.spef",
             "diff is the views' slack less the sign-off's, for the worst path into the same endpoint", ""]
    for check, (corner, _, _) in CHECKS.items():
        paths, ends = {}, {}
        for side in ("signoff", "views"):
            paths[side], ends[side] = read_result(f"{arguments.out}/{side}_{check}.txt")
        lines += table(f"{check} at {corner}, the {arguments.count} worst paths on the sign-off's SPEF",
                       paths["signoff"], ends, arguments.count)
        lines += table(f"{check} at {corner}, the {arguments.count} worst paths on the views' SPEF",
                       paths["views"], ends, arguments.count)
        lines += [f"worst {check} slack {paths['signoff'][0][0]:.1f} ps on the sign-off's SPEF, "
                  f"{paths['views'][0][0]:.1f} ps on the views'", ""]

    with open(f"{arguments.views}/spef_compare.txt", "w") as report:
        report.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
