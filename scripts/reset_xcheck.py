#!/usr/bin/env python3
# Four-state check of the control outputs after reset
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", default="build/ammonite_mcc/final/ammonite_mcc.v")
parser.add_argument("--part-netlist", default="build/mcc_part/final/mcc_part.v")
parser.add_argument("--part-reset-cycles", type=int, default=1,
                    help="cycles of rst_n at the partition's pin")
parser.add_argument("--build", default="build/own_sims/reset_xcheck")
parser.add_argument("--only", choices=["top", "part"], default=None)
args = parser.parse_args()

tally = gate_sim.Tally("reset_xcheck")


def module_ports(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + top + r"\b", text)
    if not start:
        raise ValueError("module %s not found in %s" % (top, path))
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, name.strip()))
    return ports


def connections(ports, driven):
    lines = []
    for direction, name in ports:
        if name in driven or direction == "output":
            lines.append("    .%s (%s)" % (name, name))
        else:
            lines.append("    .%s ('0)" % name)
    return ",\n".join(lines)


# Report each watched output by name, from counters the benches keep
WATCH = """
  task automatic watch_report(input string name, input int samples, input int unknown, input realtime first);
    if (samples == 0) begin
      $display("FAIL %s never sampled", name);
    end else if (unknown == 0) begin
      $display("PASS %s known in all %0d samples after reset", name, samples);
    end else begin
      $display("FAIL %s unknown in %0d of %0d samples, first at %0.3f ns", name, unknown, samples, first);
    end
  endtask
"""

TOP_BENCH = """`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam logic [31:0] IDCODE_VALUE = 32'h10000001;
  localparam int CORE_WATCH = 256;
  localparam int APB_WATCH = 32;
  localparam int CORE_OUTPUTS = 6;

  logic         clk_core = 1'b0;
  logic         pclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          in_ready;
  wire          coef_valid;
  wire  [127:0] coef_data;
  wire          coef_last;
  wire          pilot_strobe;
  wire          pilot_hadamard;
  wire  [5:0]   pilot_index;
  wire          tdo;
  wire  [31:0]  scan_out;

  ammonite_mcc dut (
%(connections)s
  );

  // Clocks run from the start
  always #0.4715 clk_core = ~clk_core;
  always #5 pclk = ~pclk;
  always #20 tck = ~tck;

  task automatic fail(input string message);
    $display("FAIL %%s", message);
  endtask

  `include "apb_driver.svh"
  `include "tap_driver.svh"
%(watch)s
  string core_names [CORE_OUTPUTS] = '{"in_ready", "coef_valid", "coef_last", "pilot_strobe", "pilot_hadamard", "pilot_index"};
  bit core_watch = 0;
  bit core_in_reset = 0;
  bit apb_watch = 0;
  int core_samples = 0;
  int core_unknown [CORE_OUTPUTS];
  realtime core_first [CORE_OUTPUTS];
  int reset_samples = 0;
  int reset_open = 0;
  int apb_samples = 0;
  int apb_unknown [2];
  realtime apb_first [2];
  logic [CORE_OUTPUTS-1:0][5:0] core_values;

  // Sample the core's outputs before each rising edge
  always @(negedge clk_core) begin
    core_values = {6'(in_ready), 6'(coef_valid), 6'(coef_last), 6'(pilot_strobe), 6'(pilot_hadamard), pilot_index};
    if (core_in_reset) begin
      reset_samples++;
      if (in_ready !== 1'b0 || coef_valid !== 1'b0) begin
        reset_open++;
      end
    end
    if (core_watch) begin
      core_samples++;
      for (int output_index = 0; output_index < CORE_OUTPUTS; output_index++) begin
        if ($isunknown(core_values[CORE_OUTPUTS - 1 - output_index])) begin
          if (core_unknown[output_index] == 0) begin
            core_first[output_index] = $realtime;
          end
          core_unknown[output_index]++;
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_watch) begin
      apb_samples++;
      if ($isunknown(apb_pready)) begin
        if (apb_unknown[0] == 0) apb_first[0] = $realtime;
        apb_unknown[0]++;
      end
      if ($isunknown(apb_pslverr)) begin
        if (apb_unknown[1] == 0) apb_first[1] = $realtime;
        apb_unknown[1]++;
      end
    end
  end

  initial begin
    logic [3:0] captured;
    logic [63:0] shifted;
    logic [31:0] data;
    realtime released;

    // Every register starts unknown, with the resets released
    #7;
    $display("NOTE asserting rst_n for 16 clk_core cycles, presetn for 4 pclk cycles, trst_n for 40 ns");
    fork
      begin
        @(negedge clk_core) rst_n = 1'b0;
        @(posedge clk_core);
        core_in_reset = 1;
        repeat (15) @(posedge clk_core);
        @(negedge clk_core) rst_n = 1'b1;
        core_in_reset = 0;
      end
      begin
        @(negedge pclk) presetn = 1'b0;
        repeat (4) @(posedge pclk);
        @(negedge pclk) presetn = 1'b1;
      end
      begin
        trst_n = 1'b0;
        #40 trst_n = 1'b1;
      end
    join
    released = $realtime;

    // Leave the synchronizers and reset copies their cycles, then watch
    repeat (32) @(posedge clk_core);
    core_watch = 1;
    apb_watch = 1;
    fork
      begin
        repeat (CORE_WATCH) @(posedge clk_core);
        core_watch = 0;
      end
      begin
        repeat (APB_WATCH) @(posedge pclk);
        apb_watch = 0;
      end
    join
    if (reset_samples == 15 && reset_open == 0) begin
      $display("PASS in_ready and coef_valid low in all %%0d samples of the core reset", reset_samples);
    end else begin
      fail($sformatf("in_ready or coef_valid not low in %%0d of %%0d samples of the core reset", reset_open, reset_samples));
    end
    for (int output_index = 0; output_index < CORE_OUTPUTS; output_index++) begin
      watch_report(core_names[output_index], core_samples, core_unknown[output_index], core_first[output_index]);
    end
    watch_report("apb_pready", apb_samples, apb_unknown[0], apb_first[0]);
    watch_report("apb_pslverr", apb_samples, apb_unknown[1], apb_first[1]);

    // trst_n alone left the TAP in Test-Logic-Reset with IDCODE selected
    tap_idle(1);
    tap_shift_dr(32, 64'h0, shifted);
    if (!$isunknown(shifted[31:0]) && shifted[31:0] === IDCODE_VALUE) begin
      $display("PASS tdo known while shifting IDCODE after trst_n alone (%%08h)", shifted[31:0]);
    end else begin
      fail($sformatf("tdo while shifting IDCODE after trst_n alone gave %%08h", shifted[31:0]));
    end
    tap_shift_ir(4'b1111, captured);
    if (captured === 4'b0001) begin
      $display("PASS tdo known while shifting the instruction register (%%b)", captured);
    end else begin
      fail($sformatf("tdo while shifting the instruction register gave %%b", captured));
    end

    // The register file answers once out of reset
    apb_read(12'h000, data);
    if (data === 32'h4D430100) begin
      $display("PASS APB read of ID after presetn gave %%08h", data);
    end else begin
      fail($sformatf("APB read of ID after presetn gave %%08h", data));
    end
    $display("BENCH DONE");
    $finish;
  end

endmodule
"""

PART_BENCH = """`timescale 1ns/1ps
module reset_xcheck_part_tb;

  localparam int WATCH = 256;
  localparam int OUTPUTS = 8;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  wire  sts_idle;
  wire  sts_solving;
  wire  sts_overflow;
  wire  smp_ready;
  wire  rd_ready;
  wire  rd_valid;
  wire  bist_done;
  wire  bist_fail;
  wire  [63:0] rd_data;
  wire  [7:0] scan_out;

  mcc_part dut (
%(connections)s
  );

  always #0.4715 clk_core = ~clk_core;
%(watch)s
  string names [OUTPUTS] = '{"sts_idle", "sts_solving", "sts_overflow", "smp_ready", "rd_ready", "rd_valid", "bist_done", "bist_fail"};
  bit watching = 0;
  int samples = 0;
  int unknown [OUTPUTS];
  realtime first [OUTPUTS];
  logic [OUTPUTS-1:0] values;

  always @(negedge clk_core) begin
    values = {sts_idle, sts_solving, sts_overflow, smp_ready, rd_ready, rd_valid, bist_done, bist_fail};
    if (watching) begin
      samples++;
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if ($isunknown(values[OUTPUTS - 1 - output_index])) begin
          if (unknown[output_index] == 0) begin
            first[output_index] = $realtime;
          end
          unknown[output_index]++;
        end
      end
    end
  end

  initial begin
    // Every register starts unknown
    repeat (4) @(posedge clk_core);
    $display("NOTE asserting rst_n at the partition pin for %(cycles)d cycles");
    @(negedge clk_core) rst_n = 1'b0;
    repeat (%(cycles)d) @(posedge clk_core);
    @(negedge clk_core) rst_n = 1'b1;

    // The pin register and the reset copies take three edges
    repeat (8) @(posedge clk_core);
    watching = 1;
    repeat (WATCH) @(posedge clk_core);
    watching = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      watch_report(names[output_index], samples, unknown[output_index], first[output_index]);
    end
    $display("BENCH DONE");
    $finish;
  end

endmodule
"""

os.makedirs(args.build, exist_ok=True)

# Top netlist with the partitions as RTL, as sign-off simulates a top
if args.only in (None, "top"):
    tally.note("top netlist " + args.top_netlist)
    if not os.path.isfile(args.top_netlist):
        tally.check(False, "top netlist %s exists" % args.top_netlist)
    else:
        netlist = gate_sim.copy_netlist(args.top_netlist, os.path.join(args.build, "top", "ammonite_mcc.v"))
        driven = {"clk_core", "pclk", "tck", "rst_n", "presetn", "trst_n", "tms", "tdi", "apb_psel",
                  "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"}
        text = TOP_BENCH % {"connections": connections(module_ports(netlist, "ammonite_mcc"), driven),
                            "watch": WATCH}
        bench = os.path.join(args.build, "top", "reset_xcheck_tb.sv")
        open(bench, "w").write(text)
        part_rtl = sorted(glob.glob("rtl/lib/*.sv")) + sorted(glob.glob("rtl/part/*.sv"))
        sources = (["+incdir+tb"] + gate_sim.cell_models() + gate_sim.macro_models() + part_rtl
                   + [netlist, bench])
        tally.note("simulating the top netlist from an unknown state")
        status, output, seconds = gate_sim.simulate("reset_xcheck_tb", sources,
                                                    os.path.join(args.build, "top", "sim.log"), gates=True)
        tally.note("simulation took %.0f s, log %s" % (seconds, os.path.join(args.build, "top", "sim.log")))
        gate_sim.read_bench(tally, status, output, "ammonite_mcc")

# Partition netlist alone
if args.only in (None, "part"):
    tally.note("partition netlist " + args.part_netlist)
    if not os.path.isfile(args.part_netlist):
        tally.check(False, "partition netlist %s exists" % args.part_netlist)
    else:
        netlist = gate_sim.copy_netlist(args.part_netlist, os.path.join(args.build, "part", "mcc_part.v"))
        driven = {"clk_core", "rst_n"}
        text = PART_BENCH % {"connections": connections(module_ports(netlist, "mcc_part"), driven),
                             "watch": WATCH, "cycles": args.part_reset_cycles}
        bench = os.path.join(args.build, "part", "reset_xcheck_part_tb.sv")
        open(bench, "w").write(text)
        sources = gate_sim.cell_models() + gate_sim.macro_models() + [netlist, bench]
        tally.note("simulating the partition netlist from an unknown state")
        status, output, seconds = gate_sim.simulate("reset_xcheck_part_tb", sources,
                                                    os.path.join(args.build, "part", "sim.log"), gates=True)
        tally.note("simulation took %.0f s, log %s" % (seconds, os.path.join(args.build, "part", "sim.log")))
        gate_sim.read_bench(tally, status, output, "mcc_part")

tally.finish()
