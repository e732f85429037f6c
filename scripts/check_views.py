#!/usr/bin/env python3
# ===========================================================================
# check_views.py : hand-off views against the routed block
# ===========================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Pin sides of the block specification (section 6.2). clk is mid-west,
# within 1 um of the core's middle.
WEST_PORTS  = ["in_*", "ring_*", "clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_en", "scan_in*"]
EAST_PORTS  = ["out_*", "scan_out*"]
SUPPLY_PINS = {"VDD": "M9", "VSS": "M9"}
CLOCK_WINDOW_UM = 1.0

BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
BAND_LAYER     = "M7"

# Clocks of each mode and port budgets of the functional mode (block
# specification, sections 4 and 5), in ps.
FUNC_CLK_PERIOD = float(re.search(r"^set func_clk_period\s+(\d+)",
                                  open("constraints/kamacite_dnr_period.sdc").read(), re.M).group(1))
MODE_CLOCKS = {"func":  {"clk": FUNC_CLK_PERIOD, "cfg_clk": 10000.0},
               "shift": {"clk": 10000.0, "cfg_clk": 10000.0}}
MODE_OF_SCAN_ENABLE = {"0": "func", "1": "shift"}
BUDGETS = [("in_*",   "input",  "clk",     400.0),
           ("in_*",   "output", "clk",     400.0),
           ("out_*",  "input",  "clk",     500.0),
           ("out_*",  "output", "clk",     500.0),
           ("ring_*", "input",  "cfg_clk", 4500.0),
           ("ring_*", "output", "cfg_clk", 4500.0)]
SHIFT_BUDGETS = [("scan_in*",  "input",  4500.0),
                 ("scan_out*", "output", 4500.0),
                 ("ring_*",    "input",  4500.0),
                 ("ring_*",    "output", 4500.0)]

# Ports that the timer reports, arcs that are compared and register groups
# whose clock insertion is measured.
DELAY_PORTS  = ["in_data[0]", "in_valid", "in_ready", "out_ready", "out_valid", "out_data[0]",
                "ring_in", "ring_out"]
PORT_CLOCKS  = ["in_*:clk", "out_*:clk", "ring_*:cfg_clk"]
GROUPS       = ["in_*", "out_*", "ring_*"]

# A model arc, timed as written, may differ from the block's own figure by
# 5 ps. The block is timed with the SDC's derate, which the model carries in
# every arc, so what remains is the model's interpolation between its load
# points (about 1 ps at 4 fF), well inside the 8 ps hold and 30 ps setup
# uncertainty.
TOLERANCE_PS = 5.0
PORT_LOAD_FF = 4.0

CORNERS = {"ss": ("slow", "SS"), "ff": ("fast", "FF")}
MACRO_CELLS = ["fakeram7_128x64", "fakeram7_64x256", "fakeregfile_128x64"]

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
    if not ok:
        failures.append(name)


def info(name, detail):
    print(f"INFO  {name:<22} {detail}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def near(first, second, tolerance=0.001):
    return abs(first - second) <= tolerance


# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for key in ("DIE_AREA", "CORE_AREA", "IO_PLACER_H"):
        if key not in settings:
            raise ValueError(f"{path} sets no {key}")
    return settings


def read_band_rule(path):
    text = Path(path).read_text()
    rule = {}
    for key in ("band_tracks", "band_period", "band_start", "edge_tracks"):
        match = re.search(rf"^\s*set\s+{key}\s+(\d+)\s*$", text, re.M)
        if not match:
            raise ValueError(f"{path} sets no {key}")
        rule[key] = int(match.group(1))
    return rule


# ---------------------------------------------------------------------------
# Technology LEF
# ---------------------------------------------------------------------------

def read_tech(path):
    """Return the layer widths (um) and the x extent of each via on each layer."""
    widths = {}
    via_extent = {}
    layer = None
    via = None
    via_layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "END" and layer is not None and len(words) > 1 and words[1] == layer:
            layer = None
        elif words[0] == "WIDTH" and layer is not None and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            via_extent[via] = {}
        elif words[0] == "END" and via is not None and len(words) > 1 and words[1] == via:
            via = None
            via_layer = None
        elif words[0] == "LAYER" and via is not None:
            via_layer = words[1]
        elif words[0] == "RECT" and via is not None and via_layer is not None:
            low, high = float(words[1]), float(words[3])
            old = via_extent[via].get(via_layer, (low, high))
            via_extent[via][via_layer] = (min(old[0], low), max(old[1], high))
    if BAND_LAYER not in widths:
        raise ValueError(f"{path} gives no width of {BAND_LAYER}")
    return widths, via_extent


# ---------------------------------------------------------------------------
# Routed DEF
# ---------------------------------------------------------------------------

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SEGMENT = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+(\w+)(?:\s+(\d+)(?=\s))?(.*)")


def generated_via_extent(statement, scale):
    """x extent (um) of a rule-generated or RECT via on each of its layers."""
    words = statement.split()
    extents = {}
    for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        low, high = int(x0) / scale, int(x1) / scale
        old = extents.get(layer, (low, high))
        extents[layer] = (min(old[0], low), max(old[1], high))
    if "+ VIARULE" in statement:
        if "+ ORIGIN" in statement or "+ OFFSET" in statement or "+ PATTERN" in statement:
            raise ValueError(f"via {words[1]}: origin, offset or pattern is not read")
        cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", statement)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", statement)
        enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        if not (cut and layers and spacing and enclosure):
            raise ValueError(f"via {words[1]}: incomplete via rule")
        columns = int(rowcol.group(2)) if rowcol else 1
        array = columns * int(cut.group(1)) + (columns - 1) * int(spacing.group(1))
        bottom, _, top = layers.groups()
        for layer, overhang in ((bottom, int(enclosure.group(1))), (top, int(enclosure.group(3)))):
            half = (array / 2 + overhang) / scale
            extents[layer] = (-half, half)
    return extents


def read_routed_def(path, tech_widths, tech_vias):
    """Die, M7 track grid and every M7 shape (x extent) of the routed DEF."""
    design = {"scale": None, "die": None, "tracks": None, "shapes": [], "nets": 0}
    via_extent = dict(tech_vias)
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["scale"] = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(value / design["scale"] for value in numbers[:4])
                elif line.startswith("TRACKS X") and f"LAYER {BAND_LAYER} " in line:
                    words = line.split()
                    design["tracks"] = (int(words[2]), int(words[4]), int(words[6]))
                elif line.startswith(("VIAS ", "NETS ", "SPECIALNETS ")):
                    section = line.split()[0]
                continue
            if line.startswith(f"END {section}"):
                section = None
                continue
            if section == "VIAS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    name = statement.split()[1]
                    via_extent[name] = generated_via_extent(statement, design["scale"])
                    statement = ""
                continue
            if line.lstrip().startswith("- "):
                design["nets"] += 1
                net = line.split()[1]
            if BAND_LAYER not in line and "VIA" not in line and "via" not in line:
                continue
            read_segment(line, net, section, design, via_extent, tech_widths)
    if design["scale"] is None or design["die"] is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    if design["tracks"] is None:
        raise ValueError(f"{path} has no vertical {BAND_LAYER} tracks")
    if design["nets"] == 0:
        raise ValueError(f"{path} has no nets")
    return design


def read_segment(line, net, section, design, via_extent, tech_widths):
    match = SEGMENT.search(line)
    if not match:
        return
    layer, width, rest = match.groups()
    scale = design["scale"]
    rest = rest.split("+ SHAPE")[0] if section == "NETS" else re.sub(r"\+ SHAPE \S+", "", rest)
    points = []
    last = None
    for x, y in POINT.findall(re.sub(r"RECT\s*\([^)]*\)", "", rest)):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append(last)
    if not points:
        return
    if layer == BAND_LAYER:
        half = (int(width) / scale if width and section == "SPECIALNETS" else tech_widths[BAND_LAYER]) / 2
        xs = [x / scale for x, _ in points]
        if len(points) > 1:
            design["shapes"].append((net, "wire", min(xs) - half, max(xs) + half))
        for offsets in re.findall(r"RECT\s*\(\s*(-?\d+)\s+-?\d+\s+(-?\d+)\s+-?\d+\s*\)", rest):
            x = points[-1][0] / scale
            design["shapes"].append((net, "patch", x + int(offsets[0]) / scale, x + int(offsets[1]) / scale))
    via = re.search(r"\)\s+([A-Za-z_][\w\[\]]*)\s*(?:$|\+|\bNEW\b|;)", rest)
    if via and via.group(1) not in ("RECT", "MASK", "VIRTUAL"):
        name = via.group(1)
        if name not in via_extent:
            raise ValueError(f"via {name} of net {net} is not defined")
        if BAND_LAYER in via_extent[name]:
            low, high = via_extent[name][BAND_LAYER]
            x = points[-1][0] / scale
            design["shapes"].append((net, f"via {name}", x + low, x + high))


def expected_bands(design, tech_widths, rule):
    start, count, step = design["tracks"]
    scale = design["scale"]
    half = tech_widths[BAND_LAYER] * scale / 2
    bands = []
    first = rule["band_start"]
    while first + rule["band_tracks"] <= count:
        last = first + rule["band_tracks"] - 1
        bands.append(((start + first * step - half) / scale, (start + last * step + half) / scale))
        first += rule["band_period"]

    # east band, centred in the open band after the last whole one
    first = first - rule["band_start"] - rule["edge_tracks"] // 2
    last = first + rule["edge_tracks"] - 1
    if first < 0 or last >= count:
        raise ValueError(f"the east band, tracks {first} to {last}, lies outside the {count} tracks")
    bands.append(((start + first * step - half) / scale, (start + last * step + half) / scale))
    return bands


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

def read_abstract(path):
    abstract = {"macro": None, "size": None, "class": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            abstract["macro"] = words[1]
        elif key == "SIZE" and pin is None:
            abstract["size"] = (float(words[1]), float(words[3]))
        elif key == "CLASS" and pin is None and not in_obs:
            abstract["class"] = words[1]
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            abstract["pins"][words[1]] = pin
        elif key == "END" and pin is not None and len(words) > 1 and words[1] in abstract["pins"]:
            pin = None
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obs = True
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if pin is not None:
                pin["shapes"].append((layer, box))
            elif in_obs:
                abstract["obs"].setdefault(layer, []).append(box)
    if abstract["macro"] is None or abstract["size"] is None:
        raise ValueError(f"{path} holds no MACRO with a SIZE")
    return abstract


def covered(boxes, width, height):
    """x intervals covered by boxes that span the whole height, merged."""
    spans = sorted((box[0], box[2]) for box in boxes if near(box[1], 0.0) and near(box[3], height))
    merged = []
    for low, high in spans:
        if merged and low <= merged[-1][1] + 0.0005:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def gaps(intervals, width):
    result = []
    west = 0.0
    for low, high in intervals:
        if low > west + 0.0005:
            result.append((west, low))
        west = max(west, high)
    if west < width - 0.0005:
        result.append((west, width))
    return result


def check_abstract(abstract, config, ports, design, bands):
    die = [float(value) for value in config["DIE_AREA"].split()]
    core = [float(value) for value in config["CORE_AREA"].split()]
    width, height = die[2] - die[0], die[3] - die[1]
    size = abstract["size"]
    report(near(size[0], width) and near(size[1], height) and abstract["class"] == "BLOCK", "lef size",
           f"{abstract['macro']} CLASS {abstract['class']} SIZE {size[0]:.3f} x {size[1]:.3f} um, "
           f"frozen die {width:.3f} x {height:.3f} um")

    # pins: side and layer
    pin_layers = set(config["IO_PLACER_H"].split())
    wrong = []
    counts = {"west": 0, "east": 0}
    for name, pin in sorted(abstract["pins"].items()):
        if name in SUPPLY_PINS:
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {SUPPLY_PINS[name]}:
                wrong.append(f"{name} on {' '.join(sorted(layers)) or 'nothing'}")
            continue
        if len(pin["shapes"]) != 1:
            wrong.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        on_west = near(box[0], 0.0)
        on_east = near(box[2], width)
        side = "west" if matches(name, WEST_PORTS) else "east" if matches(name, EAST_PORTS) else None
        if side is None:
            wrong.append(f"{name} has no side")
            continue
        if (side == "west" and not on_west) or (side == "east" and not on_east):
            wrong.append(f"{name} at x {box[0]:.3f} to {box[2]:.3f} um, not on the {side} edge")
        if layer not in pin_layers:
            wrong.append(f"{name} on {layer}, not {' or '.join(sorted(pin_layers))}")
        if box[1] < core[1] or box[3] > core[3]:
            wrong.append(f"{name} at y {box[1]:.3f} um, beyond the core")
        counts[side] += 1
    report(not wrong, "lef pins",
           f"{counts['west']} west and {counts['east']} east on {' and '.join(sorted(pin_layers))}, "
           f"VDD and VSS on M9" if not wrong else "; ".join(wrong[:6]))

    clock = abstract["pins"].get("clk")
    middle = (core[1] + core[3]) / 2
    if clock is None or not clock["shapes"]:
        report(False, "lef clock pin", "clk is missing")
    else:
        box = clock["shapes"][0][1]
        centre = (box[1] + box[3]) / 2
        report(abs(centre - middle) <= CLOCK_WINDOW_UM, "lef clock pin",
               f"clk at y {centre:.3f} um, core middle {middle:.3f} um, window +-{CLOCK_WINDOW_UM:.1f} um")

    # the same ports in the netlist and the abstract
    lef_signals = {name: pin["direction"] for name, pin in abstract["pins"].items() if name not in SUPPLY_PINS}
    missing = sorted(set(ports) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(ports))
    turned = sorted(name for name in set(ports) & set(lef_signals)
                    if ports[name].upper() != (lef_signals[name] or "").upper())
    report(not missing and not extra and not turned, "lef ports",
           f"{len(lef_signals)} signal pins, {len(ports)} netlist ports" +
           (f"; not in the LEF {missing[:4]}" if missing else "") +
           (f"; not in the netlist {extra[:4]}" if extra else "") +
           (f"; direction differs {turned[:4]}" if turned else ""))

    # obstructions: M1 to M6 whole, M7 in columns between the bands
    whole = []
    for layer in BLOCKED_LAYERS:
        spans = covered(abstract["obs"].get(layer, []), width, height)
        if len(spans) == 1 and near(spans[0][0], 0.0) and near(spans[0][1], width):
            whole.append(layer)
    partial = [layer for layer in BLOCKED_LAYERS if layer not in whole]
    report(not partial, "lef obstruction",
           f"{BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} blocked over the whole die" if not partial
           else f"not blocked over the whole die: {' '.join(partial)}")

    boxes = abstract["obs"].get(BAND_LAYER, [])
    short = [box for box in boxes if not (near(box[1], 0.0) and near(box[3], height))]
    open_bands = gaps(covered(boxes, width, height), width)
    problems = []
    if short:
        problems.append(f"{len(short)} {BAND_LAYER} blockages do not span the die, first at x {short[0][0]:.3f} um")
    if len(open_bands) != len(bands):
        problems.append(f"{len(open_bands)} open bands, the reservation has {len(bands)}")
    for index, (band, expected) in enumerate(zip(open_bands, bands)):
        if not (near(band[0], expected[0]) and near(band[1], expected[1])):
            problems.append(f"band {index} open at {band[0]:.3f} to {band[1]:.3f} um, "
                            f"reserved {expected[0]:.3f} to {expected[1]:.3f} um")
    band_width = bands[0][1] - bands[0][0] if bands else 0.0
    pitch = bands[1][0] - bands[0][0] if len(bands) > 1 else 0.0
    report(not problems and bool(open_bands), "lef m7 bands",
           f"{len(open_bands)} bands open, {band_width:.3f} um wide on a {pitch:.3f} um pitch, "
           f"first {open_bands[0][0]:.3f} to {open_bands[0][1]:.3f} um, last {open_bands[-1][0]:.3f} to "
           f"{open_bands[-1][1]:.3f} um" if not problems and open_bands else "; ".join(problems[:4]))
    return open_bands


def check_routing(design, config, bands):
    die = [float(value) for value in config["DIE_AREA"].split()]
    report(all(near(first, second) for first, second in zip(design["die"], die)), "def die",
           f"routed die {design['die'][2]:.3f} x {design['die'][3]:.3f} um, "
           f"DIE_AREA {die[2]:.3f} x {die[3]:.3f} um")
    inside = []
    for net, kind, low, high in design["shapes"]:
        if any(low < band_high - 0.0005 and band_low + 0.0005 < high for band_low, band_high in bands):
            inside.append(f"{net} {kind} at x {low:.3f} to {high:.3f} um")
    report(not inside, "def m7 bands",
           f"{len(design['shapes'])} {BAND_LAYER} wires and vias of {design['nets']} nets, none in a band"
           if not inside else f"{len(inside)} shapes in a band: " + "; ".join(inside[:3]))


# ---------------------------------------------------------------------------
# Netlist and Liberty ports
# ---------------------------------------------------------------------------

def read_ports(path, top):
    text = Path(path).read_text(errors="replace")
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ValueError(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    declarations = []
    for direction, low_high, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                                   body, re.M):
        for name in names.replace(",", " ").split():
            declarations.append((direction, low_high, name))
            if low_high:
                first, second = (int(value) for value in re.findall(r"\d+", low_high))
                for index in range(min(first, second), max(first, second) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: module {top} declares no ports")
    return ports, declarations


def read_liberty_pins(path):
    text = Path(path).read_text()
    cell = re.search(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
    pins = {}
    for name, direction in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text, re.M):
        pins[name] = direction
    return (cell.group(1) if cell else None), pins


def check_liberty_ports(paths, ports, top):
    for corner, path in paths.items():
        cell, pins = read_liberty_pins(path)
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        report(cell == top and not missing and not extra, f"liberty {corner} ports",
               f"cell {cell}, {len(pins)} pins, {len(ports)} netlist ports" +
               (f"; not in the model {missing[:4]}" if missing else "") +
               (f"; not in the netlist {extra[:4]}" if extra else ""))


# ---------------------------------------------------------------------------
# SDC text
# ---------------------------------------------------------------------------

READING_COMMANDS = re.compile(r"^\s*(source|read_\w+|open|exec|load|include|glob|cd|package|file|"
                              r"write_\w+|puts|after)\b")
OUTSIDE = re.compile(r"(?<![\w.\]])/(?:opt|work|home|usr|tmp|var|etc|mnt|root)\b|\$::env|\$env\(|"
                     r"\b(?:constraints|flow|scripts|build|tools|signoff)/")


def sdc_commands(text):
    return [line for line in text.replace("\\\n", " ").splitlines()]


def check_sdc_text(path, repository):
    text = Path(path).read_text()
    problems = []
    for number, line in enumerate(sdc_commands(text), 1):
        code = "" if line.lstrip().startswith("#") else line
        if READING_COMMANDS.match(code):
            problems.append(f"line {number}: {code.strip()[:60]}")
        elif OUTSIDE.search(line) or (repository and repository in line):
            problems.append(f"line {number}: {line.strip()[:60]}")
    report(not problems, "sdc self-contained", f"{Path(path).name}: no file read, no outside path"
           if not problems else f"{Path(path).name}: " + "; ".join(problems[:3]))
    return text


def sdc_mode(text):
    match = re.search(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?scan_en\}?\]", text, re.M)
    return MODE_OF_SCAN_ENABLE.get(match.group(1)) if match else None


def sdc_port_delays(text):
    """(kind, port) -> {max, min: (value, clock)} from set_input/output_delay."""
    delays = {}
    for line in sdc_commands(text):
        match = re.match(r"^\s*set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)$", line)
        if not match:
            continue
        kind, value, rest = match.group(1), float(match.group(2)), match.group(3)
        clock = re.search(r"-clock\s+\[get_clocks\s+\{?([\w]+)\}?\]", rest)
        targets = re.findall(r"\[get_ports\s+\{([^}]+)\}\]|\[get_ports\s+([^\s\]]+)\]", rest)
        sides = [side for side in ("max", "min") if f"-{side}" in rest.split()] or ["max", "min"]
        for braced, bare in targets:
            for port in (braced or bare).split():
                for side in sides:
                    delays.setdefault((kind, port), {})[side] = (value, clock.group(1) if clock else None)
    return delays


def check_sdc_budgets(text, ports):
    delays = sdc_port_delays(text)
    problems = []
    checked = 0
    for pattern, kind, clock, budget in BUDGETS:
        for port, direction in sorted(ports.items()):
            if direction != kind or not fnmatch.fnmatchcase(port, pattern):
                continue
            checked += 1
            found = delays.get((kind, port), {}).get("max")
            if found is None or not near(found[0], budget, 0.01) or found[1] != clock:
                problems.append(f"{port} {kind} {found[0] if found else 'none'} ps on "
                                f"{found[1] if found else '-'}, budget {budget:.0f} ps on {clock}")
    report(not problems and checked > 0, "sdc budgets",
           f"{checked} ports: in_* 400 ps, out_* 500 ps, ring_* 4500 ps, max delays on their clocks"
           if not problems else "; ".join(problems[:3]) + (f" ({len(problems)} ports)" if len(problems) > 3 else ""))


def check_shift_budgets(text, ports, name):
    delays = sdc_port_delays(text)
    problems = []
    for pattern, kind, budget in SHIFT_BUDGETS:
        for port, direction in sorted(ports.items()):
            if direction == kind and fnmatch.fnmatchcase(port, pattern):
                found = delays.get((kind, port), {}).get("max")
                if found is None or not near(found[0], budget, 0.01):
                    problems.append(f"{port} {kind} {found[0] if found else 'none'} ps")
    report(not problems, "sdc shift budgets", f"{name}: scan and ring ports at 4500 ps"
           if not problems else "; ".join(problems[:3]))


# ---------------------------------------------------------------------------
# Timer sessions
# ---------------------------------------------------------------------------

def liberty_files(platform, corner):
    tag = CORNERS[corner][1]
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for flavour in ("LVT", "SLVT"):
        files += [folder / f"asap7sc7p5t_SEQ_{flavour}_{tag}_nldm_220123.lib",
                  folder / f"asap7sc7p5t_INVBUF_{flavour}_{tag}_nldm_220122.lib.gz",
                  folder / f"asap7sc7p5t_SIMPLE_{flavour}_{tag}_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_AO_{flavour}_{tag}_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_OA_{flavour}_{tag}_nldm_211120.lib.gz"]
    files += [folder / f"{cell}.lib" for cell in MACRO_CELLS]
    for path in files:
        if not path.is_file():
            raise ValueError(f"{path} is missing")
    return [str(path) for path in files]


def write_wrapper(path, top, declarations):
    lines = [f"module {top}_views (" + ", ".join(name for _, _, name in declarations) + ");"]
    for direction, low_high, name in declarations:
        lines.append(f"  {direction} {low_high} {name};")
    lines.append(f"  {top} block (" + ", ".join(f".{name}({name})" for _, _, name in declarations) + ");")
    lines.append("endmodule")
    Path(path).write_text("// Generated by scripts/check_views.py, do not edit.\n" + "\n".join(lines) + "\n")


def run_timer(arguments, name, environment, sdc_name=None):
    log = Path(arguments.work) / f"{name}.log"
    command = arguments.timer.split() + ["-no_init", "-no_splash", "-threads", str(arguments.threads),
                                         "-exit", str(Path(__file__).with_name("check_views.tcl"))]
    env = dict(os.environ)
    env.update(environment)
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        report(False, f"timer {name}", f"{error}")
        return []
    lines = log.read_text(errors="replace").splitlines()
    results = [line.split()[1:] for line in lines if line.startswith("views ")]
    errors = [" ".join(words[1:]) for words in results if words[0] == "error"]
    if sdc_name:
        errors += [line for line in lines if sdc_name in line and re.match(r"^(Warning|Error)", line)]
    done = any(words[0] == "done" for words in results)
    report(code == 0 and done and not errors, f"timer {name}",
           f"exit {code}, {len(results)} result lines, log {log}" if not errors
           else f"{errors[0][:100]} (log {log})")
    return results


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views", help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", default="build/flow/final/kamacite_dnr.def", help="routed DEF")
    parser.add_argument("--lef", help="LEF abstract, by default the one in --views")
    parser.add_argument("--sdc", nargs="+", help="SDC files, by default those in --views")
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=FILE",
                        help="a Liberty model in place of the one in --views (ss or ff)")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--bands", default="flow/floorplan_m7.tcl", help="the flow script of the M7 reservation")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--top", default="kamacite_dnr")
    parser.add_argument("--work", help="folder for logs, a fresh temporary one by default")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--only", default="lef,def,sdc,arcs",
                        help="comma-separated parts: lef, def, sdc, arcs (the last two run the timer)")
    arguments = parser.parse_args()
    parts = set(arguments.only.split(","))
    unknown = parts - {"lef", "def", "sdc", "arcs"}
    if unknown:
        print(f"FAIL  {'arguments':<22} unknown parts {sorted(unknown)}")
        return 1
    arguments.work = arguments.work or tempfile.mkdtemp(prefix="check_views_")
    os.makedirs(arguments.work, exist_ok=True)

    views = Path(arguments.views)
    lef = Path(arguments.lef) if arguments.lef else views / f"{arguments.top}.lef"
    netlist = views / f"{arguments.top}.v"
    sdcs = [Path(path) for path in arguments.sdc] if arguments.sdc else \
        sorted(views.glob(f"{arguments.top}.sdc")) + sorted(views.glob(f"{arguments.top}_*.sdc"))
    models = {corner: views / f"{arguments.top}_{corner}.lib" for corner in CORNERS}
    for choice in arguments.model:
        corner, _, path = choice.partition("=")
        if corner not in CORNERS or not path:
            print(f"FAIL  {'arguments':<22} --model {choice}: give ss=FILE or ff=FILE")
            return 1
        models[corner] = Path(path)
    spefs = {corner: views / f"{arguments.top}_{corner}.spef" for corner in CORNERS}

    try:
        config = read_config(arguments.config)
        rule = read_band_rule(arguments.bands)
        tech_widths, tech_vias = read_tech(Path(arguments.platform) / "lef" / "asap7_tech_1x_201209.lef")
        ports, declarations = read_ports(netlist, arguments.top)
        design = read_routed_def(arguments.def_file, tech_widths, tech_vias) if "def" in parts or "lef" in parts \
            else None
        abstract = read_abstract(lef) if "lef" in parts else None
        for path in sdcs if "sdc" in parts or "arcs" in parts else []:
            if not path.is_file():
                raise ValueError(f"{path} is missing")
        if ("sdc" in parts or "arcs" in parts) and not sdcs:
            raise ValueError(f"no SDC in {views}")
        for path in list(models.values()) + list(spefs.values()) if "arcs" in parts else []:
            if not path.is_file():
                raise ValueError(f"{path} is missing")
        libraries = {corner: liberty_files(arguments.platform, corner) for corner in CORNERS} \
            if parts & {"sdc", "arcs"} else {}
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  {'inputs':<22} {error}")
        return 1

    info("inputs", f"views {views}, routed DEF {arguments.def_file}, work {arguments.work}")

    # -----------------------------------------------------------------------
    # Abstract and routing
    # -----------------------------------------------------------------------

    if design is not None:
        bands = expected_bands(design, tech_widths, rule)
        info("m7 reservation", f"{len(bands) - 1} bands of {rule['band_tracks']} tracks every {rule['band_period']}, "
             f"from track {rule['band_start']} of {design['tracks'][1]} at {design['tracks'][2]} nm pitch, "
             f"and an east band of {rule['edge_tracks']}")
        if "lef" in parts:
            open_bands = check_abstract(abstract, config, ports, design, bands)
            for index, (low, high) in enumerate(open_bands):
                print(f"      band {index:2d}  {low:8.3f} {high:8.3f} um")
        if "def" in parts:
            check_routing(design, config, bands)

    # -----------------------------------------------------------------------
    # Constraints
    # -----------------------------------------------------------------------

    repository = str(Path(__file__).resolve().parent.parent)
    modes = {}
    if parts & {"sdc", "arcs"}:
        for path in sdcs:
            text = check_sdc_text(path, repository)
            mode = sdc_mode(text)
            modes.setdefault(mode, []).append(path)
            if mode == "func":
                check_sdc_budgets(text, ports)
            elif mode == "shift":
                check_shift_budgets(text, ports, path.name)
        found = sorted(str(mode) for mode in modes)
        report(set(modes) == set(MODE_CLOCKS) and all(len(paths) == 1 for paths in modes.values()), "sdc modes",
               f"{', '.join(f'{mode} in {paths[0].name}' for mode, paths in sorted(modes.items(), key=str))}; "
               f"expected {' and '.join(MODE_CLOCKS)}" +
               (f", missing {' and '.join(sorted(set(MODE_CLOCKS) - set(modes)))}"
                if set(MODE_CLOCKS) - set(modes) else ""))
    func_sdc = modes.get("func", [None])[0]

    common = {"VIEWS_TOP": arguments.top, "VIEWS_PORT_CLOCKS": " ".join(PORT_CLOCKS),
              "VIEWS_DELAY_PORTS": " ".join(port for port in DELAY_PORTS if port in ports),
              "VIEWS_GROUPS": " ".join(GROUPS), "VIEWS_LOAD": str(PORT_LOAD_FF)}
    arc_inputs = [name for name in (sorted((port for port in ports if port.startswith("in_data[")),
                                           key=lambda port: int(port[8:-1]))[:1] + ["ring_in"]) if name in ports]
    arc_outputs = [name for name in ("out_valid", "ring_out") if name in ports]
    common["VIEWS_ARC_INPUTS"] = " ".join(arc_inputs)
    common["VIEWS_ARC_OUTPUTS"] = " ".join(arc_outputs)

    # the timer's reading of each mode's SDC, without parasitics
    if "sdc" in parts:
        for mode, paths in sorted(modes.items(), key=str):
            for path in paths:
                results = run_timer(arguments, f"sdc_{mode}", dict(common, VIEWS_ROLE="block", VIEWS_CORNER="ss",
                                    VIEWS_TASKS="sdc", VIEWS_SDC=str(path), VIEWS_SPEF="",
                                    VIEWS_NETLIST=str(netlist), VIEWS_LIBERTY=" ".join(libraries["ss"])),
                                    sdc_name=path.name)
                check_timer_sdc(results, mode, path.name)

    # -----------------------------------------------------------------------
    # Boundary arcs and clock insertion
    # -----------------------------------------------------------------------

    if "arcs" in parts:
        if func_sdc is None:
            report(False, "arcs", "no functional-mode SDC to time the block with")
        else:
            check_arcs(arguments, common, netlist, func_sdc, models, spefs, libraries, declarations)

    print(f"{len(failures)} failed: {' '.join(failures)}" if failures else "views check passed")
    return 1 if failures else 0


def check_timer_sdc(results, mode, name):
    clocks = {words[1]: (float(words[2]), words[3] == "1") for words in results if words[0] == "clock"}
    expected = MODE_CLOCKS.get(mode, {})
    report(bool(clocks) and all(name_ in clocks and near(clocks[name_][0], period, 0.01) and clocks[name_][1]
                                for name_, period in expected.items()) and set(clocks) == set(expected),
           f"timer clocks {mode}",
           ", ".join(f"{clock} {period:.0f} ps ({1e6 / period:.0f} MHz{', propagated' if propagated else ''})"
                     for clock, (period, propagated) in sorted(clocks.items())) or "no clock")
    case = [words[2] for words in results if words[0] == "case" and words[1] == "scan_en"]
    report(bool(case) and MODE_OF_SCAN_ENABLE.get(case[0]) == mode, f"timer mode {mode}",
           f"scan_en held at {case[0] if case else 'nothing'} in {name}")
    delays = [words[1:] for words in results if words[0] == "delay"]
    wrong = []
    for kind, port, maximum, minimum in delays:
        budget = next((value for pattern, side, _, value in BUDGETS
                       if side == kind and fnmatch.fnmatchcase(port, pattern)), None)
        if mode == "func" and (maximum == "none" or budget is None or not near(float(maximum), budget, 0.01)):
            wrong.append(f"{port} {maximum}")
    report(bool(delays) and not wrong, f"timer delays {mode}",
           ", ".join(f"{port} {kind[:-3] if kind == 'output' else kind[:2]} {maximum}/{minimum}" for kind, port, maximum, minimum in delays)
           + (f"; off budget: {', '.join(wrong)}" if wrong else ""))


def sdc_derate(text):
    """The SDC's derate on every cell, as (early, late)."""
    found = {}
    for line in sdc_commands(text):
        match = re.match(r"^\s*set_timing_derate\s+(?:-cell_delay\s+)?-(early|late)\s+([\d.]+)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    if set(found) != {"early", "late"}:
        raise ValueError("the SDC sets no derate on every cell")
    return found["early"], found["late"]


def check_arcs(arguments, common, netlist, sdc, models, spefs, libraries, declarations):
    wrapper = Path(arguments.work) / f"{arguments.top}_views.v"
    write_wrapper(wrapper, arguments.top, declarations)
    try:
        early, late = sdc_derate(Path(sdc).read_text())
    except ValueError as error:
        report(False, "liberty arcs", str(error))
        return
    info("derate", f"block timed with early {early}, late {late} from {Path(sdc).name}, model as written")
    figures = {}
    insertion = []
    for corner in CORNERS:
        block = run_timer(arguments, f"block_{corner}", dict(common, VIEWS_ROLE="block", VIEWS_CORNER=corner,
                          VIEWS_TASKS="arcs insertion", VIEWS_SDC=str(sdc), VIEWS_SPEF=str(spefs[corner]),
                          VIEWS_NETLIST=str(netlist), VIEWS_LIBERTY=" ".join(libraries[corner])),
                          sdc_name=Path(sdc).name)
        model = run_timer(arguments, f"model_{corner}", dict(common, VIEWS_ROLE="model", VIEWS_CORNER=corner,
                          VIEWS_TASKS="arcs", VIEWS_SDC="", VIEWS_SPEF="", VIEWS_NETLIST=str(wrapper),
                          VIEWS_DERATE_EARLY=early, VIEWS_DERATE_LATE=late,
                          VIEWS_TOP=f"{arguments.top}_views", VIEWS_LIBERTY=str(models[corner])))
        for results in (block, model):
            for words in results:
                if words[0] == "arc":
                    _, corner_, role_, check, port, edge, value = words[:7]
                    figures[(corner_, check, port, edge, role_)] = None if value == "none" else float(value)
        insertion += [words[1:] for words in block if words[0] in ("insertion", "unregistered")]

    # The last column times the model with the derate once more on the
    # instance, as a chip would that left it under its own derate.
    print(f"      {'corner':<6} {'arc':<11} {'port':<12} {'edge':<4} {'model':>9} {'block':>9} {'diff':>7} "
          f"{'derated':>9}  ps")
    # check_views.tcl labels the model as written "nominal" and the model
    # under the instance derate "model".
    rows = sorted({key[:4] for key in figures}, key=lambda key: (key[0], key[2], key[1], key[3]))
    worst = 0.0
    bad = []
    for corner, check, port, edge in rows:
        model = figures.get((corner, check, port, edge, "nominal"))
        derated = figures.get((corner, check, port, edge, "model"))
        block = figures.get((corner, check, port, edge, "block"))
        if model is None or block is None:
            bad.append(f"{corner} {check} {port} {edge} without a figure")
            print(f"      {corner:<6} {check:<11} {port:<12} {edge:<4} {str(model):>9} {str(block):>9} {'-':>7} "
                  f"{str(derated):>9}")
            continue
        difference = model - block
        worst = max(worst, abs(difference))
        flag = "" if abs(difference) <= TOLERANCE_PS else "  over"
        if flag:
            bad.append(f"{corner} {check} {port} {edge} {difference:+.1f} ps")
        derated_text = f"{derated:9.1f}" if derated is not None else f"{'-':>9}"
        print(f"      {corner:<6} {check:<11} {port:<12} {edge:<4} {model:9.1f} {block:9.1f} {difference:+7.1f} "
              f"{derated_text}{flag}")
    expected_rows = 2 * (4 * len(common["VIEWS_ARC_INPUTS"].split()) + 4 * len(common["VIEWS_ARC_OUTPUTS"].split()))
    if len(rows) != expected_rows:
        bad.append(f"{len(rows)} arcs figured, {expected_rows} expected")
    report(not bad, "liberty arcs", f"{len(rows)} arcs, worst difference {worst:.1f} ps, "
           f"tolerance {TOLERANCE_PS:.0f} ps" if not bad else "; ".join(bad[:4]))

    groups = [words for words in insertion if len(words) == 8]
    for corner, group, clock, count, low, mean, high, bare in groups:
        info(f"insertion {corner}", f"{group:<7} {clock:<8} {count:>4} registers, min {low} mean {mean} "
             f"max {high} ps, {bare} ports without a register")
    report(len(groups) == len(GROUPS) * len(CORNERS) and all(int(words[3]) > 0 for words in groups),
           "port registers", f"{len(groups)} groups measured" if groups else "no group measured")


if __name__ == "__main__":
    sys.exit(main())
