#!/usr/bin/env python3
# ===========================================================================
# eco_image.py : ECO layout with added and changed cells marked
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan_image import Picture, read_def, read_lef_masters  # noqa: E402

SUFFIX = re.compile(r"\$_\w+_$")

DIE_COLOR = 0xFAFAFA
MACRO_COLOR = 0xD8D8D8
CELL_COLOR = 0xE8E8E8
ADDED_COLOR = 0xD62728
CHANGED_COLOR = 0x1F77B4
REMOVED_COLOR = 0x000000
TEXT_COLOR = 0x000000

# Cells are far smaller than a pixel, so each marked cell gets a square of
# this side around its centre.
MARK_UM = 1.6

OMITTED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def fail(message):
    print(f"eco_image: {message}", file=sys.stderr)
    sys.exit(1)


def changed_registers(path):
    """Source names of the changed registers in the patch description."""
    names = set()
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*\{\{([^}]*)\}\s+\{[^}]*\}\s+\S+\s+changed\b", text, re.M):
        names.add(match.group(1))
    if not names:
        fail(f"{path} lists no changed register")
    return names


def main():
    parser = argparse.ArgumentParser(description="Draw the ECO layout with its added and changed cells.")
    parser.add_argument("--release", required=True, help="DEF of the release layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--cones", required=True, help="patch description of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--output", required=True, help="PNG to write")
    arguments = parser.parse_args()

    masters = read_lef_masters(arguments.lef)
    release = read_def(arguments.release, ("COMPONENTS",))
    eco = read_def(arguments.eco, ("COMPONENTS",))
    if release["die"] != eco["die"] or release["dbu"] != eco["dbu"]:
        fail("the two layouts have another die or unit")
    dbu = eco["dbu"]
    changed = changed_registers(arguments.cones)

    def logic(components):
        found = {}
        for name, master_name, x, y, orient in components:
            master = masters.get(master_name)
            if master is None:
                fail(f"no LEF macro {master_name} for {name}")
            if master["class"] in OMITTED_CLASSES or re.match(r"^(FILLER|DECAP|TAPCELL)", master_name):
                continue
            found[name] = (master_name, x / dbu, y / dbu, master)
        return found

    before = logic(release["components"])
    after = logic(eco["components"])
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    marked = [name for name in after if SUFFIX.sub("", name) in changed]
    if not added or len(marked) != len(changed):
        fail(f"{len(added)} added cells and {len(marked)} of {len(changed)} changed registers found")

    # -----------------------------------------------------------------------
    # Drawing
    # -----------------------------------------------------------------------

    picture = Picture(dbu)
    die_layer = picture.layer(DIE_COLOR, 0x000000)
    macro_layer = picture.layer(MACRO_COLOR, 0x808080)
    cell_layer = picture.layer(CELL_COLOR)
    removed_layer = picture.layer(REMOVED_COLOR)
    changed_layer = picture.layer(CHANGED_COLOR)
    added_layer = picture.layer(ADDED_COLOR)
    text_layer = picture.layer(TEXT_COLOR)

    x0, y0, x1, y1 = (value / dbu for value in eco["die"])
    picture.box(die_layer, x0, y0, x1, y1)
    for name, (master_name, x, y, master) in after.items():
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            picture.box(macro_layer, x, y, x + width, y + height)
        else:
            picture.box(cell_layer, x, y, x + width, y + height)

    def mark(layer, names, cells):
        for name in names:
            master_name, x, y, master = cells[name]
            width, height = master["size"]
            cx, cy = x + width / 2, y + height / 2
            picture.box(layer, cx - MARK_UM / 2, cy - MARK_UM / 2, cx + MARK_UM / 2, cy + MARK_UM / 2)

    mark(removed_layer, removed, before)
    mark(changed_layer, marked, after)
    mark(added_layer, added, after)

    size = (y1 - y0) / 40
    legend = [(added_layer, f"added cells ({len(added)})"),
              (changed_layer, f"changed registers ({len(marked)})"),
              (removed_layer, f"removed cells ({len(removed)})")]
    for row, (layer, label) in enumerate(legend):
        y = y1 + size * (1.6 * row + 1.2)
        picture.box(layer, x0, y - size / 3, x0 + size * 0.7, y + size / 3)
        picture.text(text_layer, label, x0 + size, y, size)

    window = db.DBox(x0 - size, y0 - size, x1 + size, y1 + size * (1.6 * len(legend) + 1))
    picture.save(arguments.output, window, arguments.width)
    print(f"eco_image: {len(added)} added, {len(marked)} changed, {len(removed)} removed, written {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
