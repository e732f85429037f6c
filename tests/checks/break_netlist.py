#!/usr/bin/env python3
# ===========================================================================
# break_netlist.py : bad gate netlists for the own checks' fault runs
# ===========================================================================
#
# Writes a copy of a flat gate netlist with one planted fault:
#   cut-link     the scan input of one scan flip-flop tied low, so that its
#                chain can no longer be traced from scan_in to scan_out
#   held-enable  the scan enable of one scan flip-flop tied low, so that it
#                loads its functional input while the chain shifts
#   all-slvt     every LVT cell of the kit swapped for its SLVT twin
#
# The flip-flop is the one at the middle of the netlist's list of scan
# flip-flops. The fault, and the instance it was planted on, are printed.

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDFHx\d+_ASAP7_75t_(?:L|SL)\s+(\S+)\s*\(", re.M)


def plant_on_pin(text, pin):
    """Tie one pin of the middle scan flip-flop to 1'b0."""
    flops = list(SCAN_FLOP.finditer(text))
    if not flops:
        raise SystemExit("break_netlist: no scan flip-flop in the netlist")
    flop = flops[len(flops) // 2]
    end = text.find(";", flop.end())
    instance = text[flop.start():end]
    changed, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", "." + pin + "(1'b0)", instance, count=1)
    if count != 1:
        raise SystemExit(f"break_netlist: {flop.group(1)} has no {pin} connection")
    print(f"break_netlist: {pin} of {flop.group(1)} tied to 1'b0")
    return text[:flop.start()] + changed + text[end:]


def all_slvt(text):
    changed, count = re.subn(r"_ASAP7_75t_L\b", "_ASAP7_75t_SL", text)
    if count == 0:
        raise SystemExit("break_netlist: no LVT cell in the netlist")
    print(f"break_netlist: {count} LVT cells swapped for SLVT")
    return changed


def main():
    parser = argparse.ArgumentParser(description="Write a gate netlist with one planted fault.")
    parser.add_argument("fault", choices=["cut-link", "held-enable", "all-slvt"])
    parser.add_argument("netlist", help="flat gate netlist to copy")
    parser.add_argument("output", help="netlist to write")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    if arguments.fault == "cut-link":
        text = plant_on_pin(text, "SI")
    elif arguments.fault == "held-enable":
        text = plant_on_pin(text, "SE")
    else:
        text = all_slvt(text)
    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
