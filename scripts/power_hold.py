#!/usr/bin/env python3
# ===========================================================================
# power_hold.py : power, register and hold-buffer tables of a layout
# ===========================================================================

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = [
    "u_input", "u_match", "u_gather", "u_forward", "u_shrink", "u_stack",
    "u_inverse", "u_aggregate", "u_normalize", "u_ring", "u_beat",
]
TOP = "top"

POWER_GROUPS = ["clock tree", "register clock pins", "registers", "logic", "macros"]
LOAD_CLASSES = ["every cycle", "beat edge", "other strobe", "configuration"]
HOLD_CLASSES = [
    "scan stitch in shift", "register to register in func", "direct copies",
    "copies through the hold multiplexer", "macro inputs", "ports", "other endpoints",
]
SKEW_BINS = [-20, -10, 0, 10, 20, 30, 40]
STROBE_FANOUT = 8

OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN"}
PLATFORM_LIBRARIES = [
    "asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_{flavour}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_{flavour}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_{flavour}_{corner}_nldm_211120.lib.gz",
]
MACROS = ["fakeram7_128x64", "fakeram7_64x256", "fakeregfile_128x64"]
SIGNOFF_RUN = "release"


def fail(message):
    sys.exit(f"power_hold: FAIL, {message}")


def read_tsv(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    header, rows = lines[0], lines[1:]
    return [dict(zip(header, row)) for row in rows]


def unit_of(name):
    first = name.split(".", 1)[0]
    return first if first in UNITS else TOP


def base_name(name):
    return re.sub(r"\[\d+\]", "[]", name)


# ---------------------------------------------------------------------------
# Gate netlists
# ---------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w\[\]\.\$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


class Netlist:
    def __init__(self, path):
        if not path.is_file():
            fail(f"{path} is missing")
        self.cells = {}
        for match in INSTANCE.finditer(path.read_text()):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
            self.cells[name.lstrip("\\")] = (master, pins)
        if not self.cells:
            fail(f"no cells read from {path}")
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pins(self, name):
        return self.cells[name][1]


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_macro(master):
    return master in MACROS


# ---------------------------------------------------------------------------
# Inputs of the release
# ---------------------------------------------------------------------------

def check_inputs(release, checkout, files):
    """The files read must be those that the release sign-off judged."""
    report = json.loads((release / "signoff" / SIGNOFF_RUN / "report.json").read_text())
    judged = report["inputs"]
    for relative in files:
        if relative not in judged:
            fail(f"the sign-off report lists no input {relative}")
        path = (release if relative.startswith("build/") else checkout) / relative.removeprefix("build/")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        if digest != judged[relative]:
            fail(f"{path} is not the file that the release sign-off read")


# ---------------------------------------------------------------------------
# Tool sessions
# ---------------------------------------------------------------------------

def run_yosys(checkout, release, work, platform):
    script = work / "rtl_registers.ys"
    output = work / "rtl_registers.json"
    sources = sorted(str(path) for path in (checkout / "rtl").glob("*.sv"))
    # The clock-gate cell and the macros are read as black boxes from
    # their Liberty views. Register arrays come out of proc as memories,
    # so memory_map turns them back into flip-flops with an enable each.
    lines = [f"read_liberty -lib {platform}/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"]
    lines += [f"read_liberty -lib {release}/views/macros/{macro}.lib" for macro in MACROS]
    lines += [
        "read_slang --top kamacite_dnr " + " ".join(sources),
        "hierarchy -top kamacite_dnr",
        "proc",
        "flatten",
        "opt",
        "memory_collect",
        "memory_map",
        "opt",
        f"write_json {output}",
    ]
    script.write_text("\n".join(lines) + "\n")
    command = ["yosys", "-q", "-l", str(work / "rtl_registers.log"), "-s", str(script)]
    if subprocess.run(command, cwd=checkout).returncode != 0 or not output.is_file():
        fail("Yosys did not elaborate the RTL")


def signoff_macro_views(release):
    """The sign-off's power copies of the macro views, by macro."""
    views = {}
    for path in sorted((release / "signoff" / SIGNOFF_RUN / "power").glob("macro*.lib")):
        match = re.search(r"^library\s*\(\s*(\w+)\s*\)", path.read_text(), re.M)
        if match is None or match.group(1) not in MACROS:
            fail(f"{path} is no view of a macro of the block")
        views[match.group(1)] = str(path)
    if sorted(views) != sorted(MACROS):
        fail("the sign-off's power folder lacks a macro view")
    return views


def session_environment(stage, work, release, platform, corner, spef, extra):
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef",
            f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
            f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
    lefs += [f"{platform}/lef/{macro}.lef" for macro in MACROS]
    libraries = [f"{platform}/lib/NLDM/" + pattern.format(flavour=flavour, corner=corner)
                 for flavour in ("LVT", "SLVT") for pattern in PLATFORM_LIBRARIES]
    if stage == "power":
        # The sign-off's power copies give the macro read arc as
        # combinational. With the rising_edge arc of the block's views,
        # the timer replaces the workload's activity on the 576 macro
        # outputs and the register inputs behind them by its own.
        views = signoff_macro_views(release)
        libraries += [views[macro] for macro in MACROS]
    else:
        libraries += [f"{release}/views/macros/{macro}.lib" for macro in MACROS]
    environment = dict(os.environ)
    environment.update({
        "ANALYSIS_STAGE": stage,
        "ANALYSIS_WORK": str(work),
        "ANALYSIS_LEF": " ".join(lefs),
        "ANALYSIS_LIBERTY": " ".join(libraries),
        "ANALYSIS_DEF": str(release / "flow/final/kamacite_dnr.def"),
        "ANALYSIS_SPEF": str(spef),
    })
    environment.update(extra)
    return environment


def run_sessions(checkout, release, work, platform, threads):
    script = checkout / "scripts/power_hold.tcl"
    power = session_environment("power", work, release, platform, "TT",
                                release / "signoff" / SIGNOFF_RUN / "parasitics/TT.spef",
                                {"ANALYSIS_ACTIVITY": str(release / "signoff" / SIGNOFF_RUN / "activity/activity.tcl")})
    hold = session_environment("hold", work, release, platform, "FF",
                               release / "views/kamacite_dnr_ff.spef",
                               {"ANALYSIS_SDC": str(checkout / "constraints/kamacite_dnr_func.sdc")})
    # The power session is single-threaded, so the rest of the threads go
    # to the hold session beside it.
    running = []
    for stage, environment, count in (("power", power, 1), ("hold", hold, max(1, threads - 1))):
        log = open(work / f"{stage}.log", "w")
        command = ["openroad", "-no_splash", "-no_init", "-threads", str(count), "-exit", str(script)]
        running.append((stage, subprocess.Popen(command, cwd=checkout, env=environment,
                                                stdout=log, stderr=subprocess.STDOUT), log))
    for stage, process, log in running:
        process.wait()
        log.close()
        if process.returncode != 0 or f"power_hold: {stage} done" not in (work / f"{stage}.log").read_text():
            fail(f"the {stage} session failed, see {work / f'{stage}.log'}")


# ---------------------------------------------------------------------------
# Register load conditions from the RTL
# ---------------------------------------------------------------------------

class RtlRegisters:
    """Flip-flop bits of the elaborated RTL with the public signals that
    their enable is built from."""

    def __init__(self, path):
        design = json.loads(path.read_text())
        module = design["modules"]["kamacite_dnr"]
        self.cells = module["cells"]
        self.aliases = defaultdict(list)
        self.bit_of = {}
        for name, net in module["netnames"].items():
            hidden = net.get("hide_name", 0) or name.startswith("$")
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int) or hidden:
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index + offset}]"
                self.aliases[bit].append(label)
                self.bit_of[(name, index + offset)] = bit
        self.driver = {}
        self.flop_of = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
            if "dff" in cell["type"]:
                for bit in cell["connections"]["Q"]:
                    self.flop_of[bit] = name
        self.cones = {}

    def cone(self, bit):
        """Public signals at the edge of the logic cone of one bit."""
        pending = [bit]
        found = set()
        seen = set()
        while pending:
            current = pending.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if self.aliases.get(current) and current != bit:
                found.add(current)
                continue
            if current not in self.driver:
                found.add(current)
                continue
            cell = self.cells[self.driver[current][0]]
            for port, direction in cell["port_directions"].items():
                if direction == "input":
                    pending.extend(cell["connections"][port])
        return found

    def enable_terms(self, flop):
        cell = self.cells[flop]
        if "EN" not in cell["connections"]:
            return None
        bit = cell["connections"]["EN"][0]
        if bit not in self.cones:
            if self.aliases.get(bit):
                self.cones[bit] = {bit}
            else:
                self.cones[bit] = self.cone(bit)
        return self.cones[bit]


def synthesized_name_candidates(source, dimensions):
    """Yosys names of one synthesized register bit. The synthesized record
    flattens the last unpacked dimension into the bit index, and Yosys
    keeps a memory word per outer index, so several splits are tried."""
    dotted = source.replace("/", ".")
    match = re.match(r"^(.*?)((?:\[\d+\])*)$", dotted)
    base = match.group(1)
    indices = [int(value) for value in re.findall(r"\[(\d+)\]", match.group(2))]
    for split in range(len(indices), -1, -1):
        name = base + "".join(f"[{value}]" for value in indices[:split])
        flat = 0
        for level in range(split, len(indices)):
            if level > split:
                flat *= dimensions[(base, tuple(indices[:level]))]
            flat += indices[level]
        yield name, flat


def classify_terms(register, terms, aliases):
    if terms is None:
        return "every cycle", ""
    labels = {label for bit in terms for label in aliases.get(bit, ["?"])}
    signals = {re.sub(r"\[\d+\]$", "", label.split(".")[-1]) for label in labels}

    # An enable made of the synchronized reset alone loads in every cycle
    # out of reset.
    if signals <= {"reset", "q", "stage2"} and any("rst_n_sync" in label for label in labels):
        return "every cycle", ""
    if "beat_last" in signals:
        return "beat edge", "beat_last"
    strobe = " ".join(sorted(signals))
    if register.startswith(("u_ring.", "u_input.table_")):
        return "configuration", strobe
    return "other strobe", strobe


def register_classes(record, rtl):
    """Load class and strobe of each kept register of the synthesized
    record, keyed by its synthesized instance name."""
    rows = []
    for line in record.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 6:
            fail(f"unparsed line of {record}: {line}")
        rows.append(fields)
    dimensions = defaultdict(int)
    for source, *_ in rows:
        dotted = source.replace("/", ".")
        base = re.match(r"^(.*?)((?:\[\d+\])*)$", dotted).group(1)
        indices = [int(value) for value in re.findall(r"\[(\d+)\]", dotted[len(base):])]
        for level in range(len(indices)):
            key = (base, tuple(indices[:level]))
            dimensions[key] = max(dimensions[key], indices[level] + 1)

    classes = {}
    unmatched = []
    agreement = Counter()
    for source, fate, instance, pin, polarity, detail in rows:
        if fate != "kept":
            continue
        flop = None
        for candidate in synthesized_name_candidates(source, dimensions):
            bit = rtl.bit_of.get(candidate)
            if bit in rtl.flop_of:
                flop = rtl.flop_of[bit]
                break
        if flop is None:
            unmatched.append((source, instance))
            continue
        dotted = source.replace("/", ".")
        load, strobe = classify_terms(dotted, rtl.enable_terms(flop), rtl.aliases)
        rtl_enable = rtl.cells[flop]["type"].endswith("e")
        synthesized_enable = "DFFE" in instance.rsplit("$", 1)[-1]
        agreement[(rtl_enable, synthesized_enable)] += 1
        # Where the two disagree, synthesis decides, because its netlist is
        # the one that carries the hold multiplexers.
        if rtl_enable and not synthesized_enable:
            load, strobe = "every cycle", ""
        elif synthesized_enable and not rtl_enable:
            load, strobe = "other strobe", "enable found by synthesis"
        classes[instance] = (load, strobe, base_name(dotted))

    # A bit that Yosys found constant takes the class of the other bits of
    # its RTL signal.
    by_signal = defaultdict(Counter)
    for load, strobe, signal in classes.values():
        by_signal[signal][(load, strobe)] += 1
    filled = 0
    for source, instance in unmatched:
        signal = base_name(source.replace("/", "."))
        if not by_signal[signal]:
            fail(f"no RTL flip-flop for {source}")
        load, strobe = by_signal[signal].most_common(1)[0][0]
        classes[instance] = (load, strobe, signal)
        filled += 1
    return classes, filled, agreement


def is_hold_buffer(name):
    return re.fullmatch(r"hold\d+", name) is not None


def hold_structure(netlist):
    """Hold multiplexer and QN inverters of each register of a netlist.
    Hold buffers that the layout put between them and the register are
    passed through."""
    structure = {}
    for name, (master, pins) in netlist.cells.items():
        if not is_register(master):
            continue
        outputs = [pins["QN"]]
        inverters = []
        while outputs:
            for load, pin in netlist.loads[outputs.pop()]:
                if is_hold_buffer(load):
                    outputs.append(netlist.pins(load)["Y"])
                elif is_inverter(netlist.master(load)):
                    inverters.append(load)
        own = {pins["QN"]} | {netlist.pins(inverter)["Y"] for inverter in inverters}
        multiplexer = None
        source = netlist.driver.get(pins["D"])
        while source is not None and is_hold_buffer(source[0]):
            source = netlist.driver.get(netlist.pins(source[0])["A"])
        if source is not None:
            inputs = [net for pin, net in netlist.pins(source[0]).items() if pin not in OUTPUT_PINS]
            if any(net in own for net in inputs):
                multiplexer = source[0]
        structure[name] = (multiplexer, inverters)
    return structure


# ---------------------------------------------------------------------------
# Power groups
# ---------------------------------------------------------------------------

def clock_tree(netlist, roots):
    """Tree cells reached from the clock ports through buffers, inverters
    and clock gates, each with the unit of the nearest gate above it."""
    tree = {}
    pending = [(root, TOP) for root in roots]
    while pending:
        net, domain = pending.pop()
        for load, pin in netlist.loads.get(net, []):
            master = netlist.master(load)
            if load in tree:
                continue
            if master.startswith("ICG") and pin == "CLK":
                below = unit_of(load)
            elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                below = domain
            else:
                continue
            tree[load] = below
            output = netlist.pins(load).get("GCLK", netlist.pins(load).get("Y"))
            pending.append((output, below))
    return tree


def flow_kind(name):
    for prefix, kind in (("hold", "hold buffers"), ("clkbuf_", "clock tree"), ("clkload", "clock tree"),
                         ("clock_macro_", "clock tree"), ("scan_enable_", "scan enable tree"),
                         ("port_buffer", "port buffers"), ("input", "port buffers"), ("output", "port buffers")):
        if name.startswith(prefix):
            return kind
    return "repair buffers, remaps and ties"


def power_tables(work, routed, synthesized_names, structure, fixed_mw, signoff_table):
    rows = read_tsv(work / "power_tt.tsv")
    clock_rows = {row["instance"]: float(row["internal_w"]) for row in read_tsv(work / "power_tt_clock_pins.tsv")}
    tree = clock_tree(routed, ["clk", "cfg_clk"])

    multiplexers = {value[0] for value in structure.values() if value[0]}
    qn_inverters = {inverter for value in structure.values() for inverter in value[1]}

    groups = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    logic_parts = defaultdict(float)
    logic_counts = Counter()
    tree_domains = defaultdict(float)
    registers = 0
    register_power = {}
    macros = 0
    total = 0.0
    for row in rows:
        name, master = row["instance"], row["cell"]
        watts = float(row["total_w"])
        total += watts
        if master in MACROS:
            group = "macros"
            macros += 1
        elif name in tree:
            group = "clock tree"
            tree_domains[tree[name]] += watts
        elif is_register(master):
            if name not in clock_rows:
                fail(f"no clock-pin power for {name}")
            registers += 1
            clock_pin = clock_rows[name]
            register_power[name] = (clock_pin, watts - clock_pin)
            groups["register clock pins"] += clock_pin
            by_unit[unit_of(name)]["register clock pins"] += clock_pin
            watts -= clock_pin
            group = "registers"
        else:
            group = "logic"
            if name in multiplexers:
                part = "hold multiplexers"
            elif name in qn_inverters:
                part = "inverters behind QN"
            elif name in synthesized_names:
                part = "other synthesized logic"
            else:
                part = flow_kind(name)
            logic_parts[part] += watts
            logic_counts[part] += 1
        groups[group] += watts
        by_unit[unit_of(name)][group] += watts
    if registers != len(clock_rows):
        fail(f"{len(clock_rows)} clock-pin rows for {registers} registers")

    # Each macro counts with its fixed figure of the limits on top of the
    # leakage and pin power that its Liberty view states.
    for row in rows:
        if row["cell"] in MACROS:
            watts = fixed_mw[row["cell"]] / 1000.0
            groups["macros"] += watts
            by_unit[unit_of(row["instance"])]["macros"] += watts
            total += watts

    comparison = None
    if signoff_table is not None:
        theirs = {row["instance"]: float(row["total_w"]) for row in read_tsv(signoff_table)}
        ours = {row["instance"]: float(row["total_w"]) for row in rows}
        absent = [name for name in ours if name not in theirs]
        worst = max((abs(watts - theirs.get(name, 0.0)), name) for name, watts in ours.items())
        comparison = (sum(theirs.values()), sum(ours.values()), len(absent), worst)

    return {
        "total": total, "groups": groups, "by_unit": by_unit, "logic_parts": logic_parts,
        "logic_counts": logic_counts, "tree_domains": tree_domains, "tree_cells": len(tree),
        "registers": registers, "register_power": register_power, "macros": macros,
        "comparison": comparison,
    }


# ---------------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------------

def hold_tables(work, routed, synthesized, structure):
    # A row holds the worst path of one endpoint with every hold buffer on
    # it, and a buffer counts with the worst of its rows.
    paths = {}
    for row in read_tsv(work / "hold_paths.tsv"):
        slack_ps = float("inf") if row["slack_ps"] == "-" else float(row["slack_ps"])
        for buffer in row["buffer"].split(","):
            if buffer not in paths or slack_ps < paths[buffer][0]:
                paths[buffer] = (slack_ps, row)
    latency = {}
    for row in read_tsv(work / "clock_latency_ff.tsv"):
        if row["latency_ps"] != "-":
            latency[row["pin"].rsplit("/", 1)[0]] = float(row["latency_ps"])
    buffers = {name for name in routed.cells if is_hold_buffer(name)}
    if set(paths) != buffers:
        fail(f"{len(paths)} hold paths for {len(buffers)} hold buffers")

    classes = Counter()
    owners = {}
    owned = Counter()
    by_unit = defaultdict(Counter)
    skews = defaultdict(Counter)
    pairs = defaultdict(set)
    slack = {}
    untimed = 0
    for buffer, (slack_ps, row) in paths.items():
        start, end = row["startpoint"], row["endpoint"]
        if end == "-":
            untimed += 1
            kind = "other endpoints"
            classes[kind] += 1
            by_unit[TOP][kind] += 1
            continue
        start_cell = start.rsplit("/", 1)[0] if "/" in start else None
        end_cell, end_pin = end.rsplit("/", 1) if "/" in end else (None, end)
        end_master = routed.master(end_cell) if end_cell else None
        if start_cell is None or end_cell is None:
            kind = "ports"
        elif is_macro(end_master):
            kind = "macro inputs"
        elif is_register(end_master) and end_pin == "SI":
            kind = "scan stitch in shift"
        elif is_register(end_master) and end_pin == "D":
            kind = "register to register in func"
            points = row["path"].split(" ")
            if start in points:
                points = points[points.index(start):]
            between = []
            for point in points:
                cell = point.rsplit("/", 1)[0] if "/" in point else None
                if cell and cell not in (start_cell, end_cell) and cell not in between:
                    between.append(cell)
            others = [cell for cell in between
                      if not (is_buffer(routed.master(cell)) or is_inverter(routed.master(cell)))]
            multiplexer = structure.get(end_cell, (None, []))[0]
            copy = is_register(routed.master(start_cell)) and start_cell != end_cell
            if copy and not others:
                kind = "direct copies"
            elif copy and multiplexer is not None and others == [multiplexer]:
                # The path is a copy if it enters the multiplexer at its
                # data pin. A strobe fans out to a whole register group in
                # the synthesized netlist, a data bit to a few cells.
                entry = [point.rsplit("/", 1)[1] for point in points
                         if point.startswith(multiplexer + "/") and not point.endswith("/Y")]
                net = synthesized.pins(multiplexer).get(entry[0]) if multiplexer in synthesized.cells else None
                if net is not None and len(synthesized.loads[net]) <= STROBE_FANOUT:
                    kind = "copies through the hold multiplexer"
        else:
            kind = "other endpoints"
        classes[kind] += 1
        by_unit[unit_of(end_cell) if end_cell else TOP][kind] += 1
        slack[kind] = min(slack.get(kind, float("inf")), slack_ps)
        owners[id(row)] = (kind, row)
        owned[id(row)] += 1
        if start_cell in latency and end_cell in latency:
            skew = latency[end_cell] - latency[start_cell]
            skews[kind][bin_of(skew)] += 1
            pairs[kind].add((start_cell, end_cell))

    # Hold buffers that a repair to zero slack would still need, estimated
    # from each path's slack less the delay of its hold buffers, at the
    # mean delay of one of them.
    margin = defaultdict(lambda: [0, 0])
    for key, (kind, row) in owners.items():
        on_path = len(row["buffer"].split(","))
        delay = float(row["buffer_delay_ps"])
        bare = float(row["slack_ps"]) - delay
        needed = 0
        if bare < 0 and delay > 0:
            needed = min(owned[key], math.ceil(-bare / (delay / on_path)))
        margin[kind][0] += owned[key]
        margin[kind][1] += needed

    links, leaves = scan_links(routed, buffers, latency)
    return {
        "classes": classes, "by_unit": by_unit, "skews": skews, "pairs": pairs,
        "slack": slack, "untimed": untimed, "count": len(buffers), "links": links,
        "leaves": leaves, "margin": margin, "copies": bare_copies(routed, buffers),
    }


def bin_of(skew):
    for index, edge in enumerate(SKEW_BINS):
        if skew < edge:
            return index
    return len(SKEW_BINS)


def bin_label(index):
    if index == 0:
        return f"below {SKEW_BINS[0]}"
    if index == len(SKEW_BINS):
        return f"{SKEW_BINS[-1]} and above"
    return f"{SKEW_BINS[index - 1]} to {SKEW_BINS[index]}"


def copy_chain(routed, buffers, net):
    """Register that drives a net through buffers and inverters alone, and
    the hold buffers on the way."""
    count = 0
    cells = 0
    while net in routed.driver:
        source = routed.driver[net][0]
        source_master = routed.master(source)
        if is_register(source_master):
            return source, count, cells
        if not (is_buffer(source_master) or is_inverter(source_master)):
            return None, count, cells
        if source in buffers:
            count += 1
        else:
            cells += 1
        net = routed.pins(source)["A"]
    return None, count, cells


def bare_copies(routed, buffers):
    """Register pairs joined from QN to D by buffers and inverters alone,
    by whether both hang from one leaf clock net."""
    copies = {True: [0, 0, 0], False: [0, 0, 0]}
    for name, (master, pins) in routed.cells.items():
        if not is_register(master):
            continue
        source, count, cells = copy_chain(routed, buffers, pins["D"])
        if source is None:
            continue
        shared = routed.pins(source)["CLK"] == pins["CLK"]
        copies[shared][0] += 1
        copies[shared][1] += cells == 0
        copies[shared][2] += count
    return copies


def scan_links(routed, buffers, latency):
    """Every register-to-register scan link, with its skew and the hold
    buffers on it."""
    links = defaultdict(lambda: [0, 0])
    leaves = {True: [0, 0], False: [0, 0]}
    for name, (master, pins) in routed.cells.items():
        if not is_register(master):
            continue
        net = pins["SI"]
        count = 0
        while net in routed.driver:
            source, pin = routed.driver[net]
            source_master = routed.master(source)
            if source in buffers:
                count += 1
            if not (is_buffer(source_master) or is_inverter(source_master)):
                break
            net = routed.pins(source)["A"]
        else:
            continue
        if not is_register(routed.master(source)) or source not in latency or name not in latency:
            continue
        index = bin_of(latency[name] - latency[source])
        links[index][0] += 1
        links[index][1] += count
        shared = routed.pins(source)["CLK"] == pins["CLK"]
        leaves[shared][0] += 1
        leaves[shared][1] += count
    return links, leaves


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def table(header, rows, title=None):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [] if title is None else [title, ""]
    lines.append(rule)
    lines.append("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        cells = []
        for value, width in zip(row, widths):
            text = str(value)
            numeric = re.fullmatch(r"[-+]?[\d.]+|nan", text) is not None
            cells.append(text.rjust(width) if numeric else text.ljust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def milliwatts(watts):
    return f"{watts * 1000:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Power, register and hold-buffer tables of a routed layout.")
    parser.add_argument("--release", type=Path, required=True, help="build folder of the layout")
    parser.add_argument("--work", type=Path, required=True, help="folder for the session outputs")
    parser.add_argument("--signoff", default="release", help="sign-off run folder under build/signoff")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="read the session outputs of an earlier run")
    arguments = parser.parse_args()

    checkout = Path(__file__).resolve().parent.parent
    global SIGNOFF_RUN
    SIGNOFF_RUN = arguments.signoff
    release = arguments.release.resolve()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
    limits = (checkout / "signoff/kamacite_dnr.limits.toml").read_text()

    inputs = ["build/flow/final/kamacite_dnr.def", "build/synth/kamacite_dnr.synth.v",
              "constraints/kamacite_dnr_func.sdc"]
    inputs += [f"build/views/macros/{macro}.lib" for macro in MACROS]
    inputs += [f"rtl/{path.name}" for path in sorted((checkout / "rtl").glob("*.sv"))]
    check_inputs(release, checkout, inputs)

    if not arguments.reuse:
        run_yosys(checkout, release, work, platform)
        run_sessions(checkout, release, work, platform, arguments.threads)

    # fixed macro power of the limits, added to what Liberty states
    fixed = {}
    for macro in MACROS:
        match = re.search(rf"^macro_mw\.{macro}\s*=\s*([\d.]+)", limits, re.M)
        if match is None:
            fail(f"no macro_mw for {macro} in the limits")
        fixed[macro] = float(match.group(1))

    synthesized = Netlist(release / "synth/kamacite_dnr.synth.v")
    routed = Netlist(release / "flow/final/kamacite_dnr.v")

    rtl = RtlRegisters(work / "rtl_registers.json")
    classes, filled, agreement = register_classes(release / "synth/kamacite_dnr.registers.tsv", rtl)
    structure = hold_structure(synthesized)
    routed_structure = hold_structure(routed)

    power = power_tables(work, routed, set(synthesized.cells), routed_structure, fixed,
                         release / "signoff" / SIGNOFF_RUN / "power/instances.tsv")
    hold = hold_tables(work, routed, synthesized, routed_structure)

    output = []

    # power by group
    rows = [[group, milliwatts(power["groups"][group]), f"{100 * power['groups'][group] / power['total']:.1f}"]
            for group in POWER_GROUPS]
    rows.append(["total", milliwatts(power["total"]), "100.0"])
    output.append(table(["Group", "mW", "%"], rows, "Power by group"))

    # logic split
    rows = [[part, power["logic_counts"][part], milliwatts(power["logic_parts"][part])]
            for part in sorted(power["logic_parts"], key=lambda part: -power["logic_parts"][part])]
    output.append(table(["Logic", "Cells", "mW"], rows, "Logic by kind"))

    # power by unit
    rows = []
    for unit in UNITS + [TOP]:
        values = power["by_unit"][unit]
        rows.append([unit] + [milliwatts(values[group]) for group in POWER_GROUPS]
                    + [milliwatts(sum(values.values()))])
    rows.append(["total"] + [milliwatts(power["groups"][group]) for group in POWER_GROUPS]
                + [milliwatts(power["total"])])
    output.append(table(["Unit"] + POWER_GROUPS + ["total"], rows, "Power by unit (mW)"))

    rows = [[domain, milliwatts(watts)] for domain, watts in
            sorted(power["tree_domains"].items(), key=lambda item: -item[1])]
    output.append(table(["Below the gate of", "mW"], rows, f"Clock tree by gate ({power['tree_cells']} cells)"))

    if power["comparison"] is not None:
        theirs, ours, absent, (worst, name) = power["comparison"]
        output.append(f"Without the fixed macro power: {milliwatts(ours)} mW here, {milliwatts(theirs)} mW in the "
                      f"sign-off's instance table, {absent} instances not in it, largest difference "
                      f"{worst * 1e6:.3f} uW at {name}\n")

    # registers by unit and load class
    counts = defaultdict(Counter)
    multiplexers = Counter()
    inverters = Counter()
    strobes = defaultdict(Counter)
    clock_pins = Counter()
    rest = Counter()
    group_clock_pins = Counter()
    for instance, (load, strobe, signal) in classes.items():
        unit = unit_of(instance)
        counts[unit][load] += 1
        counts["total"][load] += 1
        if instance not in power["register_power"]:
            fail(f"no power for the register {instance}")
        clock_pin, other = power["register_power"][instance]
        clock_pins[load] += clock_pin
        rest[load] += other
        group_clock_pins[(signal, load, strobe)] += clock_pin
        multiplexer, qn_inverters = structure.get(instance, (None, []))
        if instance not in structure:
            fail(f"no register {instance} in the synthesized netlist")
        multiplexers[load] += multiplexer is not None
        inverters[load] += len(qn_inverters)
        strobes[(signal, load, strobe)][unit] += 1
    rows = [[unit] + [counts[unit][load] for load in LOAD_CLASSES] + [sum(counts[unit].values())]
            for unit in UNITS + [TOP, "total"]]
    output.append(table(["Unit"] + LOAD_CLASSES + ["total"], rows, "Registers by unit and load"))
    rows = [[load, counts["total"][load], multiplexers[load], inverters[load],
             milliwatts(clock_pins[load]), milliwatts(rest[load])] for load in LOAD_CLASSES]
    rows.append(["total", sum(counts["total"].values()), sum(multiplexers.values()), sum(inverters.values()),
                 milliwatts(sum(clock_pins.values())), milliwatts(sum(rest.values()))])
    output.append(table(["Load", "Registers", "Hold multiplexers", "QN inverters", "Clock pins mW",
                         "Rest mW"], rows, "Hold multiplexers, QN inverters and power by load"))
    groups = Counter()
    for (signal, load, strobe), units in strobes.items():
        groups[(signal, load, strobe)] = sum(units.values())
    rows = [[signal, load, bits, milliwatts(group_clock_pins[key]), strobe]
            for key, bits in groups.most_common(30) for signal, load, strobe in [key]]
    output.append(table(["Signal", "Load", "Bits", "Clock pins mW", "Enable from"], rows,
                        "Largest register groups"))
    output.append(f"Registers classified: {len(classes)}, of which {filled} by the other bits of their signal. "
                  f"Enable in both Yosys and synthesis {agreement[(True, True)]}, in neither "
                  f"{agreement[(False, False)]}, in Yosys only {agreement[(True, False)]}, in synthesis only "
                  f"{agreement[(False, True)]}\n")

    # hold buffers
    rows = [[kind, hold["classes"][kind], f"{hold['slack'].get(kind, float('nan')):.1f}"] for kind in HOLD_CLASSES]
    rows.append(["total", sum(hold["classes"].values()), ""])
    output.append(table(["Path class", "Hold buffers", "Worst slack ps"], rows, "Hold buffers by path class"))
    rows = [[unit] + [hold["by_unit"][unit][kind] for kind in HOLD_CLASSES] + [sum(hold["by_unit"][unit].values())]
            for unit in UNITS + [TOP]]
    output.append(table(["Unit"] + HOLD_CLASSES + ["total"], rows, "Hold buffers by unit of the endpoint"))
    kinds = [kind for kind in HOLD_CLASSES if hold["skews"][kind]]
    rows = [[bin_label(index)] + [hold["skews"][kind][index] for kind in kinds]
            for index in range(len(SKEW_BINS) + 1)]
    output.append(table(["Skew ps"] + kinds, rows, "Hold buffers by skew of the pair at FF"))
    rows = [[bin_label(index), hold["links"][index][0], hold["links"][index][1]]
            for index in range(len(SKEW_BINS) + 1)]
    output.append(table(["Skew ps", "Scan links", "Hold buffers"], rows, "Scan links by skew at FF"))
    rows = [[kind, hold["margin"][kind][0], hold["margin"][kind][1]] for kind in HOLD_CLASSES if hold["margin"][kind][0]]
    output.append(table(["Path class", "Hold buffers", "Needed at zero slack"], rows,
                        "Hold buffers against the repair margin (estimate)"))
    rows = [[label, hold["leaves"][shared][0], hold["leaves"][shared][1]]
            for label, shared in (("same leaf net", True), ("different leaf nets", False))]
    output.append(table(["Launch and capture clock", "Scan links", "Hold buffers"], rows, "Scan links by clock leaf"))
    rows = [[label] + hold["copies"][shared] for label, shared in (("same leaf net", True),
                                                                   ("different leaf nets", False))]
    output.append(table(["Launch and capture clock", "Direct copies", "No cell between", "Hold buffers"], rows,
                        "Direct register copies by clock leaf"))
    output.append(f"Hold buffers {hold['count']}, untimed {hold['untimed']}, register pairs "
                  + ", ".join(f"{kind} {len(hold['pairs'][kind])}" for kind in kinds) + "\n")

    text = "\n".join(output)
    (work / "tables.txt").write_text(text)
    print(text)


if __name__ == "__main__":
    main()
