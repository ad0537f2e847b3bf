#!/usr/bin/env python3
# Scan chain shift simulation
import argparse
import os
import random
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


# Trace the partition first when the top instantiates it
os.makedirs(args.build, exist_ok=True)
part_chains = {}
try:
    if args.top == "ammonite_mcc":
        tally.note("tracing the partition's chains in " + args.part_netlist)
        (part_results, _), _ = gate_sim.trace_netlist(args.part_netlist, "mcc_part", 8)
        for chain, length, inverts, error in part_results:
            if error:
                raise ValueError("partition chain %d %s" % (chain, error))
            part_chains[chain] = (length, inverts)
    tally.note("tracing %d chains of %s in %s" % (CHAINS, args.top, args.netlist))
    (results, flops), ports = gate_sim.trace_netlist(args.netlist, args.top, CHAINS, part_chains)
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
%(phase_monitors)s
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
    counting = 1'b1;
    for (int cycle = 0; cycle < STREAM; cycle++) begin
      sent[cycle] = random_words[cycle][CHAINS-1:0];
      shift(sent[cycle], seen[cycle]);
    end
    counting = 1'b0;
%(phase_checks)s    for (int chain = 0; chain < CHAINS; chain++) begin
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
phase_monitors = "  bit counting = 1'b0;\n"
phase_checks = ""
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

    # Partitions g and g+4 shift on group g's clock. Without delays the steps
    # of groups 1 and 3 are zero, so this run can tell only the phase of the
    # tap that each group shifts on: the rising edge for groups 0 and 1 and
    # the falling edge for groups 2 and 3. The timed sequence run checks the
    # steps.
    phase_monitors += "  int tap_high [8];\n  int tap_low [8];\n"
    for part in range(8):
        phase_monitors += ("  always @(posedge dut.u_part%d.clk_core) if (counting) begin if (clk_core === 1'b1) "
                           "tap_high[%d]++; else tap_low[%d]++; end\n" % (part, part, part))
    for part in range(8):
        group = part % 4
        rising = group in (0, 1)
        phase_checks += """    if (tap_%(edge)s[%(part)d] == STREAM && tap_%(other)s[%(part)d] == 0) begin
      $display("PASS partition %(part)d, group %(group)d, shifted at each %(name)s edge of the tap (%%0d)", STREAM);
    end else begin
      fail($sformatf("partition %(part)d, group %(group)d: %%0d shift edges at a high tap and %%0d at a low tap, expected %%0d at the %(name)s edge",
                     tap_high[%(part)d], tap_low[%(part)d], STREAM));
    end
""" % {"part": part, "group": group, "edge": "high" if rising else "low", "other": "low" if rising else "high",
       "name": "rising" if rising else "falling"}

text = bench % {
    "chains": CHAINS, "longest": longest, "stream": stream,
    "lengths": ", ".join(str(length) for length in lengths),
    "inverts": ", ".join(str(flag) for flag in inverts),
    "top": args.top, "connections": ",\n".join(connections),
    "random_file": os.path.abspath(random_file), "tap": tap, "enter": enter,
    "phase_monitors": phase_monitors, "phase_checks": phase_checks,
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
