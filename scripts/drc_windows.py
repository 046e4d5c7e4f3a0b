#!/usr/bin/env python3
"""List the windows that sign-off DRC runs drew, from the window GDS files in their drc folders.

Each run's drc folder holds one flat GDS clip a window: the shapes that touch the window and a
margin round it. The die (the outline, layer 235) is cut evenly into as many columns and rows as
its sides hold 10 um, rounded up, as the clips' edges show (a slice of 107.46 by 98.82 um into 11
by 10 windows of 9.769 by 9.882 um). A clip is placed in the window, of those within 3 um of its
small shapes, of whose shapes (those of the routed layout that lie inside it) it holds the greatest
share: at least half, and five points more than any other window's. The clip's extent is read from
its small shapes, the gates and the cuts of V1 to V3 (GDS layers 7, 21, 25 and 35), to 0.1 um,
falling back to every layer but the outline. It prints, for every run given, how many windows it
drew and how many no run before it had drawn, each window with its column, row and extent, then
how many of the die's windows the runs drew together and which were never drawn. A folder without
window clips, a clip without shapes, a clip that no window fits by those shares, or a clip of
another die is an error.

Usage: drc_windows.py --gds LAYOUT NAME=DRC_FOLDER... [--out FILE] [--jobs N]
"""
import argparse
import glob
import math
import multiprocessing
import os
import sys

import klayout.db as db

SMALL_LAYERS = {7, 21, 25, 35}
OUTLINE_LAYER = 235
WINDOW_UM = 10
MIN_SHARE = 0.5
MIN_LEAD = 0.05


def read_clip(path, full):
    """Return (die grid, window column and row, extent) of one clip."""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if not tops:
        sys.exit(f"drc_windows: {path} has no cell")
    top = tops[0]
    if abs(layout.dbu - full.layout.dbu) > 1e-12:
        sys.exit(f"drc_windows: {path} has a database unit of {layout.dbu}, the layout {full.layout.dbu}")
    die = None
    small = db.Region()
    other = db.Region()
    layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == OUTLINE_LAYER:
            die = db.Region(top.begin_shapes_rec(index)).bbox()
            continue
        region = db.Region(top.begin_shapes_rec(index))
        (small if info.layer in SMALL_LAYERS else other).insert(region)
        layers.append((index, (info.layer, info.datatype)))
    if die is None:
        sys.exit(f"drc_windows: {path} has no outline on layer {OUTLINE_LAYER}")
    if small.is_empty() and other.is_empty():
        sys.exit(f"drc_windows: {path} holds no shape")
    if die != full.die:
        sys.exit(f"drc_windows: {path} has a die of {die}, the layout {full.die}")
    dbu = layout.dbu
    columns, rows = window_counts(die.width() * dbu, die.height() * dbu)
    width, height = die.width() / columns, die.height() / rows
    region = small if not small.is_empty() else other
    extent = region.bbox()
    # Candidates: the windows within 3 um of the clip's small shapes. For each, the share of the
    # layout's shapes lying inside the window that the clip holds too; the clip's own window holds them.
    reach = round(3.0 / dbu)
    scores = []
    for column in range(max(0, int((extent.left - die.left - reach) // width)),
                        min(columns, int((extent.right - die.left + reach) // width) + 1)):
        for row in range(max(0, int((extent.bottom - die.bottom - reach) // height)),
                         min(rows, int((extent.top - die.bottom + reach) // height) + 1)):
            box = window_box(die, columns, rows, column, row)
            held = whole = 0
            for index, key in layers:
                held += inside_count(top, index, box)
                if key in full.layers:
                    whole += inside_count(full.top, full.layers[key], box)
            if whole:
                scores.append((held / whole, whole, (column, row)))
    scores.sort(reverse=True)
    if not scores:
        sys.exit(f"drc_windows: {path} matches no window")
    share, _, window = scores[0]
    if share < MIN_SHARE or (len(scores) > 1 and scores[1][0] > share - MIN_LEAD):
        sys.exit(f"drc_windows: {path} is not one window's clip: shares {scores[:3]}")
    die = die.to_dtype(dbu)
    extent = extent.to_dtype(dbu)
    return (columns, rows, die.left, die.bottom, die.right, die.top), window, tuple(
        round(v, 1) for v in (extent.left, extent.bottom, extent.right, extent.top))


def window_counts(width_um, height_um):
    """Columns and rows of the die's windows: its sides over 10 um, rounded up."""
    return (math.ceil(width_um / WINDOW_UM - 1e-6), math.ceil(height_um / WINDOW_UM - 1e-6))


def window_box(die, columns, rows, column, row):
    """Window (column, row) of a die cut evenly into columns and rows (database units)."""
    return db.Box(die.left + round(column * die.width() / columns), die.bottom + round(row * die.height() / rows),
                  die.left + round((column + 1) * die.width() / columns),
                  die.bottom + round((row + 1) * die.height() / rows))


def inside_count(cell, index, box):
    region = db.Region(cell.begin_shapes_rec_overlapping(index, box))
    region.merged_semantics = False
    return region.inside(db.Region(box)).count()


FULL = None


def start_worker(path):
    global FULL
    FULL = Full(path)


def read_in_worker(path):
    return read_clip(path, FULL)


class Full:
    """The routed layout whose windows were drawn."""

    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.top_cell()
        self.layers = {}
        self.die = None
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer == OUTLINE_LAYER:
                self.die = db.Region(self.top.begin_shapes_rec(index)).bbox()
            else:
                self.layers[(info.layer, info.datatype)] = index
        if self.die is None:
            self.die = self.top.bbox()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="NAME=DRC_FOLDER")
    parser.add_argument("--gds", required=True, help="the routed layout that the runs checked")
    parser.add_argument("--out")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    lines = []
    drawn = {}
    grid = None
    pool = multiprocessing.Pool(args.jobs, initializer=start_worker, initargs=(args.gds,))
    for run in args.runs:
        name, _, folder = run.partition("=")
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda p: int(os.path.basename(p)[6:-4]))
        if not paths:
            sys.exit(f"drc_windows: no window clip in {folder}")
        clips = []
        for size, window, extent in pool.map(read_in_worker, paths):
            if grid is None:
                grid = size
            elif size != grid:
                sys.exit(f"drc_windows: a clip in {folder} has a die of {size} windows, not {grid}")
            clips.append((window, extent))
        fresh = [window for window, _ in clips if window not in drawn]
        for window, extent in clips:
            drawn.setdefault(window, (name, extent))
        lines.append(f"{name}: {len(clips)} windows, {len(set(fresh))} not drawn by the runs before it")
        for window, extent in clips:
            lines.append(f"  {name} window column {window[0]} row {window[1]}: "
                         f"({extent[0]}, {extent[1]}) to ({extent[2]}, {extent[3]})")
    columns, rows, left, bottom, right, top = grid
    die = db.DBox(left, bottom, right, top)
    total = columns * rows
    missing = [(c, r) for r in range(rows) for c in range(columns) if (c, r) not in drawn]
    lines.append(f"together: {len(drawn)} of the die's {total} windows "
                 f"({columns} columns by {rows} rows of {die.width() / columns:.3f} by "
                 f"{die.height() / rows:.3f} um)")
    lines.append(f"never drawn: {len(missing)}")
    for column, row in missing:
        box = db.DBox(left + column * die.width() / columns, bottom + row * die.height() / rows,
                      left + (column + 1) * die.width() / columns, bottom + (row + 1) * die.height() / rows)
        lines.append(f"  column {column} row {row}: ({box.left:.3f}, {box.bottom:.3f}) to "
                     f"({box.right:.3f}, {box.top:.3f})")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print("\n".join(line for line in lines if " window column " not in line))
    return 0


if __name__ == "__main__":
    sys.exit(main())
