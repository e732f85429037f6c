#!/usr/bin/env python3
# ===========================================================================
# eco_slack_compare.py : endpoint slack of two layouts by path class
# ===========================================================================

import argparse
import math
import sys
from collections import defaultdict
from pathlib import Path

VIEWS = [("slow", "func", "setup"), ("slow", "shift", "setup"),
         ("fast", "func", "hold"), ("fast", "shift", "hold")]


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "class", "slack_ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            rows[fields[0]] = (fields[1], float(fields[2]))
    if not rows:
        raise ValueError(f"{path}: no endpoint")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Endpoint slack of two layouts by path class")
    parser.add_argument("--before", required=True, help="folder of the release's endpoint tables")
    parser.add_argument("--after", required=True, help="folder of the ECO's endpoint tables")
    parser.add_argument("--moved", type=float, default=2.0, help="slack change counted as moved, ps")
    parser.add_argument("--list", type=int, default=10, help="largest moves listed per view")
    args = parser.parse_args()

    failed = False
    for corner, mode, check in VIEWS:
        name = f"endpoints_{corner}_{mode}.tsv"
        try:
            before = read_table(Path(args.before) / name)
            after = read_table(Path(args.after) / name)
        except (OSError, ValueError) as error:
            print(f"eco_slack_compare: FAIL, {error}")
            return 1

        worst_before = defaultdict(lambda: math.inf)
        worst_after = defaultdict(lambda: math.inf)
        count_after = defaultdict(int)
        for endpoint, (kind, slack) in before.items():
            worst_before[kind] = min(worst_before[kind], slack)
        for endpoint, (kind, slack) in after.items():
            worst_after[kind] = min(worst_after[kind], slack)
            count_after[kind] += 1

        common = before.keys() & after.keys()
        moves = sorted(((after[endpoint][1] - before[endpoint][1], endpoint) for endpoint in common),
                       key=lambda item: -abs(item[0]))
        moved = [item for item in moves if abs(item[0]) > args.moved]
        worse = [item for item in moved if item[0] < 0]
        failing = sum(1 for kind, slack in after.values() if slack < 0)
        failed |= failing > 0

        print(f"{check} at the {corner} corner, {mode} mode (ps)")
        print(f"  {'path class':22s} {'endpoints':>9s} {'release':>9s} {'ECO':>9s}")
        for kind in sorted(set(worst_before) | set(worst_after)):
            print(f"  {kind:22s} {count_after[kind]:9d} {worst_before[kind]:9.1f} {worst_after[kind]:9.1f}")
        print(f"  endpoints in both {len(common)}, only in the release {len(before.keys() - after.keys())}, "
              f"only in the ECO {len(after.keys() - before.keys())}")
        print(f"  moved by more than {args.moved:g} ps: {len(moved)} ({len(worse)} worse), "
              f"failing after the ECO: {failing}")
        for change, endpoint in moved[:args.list]:
            print(f"    {change:+7.1f}  {before[endpoint][1]:7.1f} -> {after[endpoint][1]:7.1f}  {endpoint}")
        print()

    print("eco_slack_compare: " + ("FAIL, endpoints with negative slack after the ECO" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
