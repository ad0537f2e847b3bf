#!/usr/bin/env python3
# Scan chain shift simulation
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/mcc_part/final/mcc_part.v")
parser.add_argument("--top", default="mcc_part", choices=["mcc_part", "ammonite_mcc"])
parser.add_argument("--part-netlist", default="build/mcc_part/final/mcc_part.v",
                    help="partition netlist that a top netlist instantiates")
parser.add_argument("--build", default="build/own_sims/scan_shift")
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

tally = gate_sim.Tally("scan_shift_sim")
CHAINS = {"mcc_part": 8, "ammonite_mcc": 32}[args.top]
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINVDC)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|[{}(),.;=]|\S")


# Split a module's text into ports, instances and assignments
def parse_module(text, name):
    start = re.search(r"\bmodule\s+" + re.escape(name) + r"\b", text)
    if not start:
        raise ValueError("module %s not found" % name)
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    instances = []
    assigns = []
    for statement in split_statements(body):
        tokens = [re.sub(r"\s+", "", token) if not token.startswith("\\") else token
                  for token in TOKEN.findall(statement)]
        if not tokens:
            continue
        if tokens[0] in ("input", "output", "inout"):
            width = 1
            low = 0
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            if match.group(2):
                width = int(match.group(2)) - int(match.group(3)) + 1
                low = int(match.group(3))
            for port in match.group(4).split(","):
                ports[port.strip()] = (match.group(1), width, low)
        elif tokens[0] == "assign":
            assigns.append((tokens[1], tokens[3]))
        elif tokens[0] in ("wire", "reg", "supply0", "supply1"):
            continue
        elif len(tokens) > 3 and tokens[2] == "(":
            instances.append((tokens[0], tokens[1], parse_pins(tokens[3:])))
    return ports, instances, assigns


def split_statements(body):
    statement = []
    for token in re.findall(r"\\\S+\s|[^;\\]+|;|\\", body):
        if token == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(token)


# Read .PIN(net) pairs, with each concatenation as its list of bits, most significant first
def parse_pins(tokens):
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
            pin = tokens[index + 1]
            index += 3
            bits = []
            depth = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token == ")" and depth == 0:
                    break
                elif token != ",":
                    bits.append(token.strip())
                index += 1
            pins[pin] = bits
        index += 1
    return pins


# Follow each chain from its scan_in bit through buffers, inverters, flip-flops and lockup latches
def trace_chains(ports, instances, assigns, part_chains, chains):
    loads = {}
    for cell, name, pins in instances:
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                loads.setdefault(net, []).append((cell, name, pin, position, len(bits), pins))
    for target, source in assigns:
        loads.setdefault(source, []).append(("assign", target, "A", 0, 1, {"Y": [target]}))
    flops = sum(1 for cell, _, _ in instances if cell.startswith("SDFH"))

    results = []
    for chain in range(chains):
        net = "scan_in[%d]" % chain
        length = 0
        inverts = False
        visited = set()
        error = None
        while True:
            if net == "scan_out[%d]" % chain:
                break
            if net.startswith("scan_out["):
                error = "reaches " + net
                break
            if net in visited:
                error = "loop at net " + net
                break
            visited.add(net)
            steps = scan_steps(net, loads, part_chains)
            if not steps:
                error = "ends at net %s after %d flip-flops" % (net, length)
                break
            if len(steps) > 1:
                error = "forks at net %s into %s" % (net, ", ".join(step[3] for step in steps))
                break
            next_net, added, flips, _ = steps[0]
            length += added
            inverts ^= flips
            net = next_net
        results.append((chain, length, inverts, error))
    return results, flops


# Find the scan successors of one net, each with its next net, flip-flops passed and inversion
def scan_steps(net, loads, part_chains):
    steps = []
    frontier = [(net, False)]
    seen = set()
    while frontier:
        current, flips = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, name, pin, position, width, pins in loads.get(current, []):
            if cell == "assign" or BUFFERS.match(cell) and pin == "A":
                frontier.append((pins["Y"][0], flips))
            elif INVERTERS.match(cell) and pin == "A":
                frontier.append((pins["Y"][0], not flips))
            elif cell.startswith("SDFH") and pin == "SI":
                steps.append((pins["QN"][0], 1, not flips, name))
            elif cell.startswith("DLL") and pin == "D":
                steps.append((pins["Q"][0], 0, flips, name))
            elif cell == "mcc_part" and pin == "scan_in":
                bit = width - 1 - position
                length, inverts = part_chains[bit]
                out_bits = pins["scan_out"]
                steps.append((out_bits[len(out_bits) - 1 - bit], length, flips ^ inverts, name))
        if current.startswith("scan_out[") and current != net:
            steps.append((current, 0, flips, current))
    return steps


def trace_netlist(path, top, chains, part_chains=None):
    text = open(path).read()
    ports, instances, assigns = parse_module(text, top)
    return trace_chains(ports, instances, assigns, part_chains or {}, chains), ports


# Trace the partition first when the top instantiates it
os.makedirs(args.build, exist_ok=True)
part_chains = {}
try:
    if args.top == "ammonite_mcc":
        tally.note("tracing the partition's chains in " + args.part_netlist)
        (part_results, _), _ = trace_netlist(args.part_netlist, "mcc_part", 8)
        for chain, length, inverts, error in part_results:
            if error:
                raise ValueError("partition chain %d %s" % (chain, error))
            part_chains[chain] = (length, inverts)
    tally.note("tracing %d chains of %s in %s" % (CHAINS, args.top, args.netlist))
    (results, flops), ports = trace_netlist(args.netlist, args.top, CHAINS, part_chains)
except (OSError, ValueError) as error:
    tally.check(False, "netlist read: %s" % error)
    tally.finish()

traced = 0
for chain, length, inverts, error in results:
    if tally.check(error is None, "chain %d traced from scan_in[%d] to scan_out[%d]%s"
                   % (chain, chain, chain, ": " + error if error else ", %d flip-flops, %s"
                      % (length, "inverting" if inverts else "not inverting"))):
        traced += length
if args.top == "mcc_part":
    tally.check(traced == flops, "every scan flip-flop is on a chain (%d on chains of %d)" % (traced, flops))
if any(error for _, _, _, error in results):
    tally.note("simulation not run, since a chain did not trace")
    tally.finish()

# Check that the chains of a group are balanced
for group in [range(first, first + 8) for first in range(0, CHAINS, 8)]:
    group_lengths = [results[chain][1] for chain in group]
    tally.check(max(group_lengths) - min(group_lengths) <= 1,
                "chains %d to %d balanced within one flip-flop (%d to %d)"
                % (group[0], group[-1], min(group_lengths), max(group_lengths)))

# Write a bench that flushes, walks a one and shifts a random stream
lengths = [length for _, length, _, _ in results]
inverts = [int(flag) for _, _, flag, _ in results]
longest = max(lengths)
rng = random.Random(args.seed)
stream = 2 * longest + 64
random_bits = [[rng.randint(0, 1) for _ in range(stream)] for _ in range(CHAINS)]
random_file = os.path.join(args.build, "random.hex")
with open(random_file, "w") as handle:
    for cycle in range(stream):
        word = sum(random_bits[chain][cycle] << chain for chain in range(CHAINS))
        handle.write("%08x\n" % word)

connections = []
for port, (direction, width, low) in ports.items():
    if port in ("scan_in", "scan_out", "scan_en", "clk_core"):
        connections.append("    .%s (%s)" % (port, port))
    elif port == "test_mode":
        connections.append("    .test_mode (1'b1)")
    elif port in ("trst_n", "tck", "tms", "tdi", "tdo"):
        connections.append("    .%s (%s)" % (port, port))
    elif direction == "input":
        connections.append("    .%s ('0)" % port)
    else:
        connections.append("    .%s ()" % port)

bench = """`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = %(chains)d;
  localparam int LONGEST = %(longest)d;
  localparam int STREAM = %(stream)d;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam bit INVERTS [CHAINS] = '{%(inverts)s};

  logic clk_core = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  wire  tdo;
  logic [31:0] random_words [STREAM];
  logic [CHAINS-1:0] sent [STREAM];
  logic [CHAINS-1:0] seen [STREAM];

  %(top)s dut (
%(connections)s
  );

  task automatic fail(input string message);
    $display("FAIL %%s", message);
  endtask

  // Shift one bit into every chain. Data changes a quarter period into the
  // cycle and scan_out is sampled just before, so every group's edge of the
  // cycle, on either phase of the tap, has passed.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sample);
    #2.5 scan_in = bits;
    #2.5 clk_core = 1'b1;
    #5 clk_core = 1'b0;
    #2 sample = scan_out;
    #0.5;
  endtask
%(tap)s
  initial begin
    logic [CHAINS-1:0] sample;
    int first_one [CHAINS];
    int ones [CHAINS];
    int wrong [CHAINS];
    int unknown [CHAINS];
    int start;
    $readmemh("%(random_file)s", random_words);
%(enter)s
    // Hold the clock low around the rise of scan_en
    #15 scan_en = 1'b1;
    #15;

    // Flush with zeros, then walk a one through every chain
    for (int cycle = 0; cycle < LONGEST + 8; cycle++) begin
      shift('0, sample);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_one[chain] = -1;
      ones[chain] = 0;
      unknown[chain] = 0;
    end
    for (int cycle = 0; cycle < LONGEST + 16; cycle++) begin
      shift(cycle == 0 ? '1 : '0, sample);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(sample[chain])) begin
          unknown[chain]++;
        end else if ((sample[chain] ^ INVERTS[chain]) == 1'b1) begin
          ones[chain]++;
          if (first_one[chain] < 0) begin
            first_one[chain] = cycle;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (unknown[chain] == 0 && ones[chain] == 1 && first_one[chain] == LENGTH[chain] - 1) begin
        $display("PASS chain %%0d walking one left after %%0d flip-flops", chain, LENGTH[chain]);
      end else begin
        fail($sformatf("chain %%0d walking one: %%0d ones, first after %%0d flip-flops, %%0d unknown samples, expected one after %%0d",
                       chain, ones[chain], first_one[chain] + 1, unknown[chain], LENGTH[chain]));
      end
    end

    // Shift the random stream and compare each chain's output with its input
    for (int cycle = 0; cycle < STREAM; cycle++) begin
      sent[cycle] = random_words[cycle][CHAINS-1:0];
      shift(sent[cycle], seen[cycle]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      start = LENGTH[chain] - 1;
      for (int cycle = start; cycle < STREAM; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - start][chain] ^ INVERTS[chain])) begin
          wrong[chain]++;
        end
      end
      if (wrong[chain] == 0) begin
        $display("PASS chain %%0d random stream of %%0d bits, %%s", chain, STREAM - start,
                 INVERTS[chain] ? "inverted" : "true");
      end else begin
        fail($sformatf("chain %%0d random stream: %%0d of %%0d bits wrong", chain, wrong[chain], STREAM - start));
      end
    end
    $display("BENCH DONE");
    $finish;
  end

endmodule
"""

# A chip chain shifts only with SCAN loaded in the TAP
tap = ""
enter = "    #1;\n"
if args.top == "ammonite_mcc":
    tap = """
  localparam logic [31:0] IDCODE_VALUE = 32'h10000001;

  always #20 tck = ~tck;

  `include "tap_driver.svh"
"""
    enter = """    #100 trst_n = 1'b1;
    tap_reset_by_tms();
    tap_load(4'b0010);
    $display("NOTE SCAN loaded");
"""

text = bench % {
    "chains": CHAINS, "longest": longest, "stream": stream,
    "lengths": ", ".join(str(length) for length in lengths),
    "inverts": ", ".join(str(flag) for flag in inverts),
    "top": args.top, "connections": ",\n".join(connections),
    "random_file": os.path.abspath(random_file), "tap": tap, "enter": enter,
}
bench_file = os.path.join(args.build, "scan_shift_tb.sv")
open(bench_file, "w").write(text)

# Simulate the netlist copy from an unknown state
netlist = gate_sim.copy_netlist(args.netlist, os.path.join(args.build, args.top + ".v"))
sources = gate_sim.cell_models() + gate_sim.macro_models() + [netlist]
if args.top == "ammonite_mcc":
    sources = ["+incdir+tb"] + sources + [gate_sim.copy_netlist(args.part_netlist, os.path.join(args.build, "mcc_part.v"))]
sources.append(bench_file)
tally.note("simulating %d chains, %d shifts" % (CHAINS, 2 * longest + 24 + stream))
status, output, seconds = gate_sim.simulate("scan_shift_tb", sources, os.path.join(args.build, "sim.log"), gates=True)
tally.note("simulation took %.0f s, log %s" % (seconds, os.path.join(args.build, "sim.log")))
gate_sim.read_bench(tally, status, output, args.top)
tally.finish()
