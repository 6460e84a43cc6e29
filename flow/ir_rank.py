#!/usr/bin/env python3
"""Rank bump alignments by static IR drop: one solve of each rail for each offset of both bump grids.

Usage: ir_rank.py --solver COMMAND --def DEF --power INSTANCES.tsv --out FOLDER [--step UM] [--jobs N]
       ir_rank.py ... --around RANKING.tsv [--count 3] [--radius 5] [--fine-step 1]

INSTANCES.tsv is the sign-off command's table of instance power in the workload. Besides the steps,
the ranking takes each shift at which a column or row of either rail's bumps has just left the die
over its east or north edge. The solver and resistances are those of the sign-off check, but the
sources are built here, so the figures rank alignments and the sign-off runs give the drop.

With --around, the rail of each of the worst alignments of an earlier ranking is solved again at
every shift of fine-step within radius of it in x and y, since a pad can pass over a single strap
between two coarse steps. Shifts whose sources are the same as an earlier shift's are not solved
again, and the table says which shift they share.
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
    parser.add_argument("--around", metavar="RANKING", help="refine around the worst alignments of this ranking")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--radius", type=float, default=5.0)
    parser.add_argument("--fine-step", type=float, default=1.0)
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
    if args.around:
        refine(args, die, straps, units)
        return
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


def worst_alignments(path, count):
    with open(path) as table:
        header = next(table).rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table if line.strip()]
    if not rows:
        sys.exit(f"ir_rank: {path} ranks no alignment")
    rows.sort(key=lambda row: -float(row["drop_mv"]))
    chosen = []
    for row in rows:
        shift = (float(row["dx_um"]), float(row["dy_um"]))
        if shift not in [item[1] for item in chosen]:
            chosen.append((row["net"], shift, float(row["drop_pct"])))
        if len(chosen) == count:
            break
    return chosen


def refine(args, die, straps, units):
    centres = worst_alignments(args.around, args.count)
    offsets = [round(i * args.fine_step, 6) for i in range(-int(round(args.radius / args.fine_step)),
                                                              int(round(args.radius / args.fine_step)) + 1)]
    # one solve for each rail and distinct set of sources
    planned = {}
    shares = []
    for net, (cx, cy), coarse in centres:
        for dy in offsets:
            for dx in offsets:
                shift = (round((cx + dx) % bumps.PITCH, 3), round((cy + dy) % bumps.PITCH, 3))
                key = (net, tuple(sorted((round(x * units), round(y * units), round(w * units))
                                         for x, y, w in bumps.sources(die, straps, net, shift, widths=True))))
                if key not in planned:
                    planned[key] = shift
                shares.append((net, (cx, cy), shift, planned[key]))
    solves = sorted(set((key[0], shift) for key, shift in planned.items()))
    print(f"ir_rank: {len(shares)} shifts around {len(centres)} alignments, {len(solves)} distinct solves")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = {solve_key: pool.submit(solve, args, solve_key[0], solve_key[1], die, straps, units)
                for solve_key in solves}
        results = {solve_key: job.result() for solve_key, job in jobs.items()}

    lines = ["net\tcentre_dx_um\tcentre_dy_um\tdx_um\tdy_um\tsolved_as\tsources\tdrop_mv\tdrop_pct\t"
             "worst_instance\tworst_x_um\tworst_y_um"]
    rows = []
    for net, centre, shift, solved in shares:
        _, _, count, volts, worst = results[(net, solved)]
        rows.append((volts, net, centre, shift, solved, count, worst))
    rows.sort(key=lambda row: (-row[0], row[1], row[3]))
    for volts, net, centre, shift, solved, count, worst in rows:
        lines.append(f"{net}\t{centre[0]:g}\t{centre[1]:g}\t{shift[0]:g}\t{shift[1]:g}\t{solved[0]:g},{solved[1]:g}\t"
                     f"{count}\t{volts * 1000:.2f}\t{volts / VOLTS * 100:.2f}\t{worst[1]}\t{worst[2]:.2f}\t{worst[3]:.2f}")
    with open(os.path.join(args.out, "ranking.tsv"), "w") as file:
        file.write("\n".join(lines) + "\n")

    # the sign-off command runs at the worst shift found, and at each rail's worst if that differs
    chosen = [rows[0][3]]
    for rail in ("VDD", "VSS"):
        rail_rows = [row for row in rows if row[1] == rail]
        if rail_rows and rail_rows[0][3] not in chosen:
            chosen.append(rail_rows[0][3])
    with open(os.path.join(args.out, "alignments.txt"), "w") as file:
        file.write("".join(f"{dx:g} {dy:g}\n" for dx, dy in chosen))
    summary = [f"around {net} ({cx:g}, {cy:g}), {coarse:.2f}% in the coarse ranking: worst "
               + next(f"{row[1]} {row[0] / VOLTS * 100:.2f}% at ({row[3][0]:g}, {row[3][1]:g})"
                      for row in rows if row[2] == (cx, cy) and row[1] == net)
               for net, (cx, cy), coarse in centres]
    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    print("\n".join(lines[:8]))


if __name__ == "__main__":
    main()
