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
#   no-derate       the Liberty model with its clock-to-output delays taken
#                   back to the corner's plain delays, as the timer writes them

import argparse
import re
import sys

OUTSIDE_FILE = "/opt/signoff/sdc.tcl"
DERATE_NOTE = re.compile(r"^\s*/\* Clock-to-output delays carry the derate of .*?: early ([\d.]+), late ([\d.]+) .*?\*/\n", re.M)
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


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


def group_end(text, position):
    depth = 1
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            raise SystemExit("break_views: unbalanced braces in the model")
        if 0 <= opening < closing:
            depth, position = depth + 1, opening + 1
        else:
            depth, position = depth - 1, closing + 1
    return position


def no_derate(text):
    note = DERATE_NOTE.search(text)
    if not note:
        raise SystemExit("break_views: the model states no derate on its clock-to-output arcs")
    early, late = float(note.group(1)), float(note.group(2))
    text = text[:note.start()] + text[note.end():]

    def divide(table, factor):
        values = re.search(r"values\s*\((.*?)\)\s*;", table.group(0), re.S)
        plain = NUMBER.sub(lambda number: f"{float(number.group(0)) / factor:.3f}", values.group(1))
        return table.group(0).replace(values.group(1), plain)

    pieces = []
    last = 0
    count = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        end = group_end(text, match.end())
        body = text[match.end():end]
        kind = re.search(r"\btiming_type\s*:\s*(\w+)", body)
        if not kind or not kind.group(1).startswith(DELAY_TYPES):
            continue
        factor = early if re.search(r"\bsdf_cond\s*:", body) else late
        body = re.sub(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{.*?\}", lambda table: divide(table, factor), body,
                      flags=re.S)
        pieces += [text[last:match.end()], body]
        last = end
        count += 1
    pieces.append(text[last:])
    print(f"break_views: derate early {early:g}, late {late:g} taken off {count} clock-to-output groups")
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["moved-pin", "outside-source", "no-derate"])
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
    elif arguments.fault == "no-derate":
        text = no_derate(text)
    else:
        text = outside_source(text)
    with open(arguments.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
