#!/usr/bin/env python3
# ===========================================================================
# floorplan_image.py : floorplan picture of a routed layout
# ===========================================================================

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# ---------------------------------------------------------------------------
# Colours and groups
# ---------------------------------------------------------------------------

UNIT_ORDER = [
    "u_input", "u_match", "u_gather", "u_forward", "u_shrink", "u_stack",
    "u_inverse", "u_aggregate", "u_normalize", "u_ring", "u_beat",
    "u_rst_n_sync", "u_cfg_rst_n_sync",
]
UNIT_COLORS = [
    0x4E79A7, 0xF28E2B, 0xE15759, 0x76B7B2, 0x59A14F, 0x9C755F,
    0xEDC948, 0xB07AA1, 0xFF9DA7, 0x17BECF, 0xD81B60, 0x000000,
    0x6A3D9A, 0xBCBD22, 0x8C564B,
]
NEUTRAL_COLOR = 0xB4B4B4
NEUTRAL_LABEL = "clock tree, repair, top level"

DIE_COLOR = 0xFAFAFA
MACRO_COLOR = 0xE4E4E4
BAND_COLOR = 0x303030
BAND_HATCH = 5  # stock stipple of the view, a diagonal hatch
TEXT_COLOR = 0x000000

# Physical-only cells stay out of the picture.
OMITTED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# Ports by group, matched on the name without its bus index
PIN_GROUPS = [
    ("input stream",  re.compile(r"^in_"),                0x1F4E9C),
    ("ring",          re.compile(r"^ring_"),              0x7B3294),
    ("clocks",        re.compile(r"^(clk|cfg_clk)$"),     0xC0392B),
    ("resets",        re.compile(r"^(rst_n|cfg_rst_n)$"), 0xB35400),
    ("scan inputs",   re.compile(r"^scan_(in|en)$"),      0x2E7D32),
    ("output stream", re.compile(r"^out_"),               0x1F4E9C),
    ("scan outputs",  re.compile(r"^scan_out$"),          0x2E7D32),
]

# Levels of the SRAM wrappers, the same in every macro name
WRAPPER_LEVEL = re.compile(r"^(u_macro|g_\d+x\d+)$")

# Units of fewer cells than this are drawn with enlarged cells, so that
# they stay visible at the scale of the picture.
SMALL_UNIT_CELLS = 100
SMALL_CELL_SIZE = 1.2

# Stroke font of the view. Sizes are cap heights, and the advances are
# fractions of the size, measured on the view's rendering.
FONT = 2
LINE_PITCH = 1.45
ADVANCE = {
    character: advance
    for characters, advance in {
        "ijl": 0.43, ".,t": 0.52, "fr[]": 0.67, "vy ": 0.76, "s": 0.81,
        "cexz": 0.86, "ko": 0.91, "wM": 1.14, "m": 1.48,
    }.items()
    for character in characters
}
DEFAULT_ADVANCE = 0.95


def fail(message):
    print(f"floorplan_image: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# LEF masters
# ---------------------------------------------------------------------------

# CLASS and SIZE come before the first PIN or OBS of a macro, so the
# reader stops looking at that point.
def read_lef_masters(paths):
    masters = {}
    for path in paths:
        macro = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "size": None}
                elif macro is None:
                    continue
                elif words[0] in ("PIN", "OBS"):
                    macro = None
                elif words[0] == "CLASS":
                    masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
    for name, master in masters.items():
        if master["size"] is None:
            fail(f"LEF macro {name} has no SIZE")
    return masters


# ---------------------------------------------------------------------------
# DEF sections
# ---------------------------------------------------------------------------

DEF_SECTIONS = {
    "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS",
    "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS",
    "STYLES", "SLOTS", "SCANCHAINS", "PINPROPERTIES",
}


def def_statements(path, wanted):
    """Yields (section, tokens) per statement, with section "header" outside the sections."""
    section = None
    pending = []
    with open(path) as design:
        for line in design:
            if section is None:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] in DEF_SECTIONS:
                    section = words[0]
                    pending = []
                else:
                    yield ("header", words)
                continue
            if line.startswith("END "):
                words = line.split()
                if words[1:2] == [section]:
                    section = None
                    continue
            if section not in wanted:
                continue
            pending.extend(line.split())
            if pending and pending[-1] == ";":
                yield (section, pending)
                pending = []


def read_def(path, wanted=("COMPONENTS", "PINS", "BLOCKAGES")):
    design = {"name": None, "dbu": None, "die": None, "components": [], "pins": [], "blockages": []}
    for section, tokens in def_statements(path, wanted):
        if section == "header":
            if tokens[0] == "DESIGN":
                design["name"] = tokens[1]
            elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["dbu"] = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))

        elif section == "COMPONENTS" and tokens[0] == "-":
            name = tokens[1].replace("\\", "")
            places = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
            if not places:
                fail(f"component {name} is not placed")
            at = places[0]
            design["components"].append((name, tokens[2], int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]))

        # A pin's place is the origin of its first port, since pins are far
        # smaller than the picture resolves.
        elif section == "PINS" and tokens[0] == "-":
            name = tokens[1].replace("\\", "")
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            if use in ("POWER", "GROUND"):
                continue
            places = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
            if not places:
                fail(f"pin {name} is not placed")
            at = places[0]
            design["pins"].append((name, int(tokens[at + 2]), int(tokens[at + 3])))

        elif section == "BLOCKAGES" and tokens[:2] == ["-", "LAYER"]:
            layer = tokens[2]
            for index, token in enumerate(tokens):
                if token == "RECT":
                    x0, y0, x1, y1 = (int(tokens[index + offset]) for offset in (2, 3, 6, 7))
                    design["blockages"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    if design["dbu"] is None or design["die"] is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if "COMPONENTS" in wanted and not design["components"]:
        fail(f"{path} has no placed components")
    return design


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

def text_length(string, size):
    return size * sum(ADVANCE.get(character, DEFAULT_ADVANCE) for character in string)


class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("floorplan")
        self.styles = []
        self.texts = []

    def layer(self, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame if frame is not None else fill, pattern, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def text(self, layer, string, x, y, size, centred=False, turned=False, ground=0xFFFFFF):
        self.texts.append((layer, string, x, y, size, centred, turned, ground))

    def save(self, path, window, width):
        height = int(round(width * window.height() / window.width()))
        oversampling = 3

        # The view draws text strokes one sample wide, which fade when the
        # picture is scaled down. Each text is drawn again at offsets of one
        # sample, over a square of one pixel, or of about 1.5 pixels for
        # text of 20 pixels and more.
        #
        # The view also marks the origin of every text with a dot in the
        # text colour. Texts therefore start at their origin with a space,
        # and a patch of the ground colour is drawn over the origin.
        sample = window.width() / width / oversampling
        covers = {}
        for layer, string, x, y, size, centred, turned, ground in self.texts:
            along = db.DVector(0, 1) if turned else db.DVector(1, 0)
            origin = db.DPoint(x, y) - along * text_length(" ", size)
            if centred:
                origin -= along * (text_length(string, size) / 2)
            string = " " + string
            steps = oversampling + (2 if size / sample / oversampling >= 20 else 0)
            offsets = [step * sample for step in range(steps)]
            rotation = db.DTrans.R90 if turned else db.DTrans.R0
            for dx in offsets:
                for dy in offsets:
                    text = db.DText(string, db.DTrans(rotation, db.DVector(origin.x + dx, origin.y + dy)))
                    text.size = size
                    text.font = FONT
                    text.halign = db.HAlign.HAlignLeft
                    text.valign = db.VAlign.VAlignCenter
                    self.top.shapes(layer).insert(text)
            if ground not in covers:
                covers[ground] = self.layer(ground)
            self.box(covers[ground], origin.x - sample, origin.y - sample,
                     origin.x + (steps + 1) * sample, origin.y + (steps + 1) * sample)

        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.max_hier()
        view.clear_layers()
        for index, fill, frame, pattern, line in self.styles:
            info = self.layout.get_info(index)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.save_image_with_options(path, width, height, 0, oversampling, 0, window, False)
        return height


def unit_of(name):
    parts = re.split(r"[./]", name, maxsplit=1)
    return parts[0] if len(parts) > 1 else None


def pin_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for label, pattern, color in PIN_GROUPS:
        if pattern.search(base):
            return label
    return None


def label_lines(name, along, across, largest):
    """Splits a macro name into lines at its levels, for the largest size that fits."""
    levels = [level for level in name.split(".") if not WRAPPER_LEVEL.match(level)]
    best = (0.0, [])
    for breaks in range(2 ** (len(levels) - 1)):
        lines = [levels[0]]
        for index, level in enumerate(levels[1:]):
            if breaks >> index & 1:
                lines[-1] += "."
                lines.append(level)
            else:
                lines[-1] += "." + level
        longest = max(text_length(line, 1.0) for line in lines)
        size = min(along * 0.92 / longest, across * 0.9 / (LINE_PITCH * len(lines)), largest)
        if size > best[0]:
            best = (size, lines)
    return best


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed or routed DEF.")
    parser.add_argument("--def", dest="design", required=True, help="DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--reservation-def",
                        help="DEF of the same floorplan, read for the bands when the layout DEF has none")
    parser.add_argument("--band-layer", default="M7", help="layer of the reserved bands")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--output", required=True, help="PNG to write")
    arguments = parser.parse_args()

    masters = read_lef_masters(arguments.lef)
    design = read_def(arguments.design)
    dbu = design["dbu"]

    def um(value):
        return value / dbu

    # -----------------------------------------------------------------------
    # Reserved bands
    # -----------------------------------------------------------------------

    bands = [item[1:] for item in design["blockages"] if item[0] == arguments.band_layer]
    band_source = arguments.design
    if not bands and arguments.reservation_def:
        reservation = read_def(arguments.reservation_def, ("BLOCKAGES",))
        if reservation["die"] != design["die"] or reservation["dbu"] != dbu:
            fail(f"{arguments.reservation_def} has another die or unit than {arguments.design}")
        bands = [item[1:] for item in reservation["blockages"] if item[0] == arguments.band_layer]
        band_source = arguments.reservation_def
    if not bands:
        fail(f"no {arguments.band_layer} blockage found, so the reserved bands cannot be drawn")
    bands.sort()

    # -----------------------------------------------------------------------
    # Cells by unit
    # -----------------------------------------------------------------------

    macros = []
    cells = defaultdict(list)
    omitted = 0
    for name, master_name, x, y, orient in design["components"]:
        master = masters.get(master_name)
        if master is None:
            fail(f"master {master_name} of {name} is in none of the LEF files")
        width, height = master["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (um(x), um(y), um(x) + width, um(y) + height)
        if master["class"].startswith("BLOCK"):
            macros.append((name, box))
        elif master["class"].startswith(OMITTED_CLASSES):
            omitted += 1
        else:
            cells[unit_of(name)].append(box)
    if not macros:
        fail("no macro of class BLOCK found")

    units = [unit for unit in UNIT_ORDER if unit in cells]
    units += sorted(unit for unit in cells if unit is not None and unit not in UNIT_ORDER)
    if len(units) > len(UNIT_COLORS):
        fail(f"{len(units)} units found, but only {len(UNIT_COLORS)} colours are defined")

    # -----------------------------------------------------------------------
    # Pins by side and group
    # -----------------------------------------------------------------------

    die_x0, die_y0, die_x1, die_y1 = (um(value) for value in design["die"])
    groups = defaultdict(list)
    for name, x, y in design["pins"]:
        label = pin_group(name)
        if label is None:
            fail(f"port {name} belongs to no pin group")
        x, y = um(x), um(y)
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        side = min(distances, key=distances.get)
        groups[(side, label)].append((x, y))
    if not groups:
        fail("no signal pin found")
    for side, label in groups:
        if side not in ("west", "east"):
            fail(f"pin group {label} sits on the {side} edge, which the picture does not label")

    # -----------------------------------------------------------------------
    # Layers, in drawing order
    # -----------------------------------------------------------------------

    die_width = die_x1 - die_x0
    text_size = die_width * 0.024
    tick = text_size * 0.6

    picture = Picture(dbu)
    die_layer = picture.layer(DIE_COLOR, 0x202020, 0, 2)
    neutral_layer = picture.layer(NEUTRAL_COLOR)
    unit_layers = {unit: picture.layer(UNIT_COLORS[index]) for index, unit in enumerate(units)}
    band_layer = picture.layer(BAND_COLOR, BAND_COLOR, BAND_HATCH, 0)
    macro_layer = picture.layer(MACRO_COLOR, 0x000000, 0, 3)
    band_mark_layer = picture.layer(BAND_COLOR)
    backing_layer = picture.layer(MACRO_COLOR, MACRO_COLOR)
    text_layer = picture.layer(TEXT_COLOR)
    group_layers = {label: picture.layer(color) for label, pattern, color in PIN_GROUPS}

    # -----------------------------------------------------------------------
    # Die, cells and bands
    # -----------------------------------------------------------------------

    picture.box(die_layer, die_x0, die_y0, die_x1, die_y1)

    for unit, boxes in cells.items():
        layer = neutral_layer if unit is None else unit_layers[unit]
        enlarge = unit is not None and len(boxes) < SMALL_UNIT_CELLS
        for x0, y0, x1, y1 in boxes:
            if enlarge:
                x_mid, y_mid, half = (x0 + x1) / 2, (y0 + y1) / 2, SMALL_CELL_SIZE / 2
                x0, y0, x1, y1 = x_mid - half, y_mid - half, x_mid + half, y_mid + half
            picture.box(layer, x0, y0, x1, y1)

    # Bands are hatched over the die and marked solid beyond its north and
    # south edges.
    for x0, y0, x1, y1 in bands:
        picture.box(band_layer, um(x0), um(y0), um(x1), um(y1))
        picture.box(band_mark_layer, um(x0), die_y1 + tick * 0.3, um(x1), die_y1 + tick * 1.3)
        picture.box(band_mark_layer, um(x0), die_y0 - tick * 0.3, um(x1), die_y0 - tick * 1.3)

    # -----------------------------------------------------------------------
    # Macros
    # -----------------------------------------------------------------------

    # Labels drop the wrapper levels and are turned along tall macros. The
    # band hatch is cleared behind them.
    for name, (x0, y0, x1, y1) in macros:
        picture.box(macro_layer, x0, y0, x1, y1)
        turned = (y1 - y0) > (x1 - x0)
        along, across = (y1 - y0, x1 - x0) if turned else (x1 - x0, y1 - y0)
        size, lines = label_lines(name, along, across, text_size * 0.9)
        x_mid, y_mid = (x0 + x1) / 2, (y0 + y1) / 2
        half_length = max(text_length(line, size) for line in lines) / 2 + size * 0.2
        half_depth = LINE_PITCH * size * len(lines) / 2
        if turned:
            picture.box(backing_layer, x_mid - half_depth, y_mid - half_length, x_mid + half_depth, y_mid + half_length)
        else:
            picture.box(backing_layer, x_mid - half_length, y_mid - half_depth, x_mid + half_length, y_mid + half_depth)
        for index, line in enumerate(lines):
            offset = (index - (len(lines) - 1) / 2) * size * LINE_PITCH
            if turned:
                picture.text(text_layer, line, x_mid + offset, y_mid, size, True, True, MACRO_COLOR)
            else:
                picture.text(text_layer, line, x_mid, y_mid - offset, size, True, False, MACRO_COLOR)

    # -----------------------------------------------------------------------
    # Pin ticks and group labels
    # -----------------------------------------------------------------------

    # Each group gets a bar over the span of its pins and a label turned
    # along the edge. Groups go to the first lane where neither bar nor
    # label meets another group's, with a label pushed along the edge by at
    # most its own height.
    lane_pitch = text_size * 1.7
    gap = text_size * 0.4
    lanes = {"west": [], "east": []}
    for side, label in sorted(groups, key=lambda key: min(y for x, y in groups[key])):
        points = groups[(side, label)]
        low = min(y for x, y in points)
        high = max(y for x, y in points)
        length = text_length(label, text_size)
        middle = min(max((low + high) / 2, die_y0 + length / 2), die_y1 - length / 2)

        for lane, taken in enumerate(lanes[side] + [[]]):
            start = max([middle - length / 2] + [end + text_size for kind, begin, end in taken if kind == "label"])
            spans = [("bar", low - 1.0, high + 1.0), ("label", start, start + length)]
            clear = all(end <= begin_new or end_new <= begin
                        for kind, begin, end in taken for kind_new, begin_new, end_new in spans)
            if clear and start <= middle - length / 2 + text_size:
                break
        if lane == len(lanes[side]):
            lanes[side].append([])
        lanes[side][lane].extend(spans)

        layer = group_layers[label]
        outward = -1 if side == "west" else 1
        edge = die_x0 if side == "west" else die_x1
        for x, y in points:
            picture.box(layer, edge, y - 0.3, edge + outward * tick, y + 0.3)
        bar = edge + outward * (tick + gap + lane * lane_pitch)
        picture.box(layer, bar, low - 0.6, bar + outward * text_size * 0.15, high + 0.6)
        picture.text(layer, label, bar + outward * text_size * 0.8, start + length / 2, text_size, True, True)

    left = die_x0 - tick - gap - len(lanes["west"]) * lane_pitch
    right = die_x1 + tick + gap + len(lanes["east"]) * lane_pitch

    # -----------------------------------------------------------------------
    # Legend
    # -----------------------------------------------------------------------

    legend_size = text_size * 0.8
    entries = [(unit_layers[unit], unit) for unit in units]
    entries.append((neutral_layer, NEUTRAL_LABEL))
    entries.append((macro_layer, "SRAM macro"))
    entries.append((band_layer, f"reserved {arguments.band_layer} band"))
    entry_lengths = [legend_size * 2.0 + text_length(label, legend_size) for layer, label in entries]

    for columns in range(6, 0, -1):
        rows = -(-len(entries) // columns)
        columns = -(-len(entries) // rows)
        widths = [max(entry_lengths[column * rows:(column + 1) * rows]) for column in range(columns)]
        if sum(widths) + (columns - 1) * legend_size * 1.5 <= right - left:
            break
    spacing = (right - left - sum(widths)) / max(columns - 1, 1)

    row_pitch = legend_size * 1.7
    legend_top = die_y0 - tick * 2 - legend_size * 1.3
    for index, (layer, label) in enumerate(entries):
        column, row = divmod(index, rows)
        x = left + sum(widths[:column]) + column * spacing
        y = legend_top - row * row_pitch
        picture.box(layer, x, y - legend_size * 0.5, x + legend_size, y + legend_size * 0.5)
        picture.text(text_layer, label, x + legend_size * 2.0, y, legend_size)
    bottom = legend_top - (rows - 1) * row_pitch - legend_size

    margin = text_size * 0.6
    window = db.DBox(left - margin, bottom - margin, right + margin, die_y1 + tick * 1.3 + margin)
    height = picture.save(arguments.output, window, arguments.width)

    # -----------------------------------------------------------------------
    # Summary
    # -----------------------------------------------------------------------

    print(f"Floorplan picture of {design['name']}: {arguments.output}, {arguments.width} x {height} px")
    print(f"  macros              {len(macros):>8}")
    for unit in units:
        print(f"  {unit:<20}{len(cells[unit]):>8} cells")
    print(f"  {'other':<20}{len(cells[None]):>8} cells ({NEUTRAL_LABEL})")
    print(f"  {'left out':<20}{omitted:>8} tap, filler and decap cells")
    print(f"  {arguments.band_layer + ' bands':<20}{len(bands):>8} from {band_source}")
    for (side, label), points in sorted(groups.items()):
        print(f"  {side + ' pins':<10}{label:<14}{len(points):>4}")


if __name__ == "__main__":
    main()
