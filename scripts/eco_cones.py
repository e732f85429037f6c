#!/usr/bin/env python3
# ===========================================================================
# eco_cones.py : changed registers and their cones between two netlists
# ===========================================================================

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

SUFFIX = re.compile(r"\$_\w+_$")


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty pin directions
# ---------------------------------------------------------------------------

def read_directions(paths):
    """Cell -> {pin: direction}, and the cells that hold state."""
    directions = {}
    stateful = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            start = match.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = directions.setdefault(cell, {})
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000]
                found = re.search(r"direction\s*:\s*\"?(input|output|inout)", head)
                if found:
                    pins[pin.group(2)] = found.group(1)
            if re.search(r"\b(ff|latch|ff_bank|memory|statetable)\s*\(", body) or \
               "clock_gating_integrated_cell" in body:
                stateful.add(cell)
    return directions, stateful


# ---------------------------------------------------------------------------
# Flat netlist
# ---------------------------------------------------------------------------

def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|[^;\\]+|;", text)
    current = []
    for token in tokens:
        if token == ";":
            yield " ".join(current)
            current = []
        else:
            current.append(token)


def net_list(text):
    """Nets of one connection, most significant first as written."""
    text = text.strip()
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [name for name in re.findall(r"\\\S+|[^\s,]+", inner)]
    return [text] if text else []


def clean(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


class Netlist:
    def __init__(self, path, directions, stateful):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        for statement in statements(text):
            statement = statement.strip()
            head = statement.split(None, 1)[0] if statement else ""
            if head in ("input", "output", "inout"):
                body = statement.split(None, 1)[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
                names = width.group(3) if width else body
                for name in re.split(r"\s*,\s*", names.strip()):
                    name = clean(name)
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = head
                    else:
                        self.ports[name] = head
                continue
            if head in ("module", "endmodule", "wire", "assign", ""):
                if head == "assign":
                    raise NetlistError(f"{path}: assign statements are not read: {statement[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                raise NetlistError(f"{path}: unread statement: {statement[:80]}")
            cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
            if cell not in directions:
                raise NetlistError(f"{path}: cell {cell} of {name} is in no Liberty file")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
                nets = [clean(net) for net in net_list(pin.group(2))]
                if len(nets) == 1:
                    pins[pin.group(1)] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin.group(1)}[{bit}]"] = net
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                bus = pin.split("[")[0]
                direction = directions[cell].get(pin, directions[cell].get(bus))
                if direction is None:
                    raise NetlistError(f"{path}: pin {pin} of {cell} has no direction")
                if direction == "output":
                    if net in self.driver:
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions
        self.stateful = stateful

    def kind(self, name):
        cell = self.cells[name][0]
        if cell.startswith("ICG"):
            return "gate"
        if cell.startswith(("fakeram", "fakeregfile")):
            return "macro"
        if cell in self.stateful:
            return "register"
        return "logic"

    def input_pins(self, name):
        cell, pins = self.cells[name]
        return {pin: net for pin, net in pins.items()
                if self.directions[cell].get(pin, self.directions[cell].get(pin.split("[")[0])) != "output"}

    def leaf_of(self, net):
        """The leaf that a cone reaches at this net, or None for logic."""
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.driver:
            raise NetlistError(f"net {net} has no driver")
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind == "register":
            return ("register", SUFFIX.sub("", name), pin)
        if kind in ("macro", "gate"):
            return (kind, name, pin)
        return None

    def cone(self, nets):
        """Logic cells and leaves behind the given nets."""
        cells, leaves, seen = set(), set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf_of(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            name = self.driver[net][0]
            cells.add(name)
            stack.extend(self.input_pins(name).values())
        return cells, leaves

    def endpoints(self):
        """Endpoint -> (data nets, clock source) for registers, gates, macros and outputs."""
        found = {}
        for name, (cell, pins) in self.cells.items():
            kind = self.kind(name)
            if kind == "logic":
                continue
            inputs = self.input_pins(name)
            clock_pins = [pin for pin in inputs if pin in ("CLK", "clk", "CK")]
            data = sorted(net for pin, net in inputs.items() if pin not in clock_pins)
            clock = None
            if clock_pins:
                clock_net = inputs[clock_pins[0]]
                driver = self.driver.get(clock_net)
                clock = driver[0] if driver else clock_net
            key = SUFFIX.sub("", name) if kind == "register" else name
            found[(kind, key)] = (name, data, clock)
        for port, direction in self.ports.items():
            if direction == "output":
                found[("output", port)] = (port, [port], None)
        return found


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def support(netlist, nets):
    return frozenset(leaf[:2] for leaf in netlist.cone(nets)[1])


def clock_port(netlist, gate):
    """The input port that clocks a clock gate, through buffers."""
    name = gate
    for _ in range(64):
        if name in netlist.ports:
            return name
        cell, pins = netlist.cells[name]
        net = pins.get("CLK", pins.get("A"))
        if net is None:
            break
        if net in netlist.ports:
            return net
        name = netlist.driver[net][0]
    raise NetlistError(f"no clock port found behind {gate}")


def main():
    parser = argparse.ArgumentParser(description="Changed registers and their cones between two netlists")
    parser.add_argument("--old", required=True, help="netlist of the release")
    parser.add_argument("--new", required=True, help="netlist of the patched sources")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="patch description for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    args = parser.parse_args()

    try:
        directions, stateful = read_directions(args.liberty)
        old = Netlist(args.old, directions, stateful)
        new = Netlist(args.new, directions, stateful)
    except (NetlistError, OSError) as error:
        print(f"eco_cones: FAIL, {error}")
        return 1

    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()

    # Endpoints only the patched netlist has
    added = sorted(key for key in new_endpoints if key not in old_endpoints)
    new_registers = {("register", key[1]) for key in added}

    # An endpoint has changed when a new register enters its cone. Synthesis
    # also draws some unchanged cones from other registers, using states
    # that are never reached, so those are listed apart and left alone.
    changed, restructured = [], []
    for key in sorted(new_endpoints):
        if key in added:
            continue
        name, data, clock = new_endpoints[key]
        old_name, old_data, old_clock = old_endpoints[key]
        if clock != old_clock:
            print(f"eco_cones: FAIL, the clock of {key[1]} moved from {old_clock} to {clock}")
            return 1
        new_support = support(new, data)
        if new_support & new_registers:
            changed.append(key)
        elif new_support != support(old, old_data):
            restructured.append(key)
    removed = sorted(key for key in old_endpoints if key not in new_endpoints)
    if removed:
        print(f"eco_cones: FAIL, endpoints removed by the patch: {removed[:5]}")
        return 1
    for key in added:
        if key[0] != "register":
            print(f"eco_cones: FAIL, a new endpoint that is not a register: {key}")
            return 1
    for key in changed:
        if key[0] not in ("register",):
            print(f"eco_cones: FAIL, a changed endpoint that is not a register: {key}")
            return 1

    # Cones of the changed and new registers in the new netlist
    targets = changed + added
    cone_cells = set()
    cone_leaves = set()
    sizes = {}
    for key in targets:
        cells, leaves = new.cone(new_endpoints[key][1])
        sizes[key] = len(cells)
        cone_cells |= cells
        cone_leaves |= leaves
    for leaf in cone_leaves:
        if leaf[0] == "gate":
            print(f"eco_cones: FAIL, a clock gate output {leaf[1]} feeds a data cone")
            return 1

    # Cells of the release's cones that only changed registers read
    kept = set()
    for key, (name, data, clock) in old_endpoints.items():
        if key not in changed:
            kept |= old.cone(data)[0]
    released = set()
    for key in changed:
        released |= old.cone(old_endpoints[key][1])[0]
    released -= kept

    # ---------------------------------------------------------------------
    # Patch description
    # ---------------------------------------------------------------------

    net_names = {}

    def net_name(net):
        if net not in net_names:
            net_names[net] = f"{args.prefix}net_{len(net_names)}"
        return net_names[net]

    cell_lines = []
    for index, name in enumerate(sorted(cone_cells)):
        cell, pins = new.cells[name]
        pairs = " ".join(f"{pin} {net_name(net)}" for pin, net in sorted(pins.items()))
        cell_lines.append(f"  {{{args.prefix}cell_{index} {cell} {{{pairs}}}}}")

    leaf_lines = []
    for net, eco_net in sorted(net_names.items(), key=lambda item: item[1]):
        leaf = new.leaf_of(net)
        if leaf is None:
            continue
        if leaf[0] == "register":
            leaf_lines.append(f"  {{{eco_net} register {{{leaf[1]}}} {leaf[2]}}}")
        elif leaf[0] == "port":
            leaf_lines.append(f"  {{{eco_net} port {{{leaf[1]}}} {{}}}}")
        else:
            leaf_lines.append(f"  {{{eco_net} macro {{{leaf[1]}}} {{{leaf[2]}}}}}")

    register_lines = []
    for key in targets:
        name, data, clock = new_endpoints[key]
        cell, pins = new.cells[name]
        status = "new" if key in added else "changed"
        domain = clock_port(new, clock)
        register_lines.append(f"  {{{{{key[1]}}} {{{name}}} {cell} {status} {{{clock}}} {domain} "
                              f"{net_name(pins['D'])} {net_name(pins['QN'])}}}")

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the release's and the patched\n")
        handle.write("# netlists. Do not edit.\n\n")
        handle.write("# register, new name, cell, status, clock gate, clock port, D net, QN net\n")
        handle.write("set eco_registers {\n" + "\n".join(register_lines) + "\n}\n\n")
        handle.write("# net, kind, name, pin\n")
        handle.write("set eco_leaves {\n" + "\n".join(leaf_lines) + "\n}\n\n")
        handle.write("# instance, cell, pins and nets\n")
        handle.write("set eco_cells {\n" + "\n".join(cell_lines) + "\n}\n")

    # ---------------------------------------------------------------------
    # Report
    # ---------------------------------------------------------------------

    lines = []
    lines.append(f"Registers compared:  {sum(1 for key in new_endpoints if key[0] == 'register')}")
    lines.append(f"Changed next state:  {len(changed)}")
    lines.append(f"New registers:       {len(added)}")
    lines.append(f"Cone cells to copy:  {len(cone_cells)}")
    lines.append(f"Release cells freed: {len(released)} (read by changed registers only)")
    lines.append(f"Restructured only:   {len(restructured)} (cones drawn from other registers, no new register)")
    lines.append("")
    groups = defaultdict(list)
    for key in targets:
        group = re.sub(r"\[\d+\]", "[*]", key[1])
        groups[(group, "new" if key in added else "changed")].append(key)
    lines.append(f"{'register group':50s} {'status':8s} {'bits':>5s} {'cone cells':>11s}")
    for (group, status), keys in sorted(groups.items()):
        cells = set()
        for key in keys:
            cells |= new.cone(new_endpoints[key][1])[0]
        lines.append(f"{group:50s} {status:8s} {len(keys):5d} {len(cells):11d}")
    lines.append("")
    restructured_groups = Counter(re.sub(r"\[\d+\]", "[*]", key[1]) for key in restructured)
    lines.append(f"{'restructured only':50s} {'':8s} {'bits':>5s}")
    for group, count in sorted(restructured_groups.items()):
        lines.append(f"{group:50s} {'':8s} {count:5d}")
    lines.append("")
    lines.append("Cone cells by type:")
    for cell, count in sorted(Counter(new.cells[name][0] for name in cone_cells).items()):
        lines.append(f"  {cell:32s} {count:5d}")
    lines.append("")
    lines.append("Leaves of the cones:")
    for leaf in sorted(cone_leaves):
        marker = " (new)" if leaf[:2] in new_registers else ""
        lines.append(f"  {leaf[0]:9s} {leaf[1]}{marker}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
