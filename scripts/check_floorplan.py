#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ===========================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Floorplan and scan targets of the kamacite-dnr block specification.
ASPECT_RATIO        = 1.5
ASPECT_TOLERANCE    = 0.01
UTILIZATION_MARGIN  = 1.0      # percentage points around CORE_UTILIZATION
COLOR_CHANNEL_UM    = 10.0
GUIDE_CHANNEL_UM    = 10.0
STACK_CHANNEL_UM    = 13.0
WEST_STRIP_UM       = 15.0
EDGE_TOLERANCE_UM   = 0.1      # a macro set against an edge, after track snapping
CENTRE_TOLERANCE_UM = 1.0
RESERVED_TRACKS     = 64
RESERVATION_PITCH   = 192
PIN_LAYERS          = {"M4", "M6"}
TOP_SIGNAL_LAYER    = "M7"
SUPPLY_LAYERS       = {"M8", "M9"}
CORE_CHAINS         = 8
RING_CHAINS         = 1
SCAN_ENABLE_FANOUT  = 32

WEST_PORTS = ["in_*", "ring_*", "clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_en", "scan_in*"]
EAST_PORTS = ["out_*", "scan_out*"]

BUFFERING = re.compile(r"^(BUF|INV|CKINV|HB)")
FIRST_STAGE = re.compile(r"(^|[./])stage1(_reg)?(\[[0-9]+\])?($|\$)")
SPARE_PREFIX = "spare_"

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<26} {detail}")
    if not ok:
        failures.append(name)


def fail(name, detail):
    report(False, name, detail)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(folder):
    masters = {}
    sites = {}
    vias = defaultdict(set)
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        master = None
        pin = None
        site = None
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and master is None:
                    via = words[1]
                elif words[0] == "END" and via is not None and len(words) > 1 and words[1] == via:
                    via = None
                elif words[0] == "LAYER" and via is not None:
                    vias[via].add(words[1])
                if words[0] == "MACRO":
                    master = {"pins": {}, "size": (0.0, 0.0), "class": ""}
                    masters[words[1]] = master
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "SIZE" and site is not None and master is None:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "rects": []}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["rects"].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and pin is not None and len(words) > 1:
                    pin = None
    return masters, sites, vias


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    design = {}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise ValueError("no UNITS line")
    scale = float(match.group(1))
    design["scale"] = scale

    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise ValueError("no DIEAREA line")
    design["die"] = tuple(int(value) / scale for value in match.groups())

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale))

    design["tracks"] = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"].setdefault((layer, axis), (int(start) / scale, int(count), int(step) / scale))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            raise ValueError(f"no {name} section")
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]

    design["via_layers"] = {}
    for statement in section("VIAS"):
        words = statement.split()
        layers = set(re.findall(r"\+ RECT (\S+)", statement))
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if match:
            layers |= set(match.groups())
        design["via_layers"][words[1]] = layers

    design["components"] = {}
    for statement in section("COMPONENTS"):
        words = statement.split()
        match = re.search(r"\+ (PLACED|FIXED|COVER|FIRM|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", statement)
        if not match:
            raise ValueError(f"component without placement: {words[1]}")
        status, x, y, orientation = match.groups()
        location = (int(x) / scale, int(y) / scale) if x is not None else None
        design["components"][unescape(words[1])] = {
            "master": words[2], "status": status, "location": location, "orientation": orientation}

    design["pins"] = {}
    for statement in section("PINS"):
        words = statement.split()
        name = unescape(words[1])
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        use = re.search(r"\+ USE (\S+)", statement)
        pin_direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["pins"][name] = {
            "net": unescape(net),
            "use": use.group(1) if use else "SIGNAL",
            "direction": pin_direction.group(1) if pin_direction else "INPUT",
            "shapes": [(layer, tuple(int(value) / scale for value in corners)) for layer, *corners in layers],
            "location": (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None}

    design["blockages"] = []
    for statement in section("BLOCKAGES"):
        layer = re.search(r"- LAYER (\S+)", statement)
        soft = "+ SOFT" in statement or "+ PARTIAL" in statement
        for corners in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            box = tuple(int(value) / scale for value in corners)
            design["blockages"].append({"layer": layer.group(1) if layer else None,
                                        "placement": "- PLACEMENT" in statement, "soft": soft, "box": box})

    design["special"] = defaultdict(list)
    for statement in section("SPECIALNETS"):
        net = statement.split()[1]
        for segment in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b", statement)[1:]:
            match = re.match(r"\s*(\S+) (\d+)", segment)
            if not match:
                continue
            layer, width = match.group(1), int(match.group(2)) / scale
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
            via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", segment.strip())
            design["special"][net].append({"layer": layer, "width": width, "points": points,
                                           "via": via.group(1) if via else None})

    design["nets"] = {}
    for statement in section("NETS"):
        words = statement.split()
        name = unescape(words[1])
        members = [(unescape(instance), unescape(pin)) for instance, pin in
                   re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        routed = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        design["nets"][name] = {"members": members, "layers": routed}
    return design


def read_netlist(path, masters):
    instances = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s*\($", line)
            if match and match.group(1) in masters:
                instances[match.group(2)] = match.group(1)
    return instances


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def macro_box(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y = component["location"]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner, slack=0.05):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def near(value, target, tolerance):
    return abs(value - target) <= tolerance


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_outline(design, config, masters, netlist, core):
    width = core[2] - core[0]
    height = core[3] - core[1]
    report(near(width / height, ASPECT_RATIO, ASPECT_TOLERANCE), "outline aspect",
           f"core {width:.3f} x {height:.3f} um, {width / height:.4f}:1 (target {ASPECT_RATIO}:1)")

    if "DIE_AREA" in config:
        frozen = tuple(float(value) for value in config["DIE_AREA"].split())
        report(all(near(a, b, 0.001) for a, b in zip(frozen, design["die"])), "outline frozen",
               f"die {design['die']} against DIE_AREA {frozen}")

    cell_area = 0.0
    for master in netlist.values():
        twin = re.sub(r"^DFFHQNx(\d+)_", r"SDFHx\1_", master)
        size = masters[twin if twin in masters else master]["size"]
        cell_area += size[0] * size[1]
    target = float(config["CORE_UTILIZATION"])
    utilization = 100.0 * cell_area / (width * height)
    # The outline was frozen at the target for release 1.0, and release 1.1
    # keeps it, so cells saved since then show as a lower utilization.
    report(utilization <= target + UTILIZATION_MARGIN, "utilization",
           f"{utilization:.2f} % of the core, scan flip-flops and macros (frozen at {target:.0f} "
           f"+ {UTILIZATION_MARGIN} at most)")

    placed = 0.0
    for component in design["components"].values():
        size = masters[component["master"]]["size"]
        placed += size[0] * size[1]
    print(f"INFO  {'placed utilization':<26} {100.0 * placed / (width * height):.2f} % with taps and "
          f"the flow's buffers")


def check_macros(design, masters, core, open_centres):
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    boxes = {name: macro_box(component, masters) for name, component in macros.items()}
    width = core[2] - core[0]
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2

    guide = [name for name in macros if macros[name]["master"] == "fakeram7_128x64" and "guide" in name]
    color = sorted(name for name in macros if macros[name]["master"] == "fakeram7_128x64" and "guide" not in name)
    stack = [name for name in macros if macros[name]["master"] == "fakeram7_64x256"]
    sums = sorted(name for name in macros if macros[name]["master"] == "fakeregfile_128x64")
    counts = (len(guide), len(color), len(stack), len(sums))
    report(counts == (1, 4, 1, 4), "macro count",
           f"guide {counts[0]}, colour {counts[1]}, stack {counts[2]}, sums {counts[3]} (1, 4, 1, 4)")
    if counts != (1, 4, 1, 4):
        return None

    # Every macro of these cells has its pins on the left edge in R0, so a
    # mirrored macro (FN) faces east.
    for master in ("fakeram7_128x64", "fakeram7_64x256", "fakeregfile_128x64"):
        edges = {rect[0] for name, pin in masters[master]["pins"].items() if name not in ("VDD", "VSS")
                 for rect in pin["rects"]}
        report(edges == {0.0}, f"pin edge {master}", "all signal pins on the left edge in R0")

    for name, box in boxes.items():
        inside = box[0] >= core[0] - 0.001 and box[1] >= core[1] - 0.001 and \
            box[2] <= core[2] + 0.001 and box[3] <= core[3] + 0.001
        fixed = macros[name]["status"] in ("FIXED", "FIRM")
        if not inside or not fixed:
            fail("macro placed", f"{name} at {box} ({macros[name]['status']}) lies outside the core or moves")
    for first in boxes:
        for second in boxes:
            if first < second and overlaps(boxes[first], boxes[second]):
                fail("macro overlap", f"{first} and {second}")

    west_third = core[0] + width / 3
    north = [name for name in color if near(boxes[name][3], core[3], EDGE_TOLERANCE_UM)]
    south = [name for name in color if near(boxes[name][1], core[1], EDGE_TOLERANCE_UM)]
    report(len(north) == 2 and len(south) == 2, "colour banks edges",
           f"{len(north)} on the north and {len(south)} on the south edge")
    report(all(boxes[name][2] <= west_third for name in color), "colour banks west third",
           f"east edges {max(boxes[name][2] for name in color):.2f} um, third at {west_third:.2f} um")
    report(all(macros[name]["orientation"] == "FN" for name in color), "colour banks facing",
           "orientations " + " ".join(macros[name]["orientation"] for name in color) + " (FN, pins east)")

    box = boxes[guide[0]]
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    report(macros[guide[0]]["orientation"] == "FN", "guide facing", f"{macros[guide[0]]['orientation']} (FN)")
    report(box[0] >= core[0] + WEST_STRIP_UM, "guide west strip",
           f"west edge {box[0] - core[0]:.2f} um from the core edge (at least {WEST_STRIP_UM})")
    report(near(centre[0], core[0] + width / 6, CENTRE_TOLERANCE_UM) and
           near(centre[1], middle_y, CENTRE_TOLERANCE_UM), "guide centred",
           f"centre ({centre[0]:.2f}, {centre[1]:.2f}), west third's middle "
           f"({core[0] + width / 6:.2f}, {middle_y:.2f})")

    box = boxes[stack[0]]
    report(macros[stack[0]]["orientation"] == "N", "stack facing", f"{macros[stack[0]]['orientation']} (N, pins west)")
    report(near(box[1], core[1], EDGE_TOLERANCE_UM) and
           near((box[0] + box[2]) / 2, middle_x, CENTRE_TOLERANCE_UM), "stack south centre",
           f"bottom {box[1] - core[1]:.3f} um above the core edge, centre x {(box[0] + box[2]) / 2:.2f} "
           f"(core centre {middle_x:.2f})")

    columns = sorted({round(boxes[name][0], 3) for name in sums})
    report(len(columns) == 2, "aggregation columns", f"{len(columns)} columns")
    if len(columns) == 2:
        for name in sums:
            expected = "FN" if round(boxes[name][0], 3) == columns[0] else "N"
            if macros[name]["orientation"] != expected:
                fail("aggregation facing", f"{name} is {macros[name]['orientation']}, not {expected}")
        report(all(boxes[name][0] >= core[0] + 2 * width / 3 for name in sums), "aggregation east third",
               f"west edges from {min(boxes[name][0] for name in sums):.2f} um")
        for name in sums:
            centre = (boxes[name][0] + boxes[name][2]) / 2
            distance = min(abs(centre - band) for band in open_centres) if open_centres else 1e9
            report(distance <= EDGE_TOLERANCE_UM, "aggregation on band",
                   f"{name} centre {centre:.3f} um, {distance:.3f} um from an open M7 band's centre")
    return {"color": color, "guide": guide[0], "stack": stack[0], "sums": sums, "boxes": boxes}


def check_channels(design, masters, config, core, placed_macros):
    boxes = placed_macros["boxes"]
    blockages = [blockage["box"] for blockage in design["blockages"] if blockage["placement"]]
    channels = []
    for name in placed_macros["color"] + [placed_macros["guide"]]:
        box = boxes[name]
        depth = GUIDE_CHANNEL_UM if name == placed_macros["guide"] else COLOR_CHANNEL_UM
        channels.append((name, (box[2], box[1], box[2] + depth, box[3])))
    box = boxes[placed_macros["stack"]]
    channels.append((placed_macros["stack"], (box[0] - STACK_CHANNEL_UM, box[1], box[0], box[3])))

    for name, channel in channels:
        blocked = [other for other, box in boxes.items() if overlaps(box, channel)]
        kept = any(covers(blockage, channel) for blockage in blockages)
        report(not blocked and kept, "pin channel",
               f"{name}: {channel[2] - channel[0]:.1f} um, free of macros and under a placement blockage"
               if not blocked and kept else f"{name}: macros {blocked}, blockage {'present' if kept else 'missing'}")

    strip = (core[0], core[1], core[0] + WEST_STRIP_UM, core[3])
    intruders = [name for name, box in boxes.items()
                 if name not in placed_macros["color"] and overlaps(box, strip)]
    report(not intruders, "west strip", f"{WEST_STRIP_UM} um strip free of all but the corner banks"
           if not intruders else f"entered by {intruders}")

    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    epsilon = 0.001
    halos = [(name, (box[0] - halo_x + epsilon, box[1] - halo_y + epsilon,
                     box[2] + halo_x - epsilon, box[3] + halo_y - epsilon)) for name, box in boxes.items()]
    intruders = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["location"] is None:
            continue
        x, y = component["location"]
        cell = (x, y, x + master["size"][0], y + master["size"][1])
        if any(overlaps(cell, halo) for _, halo in halos):
            intruders += 1
    report(intruders == 0, "macro halos", f"{intruders} cells within {halo_x} x {halo_y} um of a macro")


def check_pins(design, core):
    die = design["die"]
    middle = (core[1] + core[3]) / 2
    wrong = []
    unsided = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None or not pin["shapes"]:
            wrong.append(f"{name} unplaced")
            continue
        layer, shape = pin["shapes"][0]
        x, y = pin["location"]
        west = near(x + shape[0], die[0], 0.001)
        east = near(x + shape[2], die[2], 0.001)
        if layer not in PIN_LAYERS:
            wrong.append(f"{name} on {layer}")
        if matches(name, WEST_PORTS):
            if not west:
                wrong.append(f"{name} not on the west edge")
        elif matches(name, EAST_PORTS):
            if not east:
                wrong.append(f"{name} not on the east edge")
        else:
            unsided.append(name)
    report(not wrong and not unsided, "pin sides",
           "inputs west, outputs east, all on M4 and M6" if not wrong and not unsided
           else "; ".join(wrong[:8] + [f"{name} has no side" for name in unsided[:8]]))
    clock = design["pins"].get("clk")
    if clock is None or clock["location"] is None:
        fail("clock pin", "clk is missing or unplaced")
    else:
        report(near(clock["location"][1], middle, 2.0), "clock pin",
               f"clk at y {clock['location'][1]:.2f} um, core middle {middle:.2f} um")


def check_pin_positions(design, positions_file):
    """Every signal pin on the layer, edge and track of release 1.0."""
    wanted = {}
    for line in open(positions_file):
        match = re.match(r"^place_pin -pin_name \{([^}]+)\} -layer (\S+) -location \{(\S+) (\S+)\}", line)
        if match:
            wanted[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
    if not wanted:
        fail("pin positions", f"no positions read from {positions_file}")
        return
    moved = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in wanted:
            moved.append(f"{name} has no release 1.0 position")
            continue
        if pin["location"] is None or not pin["shapes"]:
            moved.append(f"{name} unplaced")
            continue
        layer, shape = pin["shapes"][0]
        x = pin["location"][0] + (shape[0] + shape[2]) / 2
        y = pin["location"][1] + (shape[1] + shape[3]) / 2
        want_layer, want_x, want_y = wanted[name]
        # The pin placer rounds an M6 pin's length to an even 70 nm, so x
        # may move by half a nanometre while the pin still ends on the edge.
        if layer != want_layer or not near(x, want_x, 0.002) or not near(y, want_y, 0.0005):
            moved.append(f"{name} {layer} ({x:.4f}, {y:.4f}) against {want_layer} ({want_x:.4f}, {want_y:.4f})")
    missing = sorted(set(wanted) - set(design["pins"]))
    moved += [f"{name} missing" for name in missing]
    report(not moved, "pin positions",
           f"{len(wanted)} signal pins on the layer and track of release 1.0" if not moved
           else "; ".join(moved[:6]))


def check_chains(design, masters):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    port_net = {}
    for net_name, net in nets.items():
        for instance, pin in net["members"]:
            if instance == "PIN":
                port_net[pin] = net_name
            else:
                pin_net[(instance, pin)] = net_name

    def direction(instance, pin):
        return masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    def successors(net_name, wanted):
        found = []
        pending = [net_name]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets[current]["members"]:
                if instance == "PIN":
                    found.append(("PIN", pin))
                    continue
                master = components[instance]["master"]
                if direction(instance, pin) != "INPUT":
                    continue
                if BUFFERING.match(master):
                    output = pin_net.get((instance, "Y"))
                    if output:
                        pending.append(output)
                elif pin in wanted:
                    found.append((instance, pin))
        return found

    def driver(net_name):
        for instance, pin in nets[net_name]["members"]:
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    clock_of_net = {}

    def clock_source(net_name):
        trail = []
        current = net_name
        while current is not None and current not in clock_of_net:
            trail.append(current)
            source = driver(current)
            if source is None:
                current = None
                result = None
                break
            instance, pin = source
            if instance == "PIN":
                current = None
                result = pin
                break
            master = components[instance]["master"]
            if BUFFERING.match(master):
                current = pin_net.get((instance, "A"))
            elif master.startswith("ICG"):
                current = pin_net.get((instance, "CLK"))
            else:
                current = None
                result = None
                break
        else:
            result = clock_of_net.get(current)
        for name in trail:
            clock_of_net[name] = result
        return result

    # Spare flip-flops are tied off and stay out of every chain, so they are
    # left out by name. Any other flip-flop outside a chain still fails.
    spares = {name for name in components if name.startswith(SPARE_PREFIX)}
    flops = {name for name, component in components.items()
             if component["master"].startswith("SDFH") and name not in spares}
    plain = [name for name, component in components.items()
             if re.match(r"^(DFF|DHL|DLL)", component["master"])]
    spare_flops = sum(1 for name in spares if components[name]["master"].startswith("SDFH"))
    report(not plain, "scan flip-flops",
           f"{len(flops)} scan flip-flops, {len(plain)} without scan, {spare_flops} spares left out")

    chained = {}
    chains = []
    for index in range(CORE_CHAINS + RING_CHAINS):
        start = port_net.get(f"scan_in[{index}]")
        chain = []
        end = None
        problem = None
        current = start
        while current is not None:
            found = successors(current, {"SI"})
            loads = [entry for entry in found if entry[0] != "PIN" and entry[1] == "SI"]
            ports = [entry[1] for entry in found if entry[0] == "PIN" and entry[1].startswith("scan_out")]
            if len(loads) + len(ports) != 1:
                problem = f"{len(loads)} scan inputs and ports {ports} after {chain[-1] if chain else 'scan_in'}"
                break
            if ports:
                end = ports[0]
                break
            flop = loads[0][0]
            if flop in chained:
                problem = f"{flop} is in chains {chained[flop]} and {index}"
                break
            chained[flop] = index
            chain.append(flop)
            current = pin_net.get((flop, "QN"))
        if start is None:
            problem = f"scan_in[{index}] drives nothing"
        if problem is None and end != f"scan_out[{index}]":
            problem = f"ends at {end}"
        chains.append(chain)
        clocks = {clock_source(pin_net.get((flop, "CLK"))) for flop in chain}
        expected = "clk" if index < CORE_CHAINS else "cfg_clk"
        ok = problem is None and clocks == {expected}
        report(ok, f"chain {index}",
               f"{len(chain)} flip-flops on {expected}, scan_in[{index}] to scan_out[{index}]" if ok
               else (problem or f"clocks {sorted(str(clock) for clock in clocks)}, expected {expected}"))

    missing = sorted(flops - set(chained))
    report(not missing, "chains complete",
           f"every scan flip-flop in a chain" if not missing else f"{len(missing)} outside, such as {missing[:3]}")

    broken = []
    for chain in chains:
        for position, flop in enumerate(chain):
            if not FIRST_STAGE.search(flop):
                continue
            if position == len(chain) - 1:
                broken.append(f"{flop} ends its chain")
                continue
            follower = chain[position + 1]
            reached = successors(pin_net.get((flop, "QN")), {"D"})
            if (follower, "D") not in reached:
                broken.append(f"{flop} is followed by {follower}, not its second stage")
    report(not broken, "synchronizers", "every first stage followed by its second stage"
           if not broken else "; ".join(broken[:4]))

    enable = port_net.get("scan_en")
    if enable is None:
        fail("scan enable tree", "scan_en drives nothing")
        return
    reached = set()
    foreign = []
    widest = 0
    levels = 0
    pending = [(enable, 0)]
    while pending:
        net_name, depth = pending.pop()
        members = [member for member in nets[net_name]["members"] if member[0] != "PIN"]
        loads = [member for member in members if direction(*member) == "INPUT"]
        widest = max(widest, len(loads))
        for instance, pin in loads:
            master = components[instance]["master"]
            if BUFFERING.match(master):
                levels = max(levels, depth + 1)
                output = pin_net.get((instance, "Y"))
                if output:
                    pending.append((output, depth + 1))
            elif pin == "SE":
                reached.add(instance)
            else:
                foreign.append(f"{instance}/{pin}")
    enables = {name for name, component in components.items()
               if component["master"].startswith(("SDFH", "ICG")) and name not in spares}
    ok = reached == enables and not foreign and widest <= SCAN_ENABLE_FANOUT and levels >= 2
    report(ok, "scan enable tree",
           f"{len(reached)} enables behind {levels} buffer levels, widest net {widest} loads "
           f"(at most {SCAN_ENABLE_FANOUT})"
           + (f"; {len(enables - reached)} enables not reached" if enables - reached else "")
           + (f"; also drives {foreign[:3]}" if foreign else ""))


def check_layers(design, config):
    report(config.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER and
           config.get("MIN_ROUTING_LAYER") in ("M1", "M2"), "routing layers",
           f"signals {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')} "
           f"(M1 or M2 to {TOP_SIGNAL_LAYER})")
    high = sorted(name for name, net in design["nets"].items()
                  if any(int(layer[1:]) > int(TOP_SIGNAL_LAYER[1:]) for layer in net["layers"]))
    report(not high, "signal wires", f"no signal wire above {TOP_SIGNAL_LAYER}" if not high
           else f"above {TOP_SIGNAL_LAYER}: {high[:4]}")
    for net in ("VDD", "VSS"):
        layers = {wire["layer"] for wire in design["special"].get(net, []) if wire["via"] is None}
        pin_layers = {layer for layer, _ in design["pins"].get(net, {}).get("shapes", [])}
        report(SUPPLY_LAYERS <= layers and pin_layers == {"M9"}, f"supply {net}",
               f"straps on {' '.join(sorted(layers))}, pins on {' '.join(sorted(pin_layers)) or 'none'}")


def check_reservation(design):
    if ("M7", "X") not in design["tracks"]:
        fail("M7 reservation", "no vertical M7 tracks")
        return []
    start, count, step = design["tracks"][("M7", "X")]
    die = design["die"]
    tracks = [start + index * step for index in range(count)]
    bands = sorted(blockage["box"] for blockage in design["blockages"] if blockage["layer"] == "M7")
    problems = []
    firsts = []
    whole = []
    partial = []
    reserved_tracks = set()
    for box in bands:
        inside = [index for index, x in enumerate(tracks) if box[0] < x < box[2]]
        reserved_tracks.update(inside)
        if not (near(box[1], die[1], 0.001) and near(box[3], die[3], 0.001)):
            problems.append(f"band at {box[0]:.3f} um does not span the die")
        if len(inside) == RESERVED_TRACKS:
            whole.append(box)
            firsts.append(inside[0])
        elif inside:
            partial.append((box, len(inside)))
        else:
            problems.append(f"band at {box[0]:.3f} um holds no track")
    pitches = {second - first for first, second in zip(firsts, firsts[1:])}
    if pitches and pitches != {RESERVATION_PITCH}:
        problems.append(f"pitches {sorted(pitches)} tracks")
    if not firsts or firsts[0] >= RESERVATION_PITCH or firsts[-1] + RESERVATION_PITCH + RESERVED_TRACKS <= count:
        problems.append("the bands do not cover the whole width")
    if len(partial) > 1:
        problems.append(f"{len(partial)} bands of other widths")
    extra = "".join(f", and one of {size} tracks at {box[0]:.3f} to {box[2]:.3f} um" for box, size in partial)
    report(not problems and bands, "M7 reservation",
           f"{len(whole)} bands of {RESERVED_TRACKS} tracks on a {RESERVATION_PITCH}-track pitch{extra}"
           if not problems and bands else "; ".join(problems[:4]) or "no M7 blockages")

    # The requirement is a share of all the vertical M7 tracks over the die.
    share = len(reserved_tracks) / count if count else 0.0
    report(3 * len(reserved_tracks) >= count, "M7 share",
           f"{len(reserved_tracks)} of {count} tracks reserved ({100 * share:.2f}%), "
           f"a third is {-(-count // 3)}")

    reserved = [(box[0], box[2]) for box in bands]
    crossing = []
    for net in ("VDD", "VSS"):
        for wire in design["special"].get(net, []):
            if wire["via"] is not None:
                if "M7" not in design["via_layers"].get(wire["via"], set()):
                    continue
                x = int(wire["points"][0][0]) / design["scale"]
                if any(low < x < high for low, high in reserved):
                    crossing.append(f"{net} via {wire['via']} at x {x:.3f}")
            elif wire["layer"] in ("M7", "M9"):
                xs = [int(point[0]) / design["scale"] for point in wire["points"] if point[0] != "*"]
                low = min(xs) - wire["width"] / 2
                high = max(xs) + wire["width"] / 2
                if any(low < band_high and band_low < high for band_low, band_high in reserved):
                    crossing.append(f"{net} {wire['layer']} strap at x {low:.3f}")
    report(not crossing, "M7 bands kept free", "M9 straps and their via stacks in the open bands"
           if not crossing else "; ".join(crossing[:4]))
    return [(first[2] + second[0]) / 2 for first, second in zip(whole, whole[1:])]


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that was placed")
    parser.add_argument("--pin-positions", default="flow/pin_positions.tcl",
                        help="place_pin commands of the release 1.0 pins")
    parser.add_argument("--blockage-def", default=None,
                        help="DEF whose blockages are read instead, for a routed DEF that holds none")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    try:
        config = read_config(arguments.config)
        masters, sites, vias = read_lefs(arguments.lef_dir)
        if not masters:
            raise ValueError(f"no LEF macros under {arguments.lef_dir}")
        design = read_def(arguments.def_file)
        if arguments.blockage_def:
            design["blockages"] = read_def(arguments.blockage_def)["blockages"]
        for name, layers in vias.items():
            design["via_layers"].setdefault(name, layers)
        netlist = read_netlist(arguments.netlist, masters)
        if not netlist:
            raise ValueError(f"no cells read from {arguments.netlist}")
        unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
        if unknown:
            raise ValueError(f"masters without LEF: {unknown[:4]}")
        if not design["rows"]:
            raise ValueError("no ROW statements")
        height = {site: size[1] for site, size in sites.items()}
        core = (min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
                max(row[1] + row[3] * row[4] for row in design["rows"]),
                max(row[2] + height.get(row[0], 0.0) for row in design["rows"]))
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL  {'inputs':<26} {error}")
        return 1

    open_centres = check_reservation(design)
    check_outline(design, config, masters, netlist, core)
    placed_macros = check_macros(design, masters, core, open_centres)
    if placed_macros:
        check_channels(design, masters, config, core, placed_macros)
    check_pins(design, core)
    check_pin_positions(design, arguments.pin_positions)
    check_chains(design, masters)
    check_layers(design, config)

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
