#!/usr/bin/env python3
"""Rank bump alignments by static IR drop: one solve of each rail for each offset of both bump grids.

Usage: ir_rank.py --solver COMMAND --def DEF --power INSTANCES.tsv --out FOLDER [--step UM] [--jobs N]

INSTANCES.tsv is the sign-off command's table of instance power in the workload. Besides the steps,
the ranking takes each shift at which a column or row of either rail's bumps has just left the die
over its east or north edge. The solver and resistances are those of the sign-off check, but the
sources are built here, so the figures rank alignments and the sign-off runs give the drop.
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bumps  # noqa: E402

VOLTS = 0.7
# how far past the die's edge a bump's centre is taken when it has just left the die
EDGE_STEP = 0.1


def solve(args, net, shift, die, straps, units):
    name = f"{net}_{shift[0]:g}_{shift[1]:g}"
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    # a square of the strap's width at each source, as the sign-off check draws it
    points = bumps.sources(die, straps, net, shift, widths=True)
    with open(os.path.join(folder, "sources.txt"), "w") as file:
        for x, y, width in points:
            half = width / 2
            box = [round(v * units) for v in (x - half, y - half, x + half, y + half)]
            file.write(f"{bumps.LAYER} {' '.join(map(str, box))}\n")
    environment = dict(os.environ, rank_def=args.def_path, rank_net=net, rank_power=args.power_list,
                       rank_sources=os.path.join(folder, "sources.txt"),
                       rank_voltages=os.path.join(folder, "voltage.csv"))
    if args.network:
        environment.update(rank_network=os.path.join(folder, "network.sp"),
                           rank_currents=os.path.join(folder, "current.csv"))
    with open(os.path.join(folder, "solve.log"), "w") as log:
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_rank.tcl")
        status = subprocess.run(f"{args.solver} {script}", shell=True, env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    text = open(os.path.join(folder, "solve.log")).read()
    match = re.search(r"Worstcase IR drop: (\S+) V", text)
    if status != 0 or match is None:
        sys.exit(f"ir_rank: the solve {name} failed, see {folder}/solve.log")
    worst = None
    with open(os.path.join(folder, "voltage.csv")) as rows:
        next(rows)
        for row in rows:
            instance, _, _, x, y, volts = row.strip().split(",")
            drop = VOLTS - float(volts) if net == "VDD" else float(volts)
            if worst is None or drop > worst[0]:
                worst = (drop, instance, float(x), float(y))
    return net, shift, len(points), float(match.group(1)), worst


def main():
    parser = argparse.ArgumentParser(description="rank bump alignments by IR drop")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--solver", required=True, help="OpenROAD's command line, one thread")
    parser.add_argument("--step", type=float, default=10.0)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--network", action="store_true",
                        help="also write each solve's resistor network and currents for ir_breakdown.py")
    parser.add_argument("--shifts", nargs="*", default=None, metavar="DX,DY",
                        help="only these offsets")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # instance and watts, one a line, for the solver session
    args.power_list = os.path.join(args.out, "power.txt")
    with open(args.power) as table, open(args.power_list, "w") as out:
        header = next(table).rstrip("\n").split("\t")
        column = header.index("total_w")
        for row in table:
            fields = row.rstrip("\n").split("\t")
            name = fields[0].replace("\\", "")
            out.write(f"{{{name}}} {fields[column]}\n")

    die, straps = bumps.read_def(args.def_path)
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(args.def_path).read(), re.M).group(1))
    if args.shifts:
        shifts = [tuple(float(v) for v in item.split(",")) for item in args.shifts]
    else:
        steps = [i * args.step for i in range(int(round(bumps.PITCH / args.step)))]
        # A bump column or row leaves the die when its centre passes the east or north edge, and
        # the drop is highest just after it has left; those shifts fall between the steps.
        edges_x, edges_y = set(steps), set(steps)
        for first_x, first_y in bumps.FIRST.values():
            edges_x.add(round(((die[2] - die[0]) - first_x) % bumps.PITCH + EDGE_STEP, 3))
            edges_y.add(round(((die[3] - die[1]) - first_y) % bumps.PITCH + EDGE_STEP, 3))
        shifts = [(dx, dy) for dy in sorted(edges_y) for dx in sorted(edges_x)]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(solve, args, net, shift, die, straps, units) for shift in shifts for net in ("VDD", "VSS")]
        results = [job.result() for job in jobs]

    # alignments for the sign-off command: the two worst other than the signed-off one, and each
    # rail's worst if those leave it out
    ranked = sorted(results, key=lambda r: -r[3])
    chosen = []
    for net, shift, *_ in ranked:
        if shift != (0.0, 0.0) and shift not in chosen and len(chosen) < 2:
            chosen.append(shift)
    for rail in ("VDD", "VSS"):
        worst = next(r[1] for r in ranked if r[0] == rail and r[1] != (0.0, 0.0))
        if worst not in chosen:
            chosen.append(worst)
    with open(os.path.join(args.out, "alignments.txt"), "w") as file:
        file.write("".join(f"{dx:g} {dy:g}\n" for dx, dy in chosen))

    lines = ["net\tdx_um\tdy_um\tsources\tdrop_mv\tdrop_pct\tworst_instance\tworst_x_um\tworst_y_um"]
    for net, shift, count, volts, worst in ranked:
        lines.append(f"{net}\t{shift[0]:g}\t{shift[1]:g}\t{count}\t{volts * 1000:.2f}\t{volts / VOLTS * 100:.2f}\t"
                     f"{worst[1]}\t{worst[2]:.2f}\t{worst[3]:.2f}")
    with open(os.path.join(args.out, "ranking.tsv"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:13]))


if __name__ == "__main__":
    main()
