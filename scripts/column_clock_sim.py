#!/usr/bin/env python3
# Column clock mux edges through shift, capture and shift
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

parser = argparse.ArgumentParser()
parser.add_argument("--column-clock", default="rtl/top/column_clock.sv")
parser.add_argument("--build", default="build/own_sims/column_clock")
parser.add_argument("--shifts", type=int, default=16)
args = parser.parse_args()

tally = gate_sim.Tally("column_clock_sim")

# Delay of one step at each corner, from the routed rising edge of the 30
# pairs of a delay cell and an inverter. Each delay cell takes its pair's
# share and the inverters stay untimed. The untimed run takes the kit's
# zero-delay model as it stands.
STAGES = 30
CORNERS = [("untimed", None), ("FF", 1.65), ("TT", 2.34), ("SS", 3.59)]

BENCH = """`timescale 1ns/1ps
module column_clock_tb;

  localparam real PERIOD = 10.0;
  localparam real FUNCTIONAL_PERIOD = 0.943;
  localparam int SHIFTS = %(shifts)d;
  localparam real STEP = %(step).4f;
  localparam int MUXES = 5;
  localparam int PHASES = 9;

  logic tap = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire [MUXES-1:0] clk;
  int phase = 0;
  int edges [MUXES][PHASES];
  realtime shift_times [MUXES][2][SHIFTS];
  int unknown = 0;
  string phase_names [PHASES] = '{"functional", "capture mode", "quiet, scan_en rising", "shift",
                                   "quiet, scan_en falling", "capture", "quiet, scan_en rising", "shift",
                                   "quiet, scan_en falling"};
  int expected [PHASES] = '{8, 4, 0, SHIFTS, 0, 1, 0, SHIFTS, 0};

  // Groups 0 to 3 and the top's own mux, which is group 0's kind
  column_clock #(.GROUP(0)) u_group0 (.tap(tap), .test_mode(test_mode), .scan_en(scan_en), .clk_out(clk[0]));
  column_clock #(.GROUP(1)) u_group1 (.tap(tap), .test_mode(test_mode), .scan_en(scan_en), .clk_out(clk[1]));
  column_clock #(.GROUP(2)) u_group2 (.tap(tap), .test_mode(test_mode), .scan_en(scan_en), .clk_out(clk[2]));
  column_clock #(.GROUP(3)) u_group3 (.tap(tap), .test_mode(test_mode), .scan_en(scan_en), .clk_out(clk[3]));
  column_clock #(.GROUP(0)) u_top (.tap(tap), .test_mode(test_mode), .scan_en(scan_en), .clk_out(clk[4]));

  // Count rising edges by phase, and time the shift edges
  for (genvar mux = 0; mux < MUXES; mux++) begin : g_count
    always @(posedge clk[mux]) begin
      if (phase == 3 || phase == 7) begin
        if (edges[mux][phase] < SHIFTS) begin
          shift_times[mux][phase == 7][edges[mux][phase]] = $realtime;
        end
      end
      edges[mux][phase]++;
    end
  end

  always @(clk) begin
    if ($realtime > PERIOD && $isunknown(clk)) begin
      unknown++;
    end
  end

  task automatic pulse(input real period);
    tap = 1'b1;
    #(period / 2) tap = 1'b0;
    #(period / 2);
  endtask

  // Hold the clock low for three periods with scan_en changing in the middle
  task automatic quiet(input int next_phase, input logic scan_value);
    phase = next_phase;
    #(1.5 * PERIOD) scan_en = scan_value;
    #(1.5 * PERIOD);
  endtask

  initial begin
    real offset;
    real worst;

    // Let the delay lines settle from their unknown start
    #(PERIOD + 2);

    // Functional clock, then SCAN loaded with scan_en low
    $display("NOTE functional pulses");
    for (int index = 0; index < 8; index++) begin
      pulse(FUNCTIONAL_PERIOD);
    end
    #3 test_mode = 1'b1;
    #2 phase = 1;
    for (int index = 0; index < 4; index++) begin
      pulse(PERIOD);
    end

    // Shift, capture and shift again as the test procedure orders them
    $display("NOTE shift, capture, shift with %%0d pulses a shift", SHIFTS);
    quiet(2, 1'b1);
    phase = 3;
    repeat (SHIFTS) pulse(PERIOD);
    quiet(4, 1'b0);
    phase = 5;
    pulse(PERIOD);
    quiet(6, 1'b1);
    phase = 7;
    repeat (SHIFTS) pulse(PERIOD);
    quiet(8, 1'b0);

    // Edge counts of every group in every phase
    for (int mux = 0; mux < MUXES; mux++) begin
      for (int index = 0; index < PHASES; index++) begin
        if (edges[mux][index] == expected[index]) begin
          $display("PASS %%s: %%0d rising edges in phase %%0d (%%s)", mux == 4 ? "top mux" : $sformatf("group %%0d", mux),
                   edges[mux][index], index, phase_names[index]);
        end else begin
          $display("FAIL %%s: %%0d rising edges in phase %%0d (%%s), expected %%0d", mux == 4 ? "top mux" : $sformatf("group %%0d", mux),
                   edges[mux][index], index, phase_names[index], expected[index]);
        end
      end
    end

    // Offsets of the shift edges against group 0
    for (int mux = 1; mux < MUXES; mux++) begin
      offset = mux == 1 ? STEP : mux == 2 ? PERIOD / 2 : mux == 3 ? PERIOD / 2 + STEP : 0.0;
      worst = 0.0;
      for (int shift = 0; shift < 2; shift++) begin
        for (int index = 0; index < SHIFTS; index++) begin
          if ($abs(shift_times[mux][shift][index] - shift_times[0][shift][index] - offset) > worst) begin
            worst = $abs(shift_times[mux][shift][index] - shift_times[0][shift][index] - offset);
          end
        end
      end
      if (worst < 0.002) begin
        $display("PASS %%s: shift edges %%0.3f ns after group 0", mux == 4 ? "top mux" : $sformatf("group %%0d", mux), offset);
      end else begin
        $display("FAIL %%s: shift edges off %%0.3f ns after group 0 by up to %%0.3f ns", mux == 4 ? "top mux" : $sformatf("group %%0d", mux),
                 offset, worst);
      end
    end
    if (unknown == 0) begin
      $display("PASS no clock output unknown after the first period");
    end else begin
      $display("FAIL clock outputs unknown %%0d times", unknown);
    end
    $display("BENCH DONE");
    $finish;
  end

endmodule
"""

os.makedirs(args.build, exist_ok=True)
sources = ["rtl/lib/clock_gate.sv", args.column_clock, "rtl/top/delay_line.sv"]
missing = [path for path in sources + ["tb/cells/kit_cells.sv"] if not os.path.isfile(path)]
if missing:
    tally.check(False, "sources present (missing %s)" % " ".join(missing))
    tally.finish()
kit_cells = open("tb/cells/kit_cells.sv").read()

for corner, step in CORNERS:
    folder = os.path.join(args.build, corner)
    os.makedirs(folder, exist_ok=True)

    # Give the delay line's cell its share of the step, rounded to the bench's 1 ps precision
    if step is None:
        cells = "tb/cells/kit_cells.sv"
        step = 0.0
    else:
        cell_delay = round(step / STAGES, 3)
        step = STAGES * cell_delay
        timed, count = re.subn(r"(module HB4xp67_ASAP7_75t_R[^;]*;.*?)assign Y = A;",
                               r"\1assign #(%.3f) Y = A;" % cell_delay, kit_cells, flags=re.S)
        if count != 1:
            tally.check(False, "%s: delay given to the delay cell model" % corner)
            continue
        cells = os.path.join(folder, "kit_cells_timed.sv")
        open(cells, "w").write("`timescale 1ns/1ps\n" + timed)
    tally.note("%s: step %.3f ns" % (corner, step))
    bench = os.path.join(folder, "column_clock_tb.sv")
    open(bench, "w").write(BENCH % {"shifts": args.shifts, "step": step})
    status, output, seconds = gate_sim.simulate("column_clock_tb", [cells] + sources + [bench],
                                                os.path.join(folder, "sim.log"))
    gate_sim.read_bench(tally, status, output, corner)
    if step > 0.0:
        tally.check(1.25 <= step <= 3.75, "%s: step %.3f ns between an eighth and three eighths of the period"
                    % (corner, step))

tally.finish()
