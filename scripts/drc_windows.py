import argparse
import glob
import os
import sys

import klayout.db as db


def window_extents(folder):
    extents = set()
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        signature = []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty():
                signature.append((str(layout.get_info(index)), round(box.left, 3), round(box.bottom, 3),
                                  round(box.right, 3), round(box.top, 3)))
        extents.add(tuple(sorted(signature)))
    return extents


# Each draw's clipped window files are told apart by the extent of every layer they hold, so a window drawn twice
# counts once.
parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                    help="die size in um, to list the windows that no draw checked")
parser.add_argument("--grid", nargs=2, type=int, default=(23, 12), metavar=("COLUMNS", "ROWS"),
                    help="windows across and up the die for --die")
arguments = parser.parse_args()

union = set()
for folder in arguments.folders:
    extents = window_extents(folder)
    if not extents:
        print(f"drc_windows: FAIL (no window files in {folder})")
        sys.exit(1)
    union |= extents
    print(f"drc_windows: {folder}: {len(extents)} windows, {len(union)} distinct so far")

# A window file holds whole shapes that cross the window, and some layers span the die, so a window is placed by the
# median centre of the layers no larger than two windows. The deck's windows divide the die evenly, 23 by 12 on
# this die, which places each of a draw's 56 windows in a grid cell of its own.
if arguments.die:
    columns, rows = arguments.grid
    width = arguments.die[0] / columns
    height = arguments.die[1] / rows
    checked = set()
    for signature in union:
        small = [entry for entry in signature if entry[3] - entry[1] <= 2 * width and entry[4] - entry[2] <= 2 * height]
        if not small:
            print("drc_windows: FAIL (a window holds no layer small enough to place it)")
            sys.exit(1)
        xs = sorted((entry[1] + entry[3]) / 2 for entry in small)
        ys = sorted((entry[2] + entry[4]) / 2 for entry in small)
        checked.add((int(xs[len(xs) // 2] // width), int(ys[len(ys) // 2] // height)))
    # Two distinct window files that fall in one cell count once, so a window may be listed as never checked that
    # a draw did check, never the other way round.
    if len(checked) != len(union):
        print(f"drc_windows: {len(union)} distinct windows fall in {len(checked)} grid cells")
    unchecked = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in checked]
    print(f"drc_windows: {len(checked)} of {columns * rows} windows checked, {len(unchecked)} never")
    for column, row in unchecked:
        print(f"drc_windows: never checked x {column * width:.1f} to {(column + 1) * width:.1f} um, "
              f"y {row * height:.1f} to {(row + 1) * height:.1f} um")
