#!/usr/bin/env python3
# ===========================================================================
# gds_pin_metal.py : pin shapes copied onto drawn metal
# ===========================================================================

import argparse
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser(description="Copy the top cell's pin shapes onto drawn metal.")
    parser.add_argument("source", help="GDS from the flow's merge")
    parser.add_argument("target", help="GDS to write")
    parser.add_argument("--top", required=True, help="name of the top cell")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_pin_metal: no cell {arguments.top} in {arguments.source}")

    # The stream writer leaves parts of some port pins on the pin datatype
    # only, which the DRC deck and the chip's router do not read.
    copied = 0
    added_area = 0.0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        pins = db.Region(top.shapes(index))
        if pins.is_empty():
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        missing = pins - db.Region(top.shapes(drawn))
        top.shapes(drawn).insert(missing)
        copied += pins.count()
        added_area += missing.area() * layout.dbu ** 2

    if copied == 0:
        sys.exit(f"gds_pin_metal: {arguments.source} has no pin shapes in {arguments.top}")

    layout.write(arguments.target)
    print(f"gds_pin_metal: {copied} pin shapes, {added_area:.4f} um2 of drawn metal added")


if __name__ == "__main__":
    main()
