#!/usr/bin/env python3
# ===========================================================================
# break_def.py : bad layouts for the floorplan and spare checks
# ===========================================================================
#
# Writes a copy of a DEF with one planted fault:
#   cut-flop       one design flip-flop taken out of its scan chain, its
#                  successor linked to its predecessor, its scan input open
#   spare-far      one spare group moved onto another, leaving its square
#                  without a group
#   spare-untied   one input of a spare NAND2 moved from its tie net onto a
#                  design flip-flop's output
#   spare-chained  a spare flip-flop's scan input moved onto a design
#                  flip-flop's output, as if stitched into a chain
#   no-east-band   the narrowest M7 blockage (the east band) taken out
#
# The design flip-flop is the middle one, by name, of those that qualify.
# Only the nets' member lists change, so a routed DEF keeps wiring that no
# longer matches them, which the checks do not read.

import argparse
import re
import sys

NET = re.compile(r"^( *- )(\S+)(.*?)( ;\n)", re.M | re.S)
MEMBER = re.compile(r"\( (\S+) (\S+) \)")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"break_def: no {name} section")
    return match.start(1), match.end(1)


class Layout:
    def __init__(self, text):
        self.text = text
        start, end = section(text, "COMPONENTS")
        self.masters = dict(re.findall(r"^ *- (\S+) (\S+)", text[start:end], re.M))
        self.nets_start, self.nets_end = section(text, "NETS")
        self.nets = {}
        self.net_of = {}
        for match in NET.finditer(text, self.nets_start, self.nets_end):
            head = match.group(3).split(" + ", 1)[0]
            members = MEMBER.findall(head)
            self.nets[match.group(2)] = members
            for member in members:
                self.net_of[member] = match.group(2)

    def edit_nets(self, changes):
        """Apply changes, a map from net name to a function of its body."""
        def edit(match):
            change = changes.get(match.group(2))
            if change is None:
                return match.group(0)
            return match.group(1) + match.group(2) + change(match.group(3)) + match.group(4)

        nets = NET.sub(edit, self.text[self.nets_start:self.nets_end])
        self.__init__(self.text[:self.nets_start] + nets + self.text[self.nets_end:])

    def move(self, member, target):
        """Move one member from its net into the net named target."""
        source = self.net_of.get(member)
        if source is None:
            raise SystemExit(f"break_def: {member[0]} {member[1]} is on no net")
        pattern = re.compile(r"\s*\( %s %s \)" % (re.escape(member[0]), re.escape(member[1])))
        self.edit_nets({source: lambda body: pattern.sub("", body, count=1),
                        target: lambda body: f" ( {member[0]} {member[1]} )" + body})

    def drop(self, member):
        """Leave one pin unconnected."""
        source = self.net_of.get(member)
        if source is None:
            raise SystemExit(f"break_def: {member[0]} {member[1]} is on no net")
        pattern = re.compile(r"\s*\( %s %s \)" % (re.escape(member[0]), re.escape(member[1])))
        self.edit_nets({source: lambda body: pattern.sub("", body, count=1)})

    def design_flops(self):
        return sorted(name for name, master in self.masters.items()
                      if master.startswith("SDFH") and not name.startswith("spare_")
                      and "stage1" not in name and "stage2" not in name)


# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

def cut_flop(layout):
    candidates = []
    for flop in layout.design_flops():
        incoming = layout.net_of.get((flop, "SI"))
        outgoing = layout.net_of.get((flop, "QN"))
        if incoming is None or outgoing is None:
            continue
        successors = [member for member in layout.nets[outgoing]
                      if member[1] == "SI" and layout.masters.get(member[0], "").startswith("SDFH")]
        drivers = [member for member in layout.nets[incoming]
                   if member[1] == "QN" and layout.masters.get(member[0], "").startswith("SDFH")]
        if len(successors) == 1 and len(drivers) == 1:
            candidates.append((flop, successors[0], incoming))
    if not candidates:
        raise SystemExit("break_def: no flip-flop with a direct link on both sides")
    flop, successor, incoming = candidates[len(candidates) // 2]
    layout.move(successor, incoming)
    layout.drop((flop, "SI"))
    print(f"break_def: {flop} cut from its chain, {successor[0]} now on {incoming}")


def spare_groups(layout):
    groups = {}
    for name in layout.masters:
        match = re.match(r"^spare_(\d+_\d+)_", name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    if len(groups) < 2:
        raise SystemExit("break_def: fewer than two spare groups")
    return groups


def spare_far(layout):
    groups = spare_groups(layout)
    names = sorted(groups)
    moved, onto = names[len(names) // 2], names[0]
    start, end = section(layout.text, "COMPONENTS")
    place = re.search(rf"^ *- spare_{onto}_\S+ \S+ (?:\+ SOURCE \S+ )?\+ FIXED (\( -?\d+ -?\d+ \))",
                      layout.text[start:end], re.M)
    if not place:
        raise SystemExit(f"break_def: spare_{onto} is not fixed")
    components, count = re.subn(rf"^( *- spare_{moved}_\S+ \S+ (?:\+ SOURCE \S+ )?\+ FIXED )\( -?\d+ -?\d+ \)",
                                lambda match: match.group(1) + place.group(1), layout.text[start:end], flags=re.M)
    layout.text = layout.text[:start] + components + layout.text[end:]
    print(f"break_def: {count} cells of spare_{moved} moved onto spare_{onto}")


def design_output(layout):
    flops = layout.design_flops()
    for flop in flops[len(flops) // 2:] + flops:
        net = layout.net_of.get((flop, "QN"))
        if net is not None:
            return flop, net
    raise SystemExit("break_def: no design flip-flop drives a net")


def spare_input(layout, kind, pin):
    names = sorted(name for name in layout.masters if re.match(rf"^spare_\d+_\d+_{kind}$", name))
    if not names:
        raise SystemExit(f"break_def: no spare {kind}")
    return names[len(names) // 2], pin


def spare_untied(layout):
    spare = spare_input(layout, "nand2", "A")
    flop, net = design_output(layout)
    layout.move(spare, net)
    print(f"break_def: {spare[0]}/{spare[1]} moved onto {net}, the output of {flop}")


def spare_chained(layout):
    spare = spare_input(layout, "flop", "SI")
    flop, net = design_output(layout)
    layout.move(spare, net)
    print(f"break_def: {spare[0]}/{spare[1]} moved onto {net}, the output of {flop}")


def no_east_band(layout):
    start, end = section(layout.text, "BLOCKAGES")
    lines = layout.text[start:end].splitlines(keepends=True)
    bands = []
    for index, line in enumerate(lines):
        match = re.match(r" *- LAYER M7 RECT \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \) ;", line)
        if match:
            bands.append((int(match.group(2)) - int(match.group(1)), index))
    if len(bands) < 2:
        raise SystemExit("break_def: fewer than two M7 blockages")
    width, index = min(bands)
    removed = lines.pop(index)
    head = re.compile(r"^BLOCKAGES (\d+) ;", re.M)
    count = int(head.search(layout.text).group(1))
    text = layout.text[:start] + "".join(lines) + layout.text[end:]
    layout.text = head.sub(f"BLOCKAGES {count - 1} ;", text, count=1)
    print(f"break_def: M7 blockage {removed.strip()} taken out")


def main():
    faults = {"cut-flop": cut_flop, "spare-far": spare_far,
              "spare-untied": spare_untied, "spare-chained": spare_chained,
              "no-east-band": no_east_band}
    parser = argparse.ArgumentParser(description="Write a DEF with one planted fault.")
    parser.add_argument("fault", choices=sorted(faults))
    parser.add_argument("def_file", help="DEF to copy")
    parser.add_argument("output", help="DEF to write")
    arguments = parser.parse_args()

    with open(arguments.def_file) as source:
        layout = Layout(source.read())
    faults[arguments.fault](layout)
    with open(arguments.output, "w") as output:
        output.write(layout.text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
