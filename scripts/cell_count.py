#!/usr/bin/env python3
# ===========================================================================
# cell_count.py : size table of a gate netlist
# ===========================================================================

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNIT_ORDER = [
    "u_input", "u_match", "u_gather", "u_forward", "u_shrink", "u_stack",
    "u_inverse", "u_aggregate", "u_normalize", "u_ring", "u_beat",
]
TOP_LEVEL = "(top level)"

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>L|SL|R|SRAM)$")

KINDS = [
    ("flip-flop",  re.compile(r"^(DFF|SDF)")),
    ("latch",      re.compile(r"^(DHL|DLL)")),
    ("clock gate", re.compile(r"^ICG")),
    ("buffer",     re.compile(r"^(BUF|HB)")),
    ("inverter",   re.compile(r"^INV")),
    ("tie",        re.compile(r"^TIE")),
    ("adder",      re.compile(r"^(FA|HA|MAJ)")),
    ("physical",   re.compile(r"^(TAPCELL|FILLER|DECAP)")),
]
KIND_ORDER = ["flip-flop", "latch", "clock gate", "logic", "adder", "buffer",
              "inverter", "tie", "macro", "physical"]

KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}

# Spare groups and their tie cells are counted on a line of their own, in
# the total of placed cells but in no unit, kind or flavour.
SPARE_PREFIX = "spare_"


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------

def statements(text):
    """Split a structural netlist into statements, keeping escaped names whole."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current = []
    position = 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[position:end])
            position = end
            continue
        if character == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(character)
        position += 1
    rest = "".join(current).strip()
    if rest and rest != "endmodule":
        raise NetlistError(f"text after the last statement: {rest[:60]!r}")


INSTANCE = re.compile(r"^(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<pins>.*)\)$", re.S)


def read_instances(path):
    modules = 0
    instances = []
    for statement in statements(Path(path).read_text()):
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule":
            words = words[1:]
            statement = statement[len("endmodule"):].strip()
            if not words:
                continue
        if words[0] == "module":
            modules += 1
            continue
        if words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:80]!r}")
        name = match.group("name").lstrip("\\")
        instances.append((match.group("cell"), name))
    if modules != 1:
        raise NetlistError(f"expected one flat module, found {modules}")
    if not instances:
        raise NetlistError("no instances")
    return instances


# ---------------------------------------------------------------------------
# Liberty areas
# ---------------------------------------------------------------------------

def read_areas(paths):
    areas = {}
    cell_head = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)')
    area_line = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        heads = list(cell_head.finditer(text))
        if not heads:
            raise NetlistError(f"no cells in {path}")
        for index, head in enumerate(heads):
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            found = area_line.search(text, head.end(), end)
            if found:
                areas.setdefault(head.group(1), float(found.group(1)))
    return areas


# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------

def classify(cell):
    match = KIT_CELL.match(cell)
    if not match:
        return "macro", "-"
    base = match.group("base")
    flavour = FLAVOURS[match.group("flavour")]
    for kind, pattern in KINDS:
        if pattern.match(base):
            return kind, flavour
    return "logic", flavour


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else TOP_LEVEL


def ordered_units(units):
    known = [unit for unit in UNIT_ORDER if unit in units]
    other = sorted(unit for unit in units if unit not in UNIT_ORDER and unit != TOP_LEVEL)
    return known + other + ([TOP_LEVEL] if TOP_LEVEL in units else [])


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def print_table(title, header, rows):
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = "  ".join("-" * width for width in widths)
    print(line)
    for index, row in enumerate([header] + rows):
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        print("  ".join(cells))
        if index == 0:
            print(line)
    print(line)
    print()


def main():
    parser = argparse.ArgumentParser(description="Size table of a flat gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files that give cell areas")
    parser.add_argument("--max-slvt-share", type=float, default=32.0, help="limit in percent of cells")
    arguments = parser.parse_args()

    try:
        instances = read_instances(arguments.netlist)
        areas = read_areas(arguments.liberty) if arguments.liberty else None
    except (OSError, NetlistError) as error:
        print(f"cell_count: {error}", file=sys.stderr)
        return 2

    by_unit = defaultdict(Counter)
    unit_area = Counter()
    by_kind = Counter()
    kind_area = Counter()
    by_flavour = Counter()
    spares = Counter()
    spare_area = 0.0
    missing = set()
    for cell, name in instances:
        kind, flavour = classify(cell)
        unit = unit_of(name)
        area = 0.0
        if areas is not None:
            if cell in areas:
                area = areas[cell]
            else:
                missing.add(cell)
        if name.startswith(SPARE_PREFIX):
            spares["cells"] += 1
            spares[kind] += 1
            spare_area += area
            continue
        by_kind[kind] += 1
        kind_area[kind] += area
        if kind == "physical":
            continue
        by_unit[unit]["cells"] += 1
        by_unit[unit][kind] += 1
        by_unit[unit][flavour] += 1
        unit_area[unit] += area
        by_flavour[flavour] += 1

    if missing:
        print(f"cell_count: no area for {', '.join(sorted(missing))}", file=sys.stderr)
        return 2

    with_area = areas is not None
    header = ["unit", "cells", "flip-flops", "clock gates", "macros", "SLVT"] + (["area um2"] if with_area else [])
    rows = []
    for unit in ordered_units(by_unit):
        counts = by_unit[unit]
        row = [unit, counts["cells"], counts["flip-flop"], counts["clock gate"], counts["macro"], counts["SLVT"]]
        rows.append(row + ([f"{unit_area[unit]:.1f}"] if with_area else []))
    if spares["cells"]:
        rows.append(["spare cells", spares["cells"], spares["flip-flop"], 0, 0, 0]
                    + ([f"{spare_area:.1f}"] if with_area else []))
    total = Counter(spares)
    for counts in by_unit.values():
        total.update(counts)
    rows.append(["total", total["cells"], total["flip-flop"], total["clock gate"], total["macro"], total["SLVT"]]
                + ([f"{sum(unit_area.values()) + spare_area:.1f}"] if with_area else []))
    print_table("Cells by unit", header, rows)

    header = ["kind", "cells"] + (["area um2"] if with_area else [])
    rows = [[kind, by_kind[kind]] + ([f"{kind_area[kind]:.1f}"] if with_area else [])
            for kind in KIND_ORDER if by_kind[kind]]
    if spares["cells"]:
        rows.append(["spare", spares["cells"]] + ([f"{spare_area:.1f}"] if with_area else []))
    print_table("Cells by kind (physical cells are left out of every other count)", header, rows)

    standard = sum(count for flavour, count in by_flavour.items() if flavour != "-")
    header = ["flavour", "cells", "share %"]
    rows = [[flavour, by_flavour[flavour], f"{100.0 * by_flavour[flavour] / standard:.1f}" if standard else "-"]
            for flavour in ["LVT", "SLVT", "RVT", "SRAM"] if by_flavour[flavour]]
    print_table("Standard cells by threshold flavour, spare cells left out", header, rows)

    share = 100.0 * by_flavour["SLVT"] / standard if standard else 0.0
    verdict = "PASS" if share <= arguments.max_slvt_share else "FAIL"
    print(f"SLVT share {share:.1f}% of {standard} standard cells, limit {arguments.max_slvt_share:.0f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
