#!/usr/bin/env python3
# ===========================================================================
# break_views.py : bad hand-off views for the views check
# ===========================================================================
#
# Writes a copy of one view with one planted fault:
#   moved-pin       the LEF abstract with out_valid moved from the east
#                   edge to the same height on the west edge
#   outside-source  the SDC with a first line that sources a file of the
#                   installed sign-off tree

import argparse
import re
import sys

OUTSIDE_FILE = "/opt/signoff/sdc.tcl"


def moved_pin(text, width):
    pin = re.search(r"^  PIN out_valid\n.*?^  END out_valid\n", text, re.M | re.S)
    if not pin:
        raise SystemExit("break_views: the LEF has no pin out_valid")
    block = pin.group(0)
    rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", block)
    if not rect:
        raise SystemExit("break_views: out_valid has no RECT")
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    depth = x1 - x0
    moved = block.replace(rect.group(0), f"RECT  0 {y0:g} {depth:g} {y1:g} ;")
    print(f"break_views: out_valid moved from x {x0:g} to x 0 of a {width:g} um wide block")
    return text.replace(block, moved)


def outside_source(text):
    print(f"break_views: source {OUTSIDE_FILE} put first")
    return f"source {OUTSIDE_FILE}\n" + text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["moved-pin", "outside-source"])
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    if arguments.fault == "moved-pin":
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", text, re.M)
        if not size:
            raise SystemExit("break_views: the LEF has no SIZE")
        text = moved_pin(text, float(size.group(1)))
    else:
        text = outside_source(text)
    with open(arguments.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
