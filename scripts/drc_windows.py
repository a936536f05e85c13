"""Count the distinct DRC windows covered by one or more sign-off DRC runs.

Each run leaves its windows as window*.gds in its drc folder. A window file holds every shape near its
window whole, so long shapes (supply straps, wires) reach far beyond it. The die is divided into ceil(size / 10 um)
columns and rows, and a window file belongs to the window that holds the centres of most of its small
shapes (1 um or less each way: vias, cell shapes), at least twice as many as any other window holds.
"""
import collections
import glob
import math
import multiprocessing
import sys

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 1.0
LEAD = 2
PROCESSES = 4
BOUNDARY = (235, 0)


def window_of(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    small = int(round(SMALL_UM / layout.dbu))
    region = db.Region()
    region.merged_semantics = False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        shapes.merged_semantics = False
        region += shapes.with_bbox_width(0, small + 1).with_bbox_height(0, small + 1)
    total = region.count()
    if total == 0:
        return None, 0.0
    votes = collections.Counter()
    for polygon in region.each():
        center = polygon.bbox().center().to_dtype(layout.dbu)
        votes[(int(center.x // pitch_x), int(center.y // pitch_y))] += 1

    # cells near the window are kept whole, so some small shapes lie in the next windows
    ranked = votes.most_common(2)
    spot, count = ranked[0]
    runner_up = ranked[1][1] if len(ranked) > 1 else 0
    if count < LEAD * runner_up:
        return None, count / total
    return spot, count / total


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drc_windows.py DIE.gds DRC_FOLDER...")
    die_layout = db.Layout()
    die_layout.read(sys.argv[1])
    die = die_layout.top_cell().dbbox()
    columns = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    covered = set()
    lowest = 1.0
    failures = 0
    for folder in sys.argv[2:]:
        files = sorted(glob.glob(f"{folder}/window*.gds"))
        if not files:
            print(f"FAIL {folder}: no window files")
            failures += 1
            continue
        found = set()
        with multiprocessing.Pool(PROCESSES) as pool:
            results = pool.starmap(window_of, [(path, pitch_x, pitch_y) for path in files])
        for path, (spot, share) in zip(files, results):
            if spot is None:
                print(f"FAIL {path}: no window holds twice as many of its small shapes as any other ({share:.0%})")
                failures += 1
                continue
            lowest = min(lowest, share)
            found.add(spot)
        new = found - covered
        covered |= found
        print(f"{folder}: {len(files)} files, {len(found)} windows, {len(new)} new, {len(covered)} covered so far")
    print(f"die {die.width():.3f} x {die.height():.3f} um, {columns} x {rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um")
    print(f"covered {len(covered)} of {columns * rows} windows; in the least clear file its window held {lowest:.0%} of the small shapes")
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - covered)
    print("not covered (column,row): " + " ".join(f"{c},{r}" for c, r in missing))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
