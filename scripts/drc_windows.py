#!/usr/bin/env python3
"""List the windows that sign-off DRC runs drew, from the window GDS files in their drc folders.

Each run's drc folder holds one GDS clip a window, which keeps whole every shape that touches the
window. The window's extent is read from its small shapes, the gates and the cuts of V1 to V3 (GDS
layers 7, 21, 25 and 35), to 0.1 um, falling back to every layer but the outline (235). It prints,
for every run given, how many windows it drew and their extents, and at the end how many distinct
windows the runs covered together. A folder without window clips is an error.

Usage: drc_windows.py NAME=DRC_FOLDER... [--out FILE]
"""
import argparse
import glob
import os
import sys

import klayout.db as db

SMALL_LAYERS = {7, 21, 25, 35}
OUTLINE_LAYER = 235


def windows(folder):
    found = []
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda p: int(os.path.basename(p)[6:-4])):
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if not tops:
            sys.exit(f"drc_windows: {path} has no cell")
        region = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in SMALL_LAYERS:
                region += db.Region(tops[0].begin_shapes_rec(index))
        if region.is_empty():
            for index in layout.layer_indexes():
                if layout.get_info(index).layer != OUTLINE_LAYER:
                    region += db.Region(tops[0].begin_shapes_rec(index))
        if region.is_empty():
            sys.exit(f"drc_windows: {path} holds no shape")
        box = region.bbox().to_dtype(layout.dbu)
        found.append((round(box.left, 1), round(box.bottom, 1), round(box.right, 1), round(box.top, 1)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="NAME=DRC_FOLDER")
    parser.add_argument("--out")
    args = parser.parse_args()
    lines = []
    seen = set()
    for run in args.runs:
        name, _, folder = run.partition("=")
        clips = windows(folder)
        if not clips:
            sys.exit(f"drc_windows: no window clip in {folder}")
        fresh = [clip for clip in clips if clip not in seen]
        seen.update(clips)
        lines.append(f"{name}: {len(clips)} windows, {len(fresh)} not drawn by the runs before it")
        for clip in clips:
            lines.append(f"  {name} window ({clip[0]}, {clip[1]}) to ({clip[2]}, {clip[3]})")
    lines.append(f"together: {len(seen)} distinct windows")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print("\n".join(line for line in lines if not line.startswith("  ")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
