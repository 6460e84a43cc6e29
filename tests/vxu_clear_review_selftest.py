#!/usr/bin/env python3
"""The clearing-snapshot bench against damaged RTL: each case must fail the tests that it names.

usage: vxu_clear_review_selftest.py [--list FILE_LIST] [--top TOP] OUT_DIR [CASE ...]

The cases are tests/cases/clear_review_*.sed, and release_1.4 runs the release 1.4 RTL.
A case that damages the top of another configuration does not apply to this one.
"""

import argparse
import json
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


def other_tops(top):
    """The top files of the configurations whose top is not TOP."""
    tops = {json.loads(path.read_text())["top"] for path in Path(".").glob("design*.json")}
    return {f"{name}.v" for name in tops if name != top}


def sed_case(path):
    header = path.read_text().splitlines()
    source = next(line.split(":", 1)[1].strip() for line in header if line.startswith("# file:"))
    expected = next(line.split(":", 1)[1].split() for line in header if line.startswith("# expect:"))
    return source, expected


def damaged_source(path, source):
    original = Path("rtl") / source
    damaged = subprocess.run(["sed", "-f", str(path), str(original)], capture_output=True, text=True,
                             check=True).stdout
    if damaged == original.read_text():
        print(f"{path.stem}: the case leaves {source} as it was")
        return None
    return {source: damaged}


def release_1_4_source(name):
    shown = subprocess.run(["git", "show", f"{RELEASE_1_4}:rtl/{name}"], capture_output=True, text=True)
    return shown.stdout if shown.returncode == 0 else None


def port_declarations(source):
    """Each port's declaration in a module header, keyed by its name, without spacing or comments."""
    header = source.split(");", 1)[0]
    ports = {}
    for line in header.splitlines():
        declaration = " ".join(line.split("//")[0].replace(",", " ").split())
        if re.match(r"(input|output|inout)\b", declaration):
            ports[declaration.split()[-1]] = declaration
    return ports


def release_1_4_files(names, top):
    """The release 1.4 RTL for the list's files, or why that release cannot stand in for them.

    A top that release 1.4 did not have is its vxu.v under that name, which holds only while the
    top has exactly vxu's ports and every other file was in the release.
    """
    known = subprocess.run(["git", "cat-file", "-e", f"{RELEASE_1_4}^{{commit}}"], capture_output=True)
    if known.returncode != 0:
        raise SystemExit(f"release_1.4: commit {RELEASE_1_4} is not in this clone's history")
    files = {name: release_1_4_source(name) for name in names}
    reasons = []
    missing = [f"rtl/{name}" for name, source in files.items() if source is None and name != f"{top}.v"]
    if missing:
        reasons.append(f"release 1.4 has no {', '.join(missing)}")
    if files.get(f"{top}.v") is None:
        source = release_1_4_source("vxu.v")
        released = port_declarations(source)
        current = port_declarations((Path("rtl") / f"{top}.v").read_text())
        differing = sorted((released.keys() ^ current.keys()) |
                           {port for port in released.keys() & current.keys() if released[port] != current[port]})
        if differing:
            reasons.append(f"its vxu has other ports than {top} ({', '.join(differing)})")
        renamed, count = re.subn(r"^module vxu\b", f"module {top}", source, flags=re.M)
        if count != 1:
            raise SystemExit(f"release_1.4: rtl/{top}.v is not in release 1.4, and its vxu.v has no module vxu to rename")
        files[f"{top}.v"] = renamed
    if reasons:
        return None, " and ".join(reasons)
    return files, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", type=Path, default=FILE_LIST, help="the bench's file list")
    parser.add_argument("--top", default="vxu", help="the design's top, which the list names as rtl/TOP.v")
    parser.add_argument("out", type=Path)
    parser.add_argument("chosen", nargs="*", metavar="CASE")
    arguments = parser.parse_args()
    file_list = arguments.list
    out = arguments.out
    chosen = arguments.chosen
    cases = sorted(Path("tests/cases").glob("clear_review_*.sed"))
    listed = {Path(line).name for line in file_list.read_text().splitlines() if Path(line).parent.name == "rtl"}
    elsewhere = other_tops(arguments.top)
    results = []
    not_applied = []
    for path in cases:
        if chosen and path.stem not in chosen:
            continue
        source, expected = sed_case(path)
        if source not in listed:
            if source in elsewhere:
                print(f"{path.stem}: does not apply to {arguments.top}, since it damages {source}, another configuration's top")
                not_applied.append(path.stem)
            else:
                print(f"{path.stem}: {file_list} names no rtl/{source}, so the case cannot damage it")
                results.append(False)
            continue
        files = damaged_source(path, source)
        if files is None:
            results.append(False)
            continue
        results.append(run_case(out, path.stem, file_list, files, [], expected))
    if not chosen or "release_1.4" in chosen:
        # every RTL file as released, since the shared body and its parameters came later
        names = [Path(line).name for line in file_list.read_text().splitlines() if Path(line).parent.name == "rtl"]
        if f"{arguments.top}.v" not in names:
            raise SystemExit(f"{file_list} names no rtl/{arguments.top}.v")
        files, reason = release_1_4_files(names, arguments.top)
        if files is None:
            print(f"release_1.4: does not apply to {arguments.top}, since {reason}")
            not_applied.append("release_1.4")
        else:
            results.append(run_case(out, "release_1.4", file_list, files, ["+define+VXU_NO_CLEAR_REGISTER"],
                                    RELEASE_1_4_EXPECT))
    refused = sum(results)
    summary = f"{refused} passed, {len(results) - refused} failed"
    if not_applied:
        summary += f", {len(not_applied)} not applicable to {arguments.top} ({' '.join(not_applied)})"
    print(summary)
    return 0 if results and refused == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
