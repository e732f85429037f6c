#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : scan chain tracing and shift simulation
# ===========================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

SCAN_FLOP   = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER      = re.compile(r"^(BUFx|HB)\w+_ASAP7_75t_\w+$")
INVERTER    = re.compile(r"^(INVx|CKINVDCx)\w+_ASAP7_75t_\w+$")
CLOCK_GATE  = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")

CLOCK_PORTS  = ("clk", "cfg_clk")
COMPARED     = 128
SPARE_PREFIX = "spare_"


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------

def canonical(tokens):
    """One net name from its tokens, with escaped names unescaped."""
    return "".join(token[1:] if token.startswith("\\") else token for token in tokens)


class Netlist:
    def __init__(self, path, top):
        self.masters = {}
        self.pins    = {}
        self.ports   = {}
        self.alias   = {}
        self.loads   = defaultdict(list)
        self.driver  = {}
        self.read(path, top)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first

    def read(self, path, top):
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)

        inside    = False
        found     = False
        statement = []
        for token in tokens:
            if not inside:
                if token == "module":
                    statement = ["module"]
                elif statement and statement[0] == "module":
                    statement.append(token)
                    if len(statement) == 2:
                        inside = canonical([token]) == top
                        found  = found or inside
                        if not inside:
                            statement = []
                continue
            if token == "endmodule":
                inside    = False
                statement = []
                continue
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)

        if not found:
            raise NetlistError(f"module {top} is not in {path}")

        for instance, connections in self.pins.items():
            for pin, net in connections.items():
                self.loads[self.find(net)].append((instance, pin))

    def statement(self, words):
        if not words or words[0] == "module":
            return
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            self.declaration(keyword, words[1:])
        elif keyword in ("wire", "tri", "supply0", "supply1", "reg"):
            return
        elif keyword == "assign":
            split = words.index("=")
            self.join(canonical(words[1:split]), canonical(words[split + 1:]))
        else:
            self.instance(words)

    def declaration(self, direction, words):
        width = None
        if words and words[0] == "[":
            close = words.index("]")
            high, low = int(words[1]), int(words[3])
            width = (min(high, low), max(high, low))
            words = words[close + 1:]
        for name in words:
            if name == ",":
                continue
            name = canonical([name])
            if width:
                for bit in range(width[0], width[1] + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def instance(self, words):
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise NetlistError("unparsed statement: " + " ".join(words[:12]))
        master, name = words[0], canonical([words[1]])
        connections = {}
        body  = words[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError(f"instance {name}: positional or unparsed pins")
            pin   = body[index + 1]
            depth = 0
            start = index + 3
            index = start
            while depth > 0 or body[index] != ")":
                depth += {"(": 1, ")": -1}.get(body[index], 0)
                index += 1
            net = canonical(body[start:index])
            if net:
                connections[pin] = net
            index += 1
        self.masters[name] = master
        self.pins[name]    = connections

    def index_drivers(self):
        for instance, connections in self.pins.items():
            output = output_pin(self.masters[instance])
            if output and output in connections:
                self.driver[self.find(connections[output])] = instance


def output_pin(master):
    if SCAN_FLOP.match(master):
        return "QN"
    if BUFFER.match(master) or INVERTER.match(master):
        return "Y"
    if CLOCK_GATE.match(master):
        return "GCLK"
    return None


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

def next_stages(netlist, net, scan_out):
    """Scan inputs and the scan output reached from a net through buffers and inverters."""
    reached = []
    pending = [(netlist.find(net), 0)]
    seen    = set()
    while pending:
        current, inverters = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == netlist.find(scan_out):
            reached.append(("port", scan_out, inverters))
        for instance, pin in netlist.loads.get(current, []):
            master = netlist.masters[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                reached.append(("flop", instance, inverters))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = netlist.pins[instance].get("Y")
                if output:
                    step = 1 if INVERTER.match(master) else 0
                    pending.append((netlist.find(output), inverters + step))
    return reached


def clock_root(netlist, net, cache):
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    path    = []
    current = netlist.find(net)
    while True:
        if current in cache:
            root = cache[current]
            break
        path.append(current)
        if current in CLOCK_PORTS:
            root = current
            break
        instance = netlist.driver.get(current)
        if instance is None:
            root = None
            break
        master = netlist.masters[instance]
        if CLOCK_GATE.match(master):
            current = netlist.find(netlist.pins[instance].get("CLK", ""))
        elif BUFFER.match(master) or INVERTER.match(master):
            current = netlist.find(netlist.pins[instance].get("A", ""))
        else:
            root = None
            break
    for net_on_path in path:
        cache[net_on_path] = root
    return root


def trace_chain(netlist, chain, clock_cache):
    scan_in  = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    flops     = []
    inverters = 0
    net       = scan_in
    visited   = set()
    while True:
        reached = next_stages(netlist, net, scan_out)
        if len(reached) != 1:
            where = flops[-1] if flops else scan_in
            names = ", ".join(name for _, name, _ in reached[:4]) or "nothing"
            raise NetlistError(f"chain {chain} breaks after {len(flops)} flip-flops at {where}: it reaches {names}")
        kind, name, step = reached[0]
        inverters += step
        if kind == "port":
            break
        if name in visited:
            raise NetlistError(f"chain {chain} loops back to {name}")
        visited.add(name)
        flops.append(name)
        net = netlist.pins[name].get("QN")
        if net is None:
            raise NetlistError(f"chain {chain}: {name} has no QN connection")

    roots = {clock_root(netlist, netlist.pins[flop].get("CLK", ""), clock_cache) for flop in flops}
    if len(roots) != 1 or None in roots:
        listed = ", ".join(sorted(str(root) for root in roots))
        raise NetlistError(f"chain {chain} is clocked from {listed}, not from one clock port")

    return {
        "chain":     chain,
        "clock":     roots.pop(),
        "length":    len(flops),
        "inverters": inverters,
        "inverted":  (len(flops) + inverters) % 2 == 1,
        "first":     flops[0] if flops else "",
        "last":      flops[-1] if flops else "",
        "flops":     flops,
    }


# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------

TESTBENCH = """\
// Generated by scripts/scan_shift.py from {netlist}, do not edit.

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS   = {count};
  localparam int COMPARED = {compared};

  localparam int CHAIN       [CHAINS] = '{{{chains}}};
  localparam int LENGTH      [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED    [CHAINS] = '{{{inverted}}};
  localparam bit ON_CFG_CLK  [CHAINS] = '{{{on_cfg_clk}}};

  logic        clk          = 1'b0;
  logic        cfg_clk      = 1'b0;
  logic [8:0]  scan_in      = '0;
  logic [8:0]  scan_out;
  logic        in_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic        ring_out;

  kamacite_dnr dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (1'b1),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .in_data      (64'd0),
    .out_valid    (out_valid),
    .out_ready    (1'b0),
    .out_data     (out_data),
    .ring_in      (1'b0),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .ring_out     (ring_out),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // both clocks at the 100 MHz shift rate, cfg_clk 2.5 ns behind
  initial begin
    #5.0;
    forever begin
      clk = 1'b1;
      #5.0;
      clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    #7.5;
    forever begin
      cfg_clk = 1'b1;
      #5.0;
      cfg_clk = 1'b0;
      #5.0;
    end
  end

  int failed [CHAINS];
  bit done   [CHAINS];

  // In cycle n the pattern bit n is driven, and scan_out must show bit
  // n - LENGTH, inverted where the chain has an odd number of inversions.
  for (genvar index = 0; index < CHAINS; index++) begin : g_chain
    wire shift_clock = ON_CFG_CLK[index] ? cfg_clk : clk;

    initial begin
      bit pattern [$];
      bit value;
      bit expected;

      failed[index] = 0;
      for (int cycle = 0; cycle < LENGTH[index] + COMPARED; cycle++) begin
        if (cycle > 0)
          @(negedge shift_clock);
        if (cycle >= LENGTH[index]) begin
          expected = pattern[cycle - LENGTH[index]] ^ INVERTED[index];
          if (scan_out[CHAIN[index]] !== expected) begin
            failed[index]++;
            if (failed[index] <= 3)
              $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b",
                       CHAIN[index], cycle, scan_out[CHAIN[index]], expected);
          end
        end
        value = 1'($urandom_range(1));
        pattern.push_back(value);
        scan_in[CHAIN[index]] = value;
      end
      done[index] = 1'b1;
    end
  end

  initial begin
    int broken;

    for (int index = 0; index < CHAINS; index++)
      wait (done[index]);

    broken = 0;
    for (int index = 0; index < CHAINS; index++) begin
      $display("SCAN chain %0d %s %0d flip-flops%s: %s",
               CHAIN[index], ON_CFG_CLK[index] ? "cfg_clk" : "clk", LENGTH[index],
               INVERTED[index] ? ", inverted" : "",
               failed[index] == 0 ? "flushed" : $sformatf("%0d of %0d bits wrong", failed[index], COMPARED));
      if (failed[index] != 0)
        broken++;
    end
    if (broken != 0)
      $error("SCAN FAIL: %0d of %0d chains do not flush", broken, CHAINS);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
"""


def write_testbench(path, netlist_path, chains):
    def listed(values):
        return ", ".join(str(value) for value in values)

    path.write_text(TESTBENCH.format(
        netlist    = netlist_path,
        count      = len(chains),
        compared   = COMPARED,
        chains     = listed(chain["chain"] for chain in chains),
        lengths    = listed(chain["length"] for chain in chains),
        inverted   = listed(int(chain["inverted"]) for chain in chains),
        on_cfg_clk = listed(int(chain["clock"] == "cfg_clk") for chain in chains),
    ))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist and write their shift simulation.")
    parser.add_argument("netlist", help="stitched gate netlist")
    parser.add_argument("--top", default="kamacite_dnr", help="top module")
    parser.add_argument("--out", required=True, help="folder for the testbench and the chain report")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"scan_shift: cannot read {arguments.netlist}: {error}", file=sys.stderr)
        return 1
    netlist.index_drivers()

    chain_count = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    if chain_count == 0 or chain_count != sum(1 for port in netlist.ports if port.startswith("scan_out[")):
        print("scan_shift: scan_in and scan_out ports are missing or differ in width", file=sys.stderr)
        return 1

    # trace every chain
    chains   = []
    problems = []
    cache    = {}
    for index in range(chain_count):
        try:
            chains.append(trace_chain(netlist, index, cache))
        except NetlistError as error:
            problems.append(str(error))

    # Spare flip-flops are tied off and belong to no chain, so they are left
    # out by name. Any other scan flip-flop off every chain still fails.
    chained   = {flop for chain in chains for flop in chain["flops"]}
    spares    = sum(1 for name, master in netlist.masters.items()
                    if SCAN_FLOP.match(master) and name.startswith(SPARE_PREFIX))
    unchained = sorted(name for name, master in netlist.masters.items()
                       if SCAN_FLOP.match(master) and name not in chained and not name.startswith(SPARE_PREFIX))
    if unchained and not problems:
        problems.append(f"{len(unchained)} scan flip-flops are on no chain, for example {unchained[0]}")

    # chain report
    lines = [f"{'chain':<6} {'clock':<8} {'length':>7} {'inverters':>9} {'out':<9} first / last"]
    for chain in chains:
        lines.append(f"{chain['chain']:<6} {chain['clock']:<8} {chain['length']:>7} {chain['inverters']:>9} "
                     f"{'inverted' if chain['inverted'] else 'true':<9} {chain['first']} / {chain['last']}")
    lines.append(f"scan flip-flops: {len(chained) + len(unchained)}, chained: {len(chained)}, "
                 f"spares left out: {spares}")
    lines += [f"ERROR {problem}" for problem in problems]
    (out / "chains.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if chains:
        write_testbench(out / "scan_shift_tb.sv", arguments.netlist, chains)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
