#!/usr/bin/env python3
# ===========================================================================
# drc_windows.py : which windows of the die each sampled DRC draw checked
# ===========================================================================
#
# The sign-off DRC deck runs on windows of the die that a seed draws, and
# leaves one clipped GDS per window (windowN.gds) in its drc folder. This
# script places each window on the die's grid of windows, from the middle
# of its clipped M3 extent across and of its clipped M2 extent up (the
# common extent of all drawn layers where either is missing), and prints
# for each draw its windows as column/row from the south-west corner, then
# the overlaps of the draws and the windows that no draw covered.
#
# Usage: drc_windows.py --die W H --grid COLUMNS ROWS NAME=FOLDER ...
#   FOLDER is a drc folder of a sign-off run (the one holding windowN.gds).
#
# It needs KLayout's Python module (klayout.db).

import argparse
import glob
import os
import re
import sys
import textwrap

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("drc_windows: the klayout Python module is needed")

M2_LAYER = 20
M3_LAYER = 30
MARKER_LAYER = 235


def window_cell(path, pitch_x, pitch_y):
    """The grid cell (column, row) of one clipped window."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    extents = {}
    common = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == MARKER_LAYER:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        extents[info.layer] = box
        common = box if common is None else common & box
    if common is None:
        sys.exit(f"drc_windows: {path} holds no drawn shape")
    x = (extents[M3_LAYER] if M3_LAYER in extents else common).center().x
    y = (extents[M2_LAYER] if M2_LAYER in extents else common).center().y
    return int(x // pitch_x), int(y // pitch_y)


def draw_cells(folder, pitch_x, pitch_y):
    files = glob.glob(os.path.join(folder, "window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no windowN.gds in {folder}")
    number = lambda f: int(re.search(r"window(\d+)\.gds$", f).group(1))
    cells = [window_cell(f, pitch_x, pitch_y) for f in sorted(files, key=number)]
    if len(set(cells)) != len(cells):
        sys.exit(f"drc_windows: two windows of {folder} fall in one grid cell")
    return set(cells)


def listing(cells):
    text = " ".join(f"{c}/{r}" for c, r in sorted(cells))
    return textwrap.fill(text, 70, initial_indent="    ", subsequent_indent="    ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--grid", nargs=2, type=int, required=True)
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER")
    args = parser.parse_args()
    pitch_x = args.die[0] / args.grid[0]
    pitch_y = args.die[1] / args.grid[1]
    total = args.grid[0] * args.grid[1]

    draws = []
    for entry in args.draws:
        name, sep, folder = entry.partition("=")
        if not sep:
            sys.exit(f"drc_windows: '{entry}' is not NAME=FOLDER")
        draws.append((name, draw_cells(folder, pitch_x, pitch_y)))

    for name, cells in draws:
        print(f"{name}: {len(cells)} windows")
        print(listing(cells))
        print()
    print("shared windows:")
    for i, (name_a, cells_a) in enumerate(draws):
        for name_b, cells_b in draws[i + 1:]:
            print(f"    {name_a} and {name_b}: {len(cells_a & cells_b)}")
    covered = set().union(*(cells for _, cells in draws))
    every = {(c, r) for c in range(args.grid[0]) for r in range(args.grid[1])}
    print()
    print(f"covered: {len(covered)} of {total} windows")
    print(f"not covered: {total - len(covered)}")
    print(listing(every - covered))


if __name__ == "__main__":
    main()
