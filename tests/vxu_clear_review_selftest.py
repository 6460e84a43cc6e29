#!/usr/bin/env python3
"""The clearing-snapshot bench against damaged RTL: each case must fail the tests that it names.

usage: vxu_clear_review_selftest.py [--list FILE_LIST] OUT_DIR [CASE ...]

The cases are tests/cases/clear_review_*.sed, and release_1.4 runs the release 1.4 RTL.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = "tests/vxu_clear_review_tb.sv"
FILE_LIST = Path("tests/vxu_clear_review.f")
RELEASE_1_4 = "08f7b13"
# without a CLEAR register the bench has no crossing probe
RELEASE_1_4_EXPECT = ["revision", "clear_basic", "edge_event", "saturation"]


def run_case(out, name, file_list, rtl_files, defines, expected):
    folder = out / name
    rtl_dir = folder / "rtl"
    shutil.rmtree(folder, ignore_errors=True)
    rtl_dir.mkdir(parents=True)
    lines = []
    for line in file_list.read_text().splitlines():
        source = Path(line)
        if source.parent.name == "rtl":
            target = rtl_dir / source.name
            target.write_text(rtl_files.get(source.name, source.read_text()))
            lines.append(str(target))
        else:
            lines.append(line)
    (folder / "files.f").write_text("\n".join(lines) + "\n")
    with open(folder / "sim.log", "w") as log:
        subprocess.run(["tools/sim_bench.sh", str(folder / "files.f"), "vxu_clear_review_tb", *defines],
                       stdout=log, stderr=subprocess.STDOUT)
    text = (folder / "sim.log").read_text(errors="replace")
    failed = sorted(set(re.findall(r"^FAIL (\w+):", text, re.M)))
    missing = [test for test in expected if test not in failed]
    ended = re.search(r"^BENCH (PASS|FAIL)$", text, re.M)
    refused = ended is not None and ended.group(1) == "FAIL" and not missing
    verdict = "refused" if refused else "NOT REFUSED"
    detail = f"failed {' '.join(failed) or 'nothing'}"
    if missing:
        detail += f"; expected also {' '.join(missing)}"
    if ended is None:
        detail += "; the bench did not finish"
    print(f"{name}: {verdict} ({detail})")
    return refused


def sed_case(path):
    header = path.read_text().splitlines()
    source = next(line.split(":", 1)[1].strip() for line in header if line.startswith("# file:"))
    expected = next(line.split(":", 1)[1].split() for line in header if line.startswith("# expect:"))
    original = Path("rtl") / source
    damaged = subprocess.run(["sed", "-f", str(path), str(original)], capture_output=True, text=True,
                             check=True).stdout
    if damaged == original.read_text():
        print(f"{path.stem}: the case leaves {source} as it was")
        return None
    return {source: damaged}, expected


def release_1_4_file(name):
    """A file of the release 1.4 RTL; a top that release 1.4 did not have is its vxu.v under that name."""
    shown = subprocess.run(["git", "show", f"{RELEASE_1_4}:rtl/{name}"], capture_output=True, text=True)
    if shown.returncode == 0:
        return shown.stdout
    top = Path(name).stem
    source = subprocess.run(["git", "show", f"{RELEASE_1_4}:rtl/vxu.v"], capture_output=True, text=True,
                            check=True).stdout
    renamed, count = re.subn(r"^module vxu\b", f"module {top}", source, flags=re.M)
    if count != 1:
        raise SystemExit(f"release_1.4: rtl/{name} is not in release 1.4, and its vxu.v has no module vxu to rename")
    return renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", type=Path, default=FILE_LIST, help="the bench's file list")
    parser.add_argument("out", type=Path)
    parser.add_argument("chosen", nargs="*", metavar="CASE")
    arguments = parser.parse_args()
    file_list = arguments.list
    out = arguments.out
    chosen = arguments.chosen
    cases = sorted(Path("tests/cases").glob("clear_review_*.sed"))
    results = []
    for path in cases:
        if chosen and path.stem not in chosen:
            continue
        case = sed_case(path)
        if case is None:
            results.append(False)
            continue
        results.append(run_case(out, path.stem, file_list, case[0], [], case[1]))
    if not chosen or "release_1.4" in chosen:
        # every RTL file as released, since the shared body and its parameters came later
        names = [Path(line).name for line in file_list.read_text().splitlines() if Path(line).parent.name == "rtl"]
        files = {name: release_1_4_file(name) for name in names}
        results.append(run_case(out, "release_1.4", file_list, files, ["+define+VXU_NO_CLEAR_REGISTER"],
                                RELEASE_1_4_EXPECT))
    refused = sum(results)
    print(f"{refused} passed, {len(results) - refused} failed")
    return 0 if results and refused == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
