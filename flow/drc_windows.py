#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off runs' decks have seen.

Usage: drc_windows.py DIE_W DIE_H FOLDER [FOLDER ...]

Each FOLDER is a sign-off run's drc folder, which holds the GDS of each window that its deck ran on.
The die is cut into equal windows of at most 10 um a side; a window GDS is placed by the middle of
its shapes on the layers that it clips.
"""
import glob
import math
import os
import statistics
import sys

import klayout.db as db


def window_of(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres = []
    for index in layout.layer_indexes():
        box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        # layers that run across the die, such as the boundary and the straps, are not clipped
        if box.empty() or box.width() > width / 2 or box.height() > height / 2:
            continue
        centres.append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
    if not centres:
        sys.exit(f"drc_windows: no clipped layer in {path}")
    x = statistics.median(c[0] for c in centres)
    y = statistics.median(c[1] for c in centres)
    return min(int(x / (width / columns)), columns - 1), min(int(y / (height / rows)), rows - 1)


def main():
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(width / 10), math.ceil(height / 10)
    seen = {}
    for folder in sys.argv[3:]:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            sys.exit(f"drc_windows: no window in {folder}")
        windows = {window_of(path, width, height, columns, rows) for path in paths}
        if len(windows) != len(paths):
            sys.exit(f"drc_windows: {len(paths)} window files in {folder} fall on {len(windows)} windows")
        fresh = windows - set(seen)
        for window in windows:
            seen.setdefault(window, folder)
        print(f"{folder}: {len(windows)} windows, {len(fresh)} not seen before, {len(seen)} of {columns * rows} in all")
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - set(seen))
    print(f"windows seen: {len(seen)} of {columns * rows}")
    if missing:
        print("not seen (column, row from the lower left): " + " ".join(f"{c},{r}" for c, r in missing))


if __name__ == "__main__":
    main()
