#!/usr/bin/env python3
# ===========================================================================
# check_spares.py : spare groups near every cell, tied, out of scan
# ===========================================================================

import argparse
import bisect
import glob
import math
import os
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

REACH_UM = 20.0

SPARE_NAME = re.compile(r"^spare_(\d+_\d+)_([a-z0-9]+)$")
GROUP_KINDS = {
    "NAND2": re.compile(r"^NAND2x"),
    "NOR2":  re.compile(r"^NOR2x"),
    "AOI":   re.compile(r"^AOI2[12]x"),
    "OAI":   re.compile(r"^OAI2[12]x"),
    "INV":   re.compile(r"^INVx"),
    "BUF":   re.compile(r"^BUFx"),
    "SDFH":  re.compile(r"^SDFHx"),
    "TIE":   re.compile(r"^TIE(LO|HI)x"),
}

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(LO|HI)")
BUFFERING = re.compile(r"^(BUF|INV|CKINV|HB)")
FLIP_FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<20} {detail}")
    if not ok:
        failures.append(name)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lefs(folder):
    masters = {}
    master = None
    pin = None
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in master["pins"]:
                        pin = None
                    elif words[1] in masters:
                        master = None
    return masters


def statements_of(handle, section):
    """Yield the statements of one DEF section, each joined onto one line."""
    inside = False
    current = []
    for line in handle:
        stripped = line.strip()
        if not inside:
            if re.match(rf"^{section} \d+ ;", stripped):
                inside = True
            continue
        if stripped.startswith(f"END {section}"):
            return
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []
    raise ValueError(f"no complete {section} section")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "nets": {}}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                design["scale"] = float(match.group(1))
                break
        else:
            raise ValueError("no UNITS line")
        scale = design["scale"]

        for statement in statements_of(handle, "COMPONENTS"):
            words = statement.split()
            match = re.search(r"\+ (PLACED|FIXED|COVER|FIRM|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", statement)
            if not match:
                raise ValueError(f"component without placement: {words[1]}")
            status, x, y, orientation = match.groups()
            design["components"][unescape(words[1])] = {
                "master": words[2], "status": status, "orientation": orientation,
                "location": (int(x) / scale, int(y) / scale) if x is not None else None}

        # Only the members before the first option are read, so the wiring
        # of a routed DEF is skipped.
        for statement in statements_of(handle, "NETS"):
            head = statement.split(" + ", 1)[0]
            name = unescape(head.split()[1])
            members = [(unescape(instance), unescape(pin))
                       for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            design["nets"][name] = members
    if not design["components"]:
        raise ValueError("no components")
    return design


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.nets = design["nets"]
        self.pin_net = {}
        for net, members in self.nets.items():
            for member in members:
                if member[0] != "PIN":
                    self.pin_net[member] = net

    def pins(self, instance):
        return self.masters[self.components[instance]["master"]]["pins"]

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        return self.pins(instance).get(pin, {}).get("direction", "INPUT")

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance != "PIN" and self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def source(self, net):
        """The first driver behind buffers and inverters."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            found = self.driver(net)
            if found is None:
                return None
            instance, _ = found
            if not BUFFERING.match(self.components[instance]["master"]) or instance.startswith("spare_"):
                return found
            net = self.pin_net.get((instance, "A"))
        return None


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def check_groups(design, masters):
    groups = defaultdict(dict)
    misnamed = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            misnamed.append(name)
            continue
        groups[match.group(1)][name] = component
    report(not misnamed, "spare names", "every spare is spare_COLUMN_ROW_KIND" if not misnamed
           else f"{len(misnamed)} misnamed, such as {misnamed[:3]}")
    if not groups:
        report(False, "spare groups", "no spare cell in the layout")
        return groups

    incomplete = []
    loose = []
    for group, members in sorted(groups.items()):
        kinds = {kind for kind, pattern in GROUP_KINDS.items()
                 for component in members.values() if pattern.match(component["master"])}
        if kinds != set(GROUP_KINDS):
            incomplete.append(f"spare_{group} lacks {sorted(set(GROUP_KINDS) - kinds)}")
        for name, component in members.items():
            if component["status"] != "FIXED" or component["location"] is None:
                loose.append(f"{name} {component['status']}")
    report(not incomplete, "spare groups",
           f"{len(groups)} groups, each with {', '.join(GROUP_KINDS)}" if not incomplete
           else "; ".join(incomplete[:4]))
    report(not loose, "spares fixed", "every spare cell FIXED" if not loose
           else f"{len(loose)} not fixed, such as {loose[:3]}")
    return groups


def check_unchanged(design, placed_path):
    try:
        placed = read_def(placed_path)
    except (OSError, ValueError) as error:
        report(False, "spares unchanged", f"placed layout unreadable: {error}")
        return

    def spares_of(layout):
        return {name: "{} at ({:.3f}, {:.3f}) {}".format(component["master"], *component["location"],
                                                        component["orientation"])
                for name, component in layout["components"].items()
                if name.startswith("spare_") and component["location"]}

    before = spares_of(placed)
    after = spares_of(design)
    changed = [f"{name} {before[name]}, now {after.get(name, 'removed')}"
               for name in sorted(before) if after.get(name) != before[name]]
    changed += [f"{name} added" for name in sorted(set(after) - set(before))]
    report(not changed and before, "spares unchanged",
           f"{len(before)} spare cells with the cell, place and orientation of the placed layout"
           if not changed and before else f"{len(changed)} changed, such as {'; '.join(changed[:2])}"
           if changed else "no spares in the placed layout")


def check_reach(design, masters, groups):
    boxes = {}
    for group, members in groups.items():
        corners = [box_of(component, masters) for component in members.values() if component["location"]]
        if corners:
            boxes[group] = (min(box[0] for box in corners), min(box[1] for box in corners),
                            max(box[2] for box in corners), max(box[3] for box in corners))
    if not boxes:
        report(False, "spare reach", "no placed spare group")
        return 0

    # Groups are sorted by the x of their centre. Each cell searches out
    # from its own x both ways and stops once no nearer group can follow.
    ordered = sorted(boxes.items(), key=lambda item: (item[1][0] + item[1][2]) / 2)
    widest = max(box[2] - box[0] for _, box in ordered)
    centres = [(box[0] + box[2]) / 2 for _, box in ordered]

    worst = (-1.0, None, None)
    cells = 0
    unplaced = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "CORE" or PHYSICAL.match(component["master"]) or name.startswith("spare_"):
            continue
        if component["location"] is None:
            unplaced.append(name)
            continue
        cells += 1
        box = box_of(component, masters)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        best = (math.inf, None)
        right = bisect.bisect_left(centres, x)
        for indices in (range(right, len(ordered)), range(right - 1, -1, -1)):
            for index in indices:
                if abs(centres[index] - x) - widest / 2 > best[0]:
                    break
                group, (x0, y0, x1, y1) = ordered[index]
                distance = math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1))
                if distance < best[0]:
                    best = (distance, group)
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])

    if unplaced:
        report(False, "spare reach", f"{len(unplaced)} cells unplaced, such as {unplaced[:3]}")
    distance, cell, group = worst
    report(distance <= REACH_UM and not unplaced, "spare reach",
           f"worst {distance:.2f} um from a cell centre to the nearest group's bounding box "
           f"({cell} to spare_{group}), limit {REACH_UM:.0f} um, over {cells} cells")
    return cells


def check_ties(netlist, groups):
    untied = []
    chained = []
    driven = []
    inputs = 0
    for group, members in sorted(groups.items()):
        for name, component in sorted(members.items()):
            master = component["master"]
            for pin, shape in netlist.pins(name).items():
                if shape["use"] in ("POWER", "GROUND"):
                    continue
                net = netlist.pin_net.get((name, pin))
                if shape["direction"] == "OUTPUT":
                    readers = [member for member in netlist.nets.get(net, []) if member != (name, pin)]
                    if TIE.match(master):
                        readers = [member for member in readers
                                   if not (member[0] in members and not TIE.match(members[member[0]]["master"]))]
                    if readers:
                        driven.append(f"{name}/{pin} reaches {readers[0][0]}/{readers[0][1]}")
                    continue
                inputs += 1
                source = netlist.source(net) if net else None
                if source is None:
                    untied.append(f"{name}/{pin} undriven")
                    continue
                instance, _ = source
                source_master = netlist.components[instance]["master"]
                if pin == "SI" and FLIP_FLOP.match(source_master) and not instance.startswith("spare_"):
                    chained.append(f"{name}/{pin} behind {instance}")
                if not (TIE.match(source_master) and instance in members):
                    untied.append(f"{name}/{pin} driven by {instance} ({source_master})")
    spares = sum(len(members) for members in groups.values())
    report(not untied, "spare ties", f"every input of the {spares} spare cells on a tie cell of its group"
           if not untied else f"{len(untied)} of {inputs} inputs untied, such as {'; '.join(untied[:3])}")
    report(not chained and not driven, "spare scan",
           "no spare scan input behind a flip-flop, every spare output open"
           if not chained and not driven else "; ".join((chained + driven)[:4]))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout to check")
    parser.add_argument("--placed", help="placed DEF whose spares the layout must keep")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef_dir)
        if not masters:
            raise ValueError(f"no LEF macros under {arguments.lef_dir}")
        design = read_def(arguments.def_file)
        unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
        if unknown:
            raise ValueError(f"masters without LEF: {unknown[:4]}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  {'inputs':<20} {error}")
        return 1

    groups = check_groups(design, masters)
    if arguments.placed:
        check_unchanged(design, arguments.placed)
    cells = check_reach(design, masters, groups) if groups else 0
    if groups:
        check_ties(Netlist(design, masters), groups)

    ties = sum(1 for members in groups.values() for component in members.values()
               if TIE.match(component["master"]))
    spares = sum(len(members) for members in groups.values()) - ties
    placed = cells + spares + ties
    if placed:
        print(f"INFO  {'spare share':<20} {len(groups)} groups, {spares} spare cells and {ties} tie cells "
              f"in {placed} placed cells: {100.0 * spares / placed:.2f} %, "
              f"{100.0 * (spares + ties) / placed:.2f} % with the ties")

    print(f"{len(failures)} failed" if failures else "spare check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
