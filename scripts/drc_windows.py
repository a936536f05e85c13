"""Count the distinct DRC windows covered by one or more sign-off DRC runs.

Each run leaves its windows as window*.gds in its drc folder. A window file holds every shape near its
window whole, so long shapes (supply straps, wires) reach far beyond it. The die is divided into ceil(size / 10 um)
columns and rows, and a window file belongs to the window that holds the centres of most of its small
shapes (1 um or less each way: vias, cell shapes), at least twice as many as any other window holds.

With --cells DEF CHANGES, the windows that hold a cell added by a change report (lines 'added NAME ...')
are counted too, and those of them that no draw covered are listed. A listed cell that the DEF does not
place is a failure.
"""
import collections
import glob
import math
import multiprocessing
import re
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


def added_cells(def_path, changes_path):
    """Places (um) of the cells that a change report lists as added, read from the DEF's components."""
    names = []
    with open(changes_path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "added":
                names.append(re.sub(r"^\{(.*)\}$", r"\1", fields[1]))
    if not names:
        sys.exit(f"drc_windows: {changes_path} lists no added cell")
    units = None
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = component.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if units is None:
        sys.exit(f"drc_windows: {def_path} has no UNITS DISTANCE MICRONS line")
    missing = [name for name in names if name not in places]
    return [places[name] for name in names if name in places], missing


def main():
    arguments = sys.argv[1:]
    cells = None
    if "--cells" in arguments:
        at = arguments.index("--cells")
        if len(arguments) < at + 3:
            sys.exit("usage: drc_windows.py DIE.gds DRC_FOLDER... [--cells DEF CHANGES]")
        cells = arguments[at + 1:at + 3]
        del arguments[at:at + 3]
    if len(arguments) < 2:
        sys.exit("usage: drc_windows.py DIE.gds DRC_FOLDER... [--cells DEF CHANGES]")
    sys.argv[1:] = arguments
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
    if cells:
        places, unplaced = added_cells(*cells)
        for name in unplaced:
            print(f"FAIL added cell {name} is not placed in {cells[0]}")
            failures += 1
        changed = set((min(int((x - die.left) // pitch_x), columns - 1), min(int((y - die.bottom) // pitch_y), rows - 1))
                      for x, y in places)
        undrawn = sorted(changed - covered)
        print(f"added cells: {len(places)} in {len(changed)} windows, {len(changed) - len(undrawn)} of them covered")
        print("windows with added cells not covered (column,row): " + " ".join(f"{c},{r}" for c, r in undrawn))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
