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
# Usage: drc_windows.py --die W H --grid COLUMNS ROWS [--def DEF --lef LEF --lef LEF ...] NAME=FOLDER ...
#   FOLDER is a drc folder of a sign-off run (the one holding windowN.gds).
#   With --def and the macros' LEF files, each window that no draw covered
#   is listed with the share of its area under a macro and the number of
#   standard cells whose origin lies in it.
#
# It needs KLayout's Python module (klayout.db).

import argparse
import glob
import os
import re
import sys
import textwrap
from collections import Counter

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


def macro_outlines(def_path, lef_paths):
    """Outlines (x0, y0, x1, y1) in um of the placed macros of a DEF, and
    the macros' names."""
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        sys.exit("drc_windows: no macro SIZE in the LEF files")
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"drc_windows: no UNITS line in {def_path}")
    scale = float(units.group(1))
    outlines = []
    pattern = r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for master, x, y, orient in re.findall(pattern, text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        outlines.append((x0, y0, x0 + width, y0 + height))
    if not outlines:
        sys.exit(f"drc_windows: no macro of the LEF files is placed in {def_path}")
    return outlines, set(sizes)


def standard_cells(def_path, pitch_x, pitch_y, macros):
    """Placed standard cells of a DEF by the grid cell of their origin."""
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    counts = Counter()
    pattern = r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for master, x, y in re.findall(pattern, text):
        if master in macros:
            continue
        counts[(int(int(x) / scale // pitch_x), int(int(y) / scale // pitch_y))] += 1
    if not counts:
        sys.exit(f"drc_windows: no placed standard cell in {def_path}")
    return counts


def macro_share(cell, pitch_x, pitch_y, outlines):
    """Share of one grid cell's area under the macros."""
    column, row = cell
    x0, y0 = column * pitch_x, row * pitch_y
    x1, y1 = x0 + pitch_x, y0 + pitch_y
    covered = 0.0
    for mx0, my0, mx1, my1 in outlines:
        covered += max(0.0, min(x1, mx1) - max(x0, mx0)) * max(0.0, min(y1, my1) - max(y0, my0))
    return covered / (pitch_x * pitch_y)


def listing(cells):
    text = " ".join(f"{c}/{r}" for c, r in sorted(cells))
    return textwrap.fill(text, 70, initial_indent="    ", subsequent_indent="    ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--grid", nargs=2, type=int, required=True)
    parser.add_argument("--def", dest="def_path", help="routed DEF, for the macro share of uncovered windows")
    parser.add_argument("--lef", action="append", default=[], help="LEF file that gives macro sizes (repeat)")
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

    if args.def_path:
        outlines, macros = macro_outlines(args.def_path, args.lef)
        share = {cell: macro_share(cell, pitch_x, pitch_y, outlines) for cell in every}
        cells = standard_cells(args.def_path, pitch_x, pitch_y, macros)
        print()
        print("windows by the share of their area under a macro:")
        bands = (("over half", lambda v: v > 0.5), ("up to half", lambda v: 0.0 < v <= 0.5),
                 ("none", lambda v: v == 0.0))
        for label, test in bands:
            group = {cell for cell in every if test(share[cell])}
            print(f"    {label}: {len(group)} windows, {len(group & covered)} covered")
        print()
        print("windows by the standard cells placed in them:")
        for low, high in ((0, 0), (1, 20), (21, 100), (101, 200), (201, None)):
            group = {cell for cell in every
                     if cells[cell] >= low and (high is None or cells[cell] <= high)}
            label = "none" if high == 0 else f"{low} or more" if high is None else f"{low} to {high}"
            print(f"    {label}: {len(group)} windows, {len(group & covered)} covered")
        print()
        print("not covered, with the macro share and the standard cells of each:")
        text = " ".join(f"{c}/{r}:{share[(c, r)]:.0%},{cells[(c, r)]}" for c, r in sorted(every - covered))
        print(textwrap.fill(text, 70, initial_indent="    ", subsequent_indent="    "))


if __name__ == "__main__":
    main()
