#!/usr/bin/env python3
# ===========================================================================
# liberty_derate.py : OCV derate on a model's clock-to-output arcs
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

# The router marks the early half of each clock-to-output arc with an
# sdf_cond and says so in this comment. Without it the halves cannot be told
# apart, so the script stops.
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "three_state_enable", "three_state_disable"}
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(message):
    raise SystemExit(f"liberty_derate: {message}")


# ---------------------------------------------------------------------------
# Derate of the hand-off SDC
# ---------------------------------------------------------------------------

def sdc_derate(path):
    """Design-wide (early, late) factors, the same on cells and nets."""
    factors = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "set_timing_derate" or "[" in line:
            continue
        options = [word for word in words[1:] if word.startswith("-")]
        values = [word for word in words[1:] if not word.startswith("-")]
        kinds = [word for word in options if word in ("-cell_delay", "-net_delay")] or ["-cell_delay", "-net_delay"]
        sides = [word[1:] for word in options if word in ("-early", "-late")]
        other = [word for word in options if word not in ("-cell_delay", "-net_delay", "-early", "-late")]
        if other or len(sides) != 1 or len(values) != 1:
            fail(f"{path}: a design-wide derate that the model cannot carry: {line.strip()}")
        for kind in kinds:
            factors.setdefault(sides[0], {})[kind] = float(values[0])
    for side in ("early", "late"):
        values = set(factors.get(side, {}).values())
        if len(factors.get(side, {})) != 2 or len(values) != 1:
            fail(f"{path}: no single {side} derate on both cells and nets ({factors.get(side, {})})")
    return factors["early"]["-cell_delay"], factors["late"]["-cell_delay"]


# ---------------------------------------------------------------------------
# Timing groups
# ---------------------------------------------------------------------------

def closing_brace(text, position):
    depth = 1
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            fail("unbalanced braces")
        if 0 <= opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
    return position


def scale_values(body, factor):
    """Scales the values of every cell_rise and cell_fall table in body."""
    def scale_table(table):
        values = re.search(r"values\s*\((.*?)\)\s*;", table.group(0), re.S)
        if not values:
            fail("a delay table without values")
        scaled = NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.3f}", values.group(1))
        return table.group(0).replace(values.group(1), scaled)

    tables = re.compile(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{.*?\}", re.S)
    return tables.sub(scale_table, body)


def derate_model(text, early, late):
    if EARLY_NOTE not in text:
        fail("the model does not say how its early arcs are marked")
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)', text)]
    pieces = []
    arcs = {}
    last = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        end = closing_brace(text, match.end())
        body = text[match.end():end]
        kind = re.search(r"\btiming_type\s*:\s*(\w+)", body)
        kind = kind.group(1) if kind else "combinational"
        if kind not in DELAY_TYPES:
            continue
        pin = max((entry for entry in pins if entry[0] < match.start()), default=(0, None))[1]
        related = re.search(r'\brelated_pin\s*:\s*"?([^";]+)"?', body)
        side = "early" if re.search(r"\bsdf_cond\s*:", body) else "late"
        key = (pin, related.group(1) if related else None, kind)
        if side in arcs.setdefault(key, set()):
            fail(f"two {side} groups on {key[0]} from {key[1]}")
        arcs[key].add(side)
        pieces += [text[last:match.end()], scale_values(body, early if side == "early" else late)]
        last = end
    pieces.append(text[last:])

    # both halves of every arc
    for key, sides in sorted(arcs.items(), key=str):
        if sides != {"early", "late"}:
            fail(f"{key[0]} from {key[1]} has only its {' '.join(sides)} group")
    if not arcs:
        fail("the model has no clock-to-output arc")
    return "".join(pieces), len(arcs)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the functional hand-off SDC")
    parser.add_argument("source", help="the model as the timer wrote it")
    parser.add_argument("target")
    arguments = parser.parse_args()

    early, late = sdc_derate(arguments.sdc)
    text, count = derate_model(Path(arguments.source).read_text(), early, late)

    note = (f"/* Clock-to-output delays carry the derate of {Path(arguments.sdc).name}: "
            f"early {early:g}, late {late:g} (liberty_derate.py). */")
    text = text.replace(f"/* {EARLY_NOTE} */", f"/* {EARLY_NOTE} */\n  {note}", 1)
    Path(arguments.target).write_text(text)
    print(f"liberty_derate: {count} arcs of {Path(arguments.target).name} at early {early:g}, late {late:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
