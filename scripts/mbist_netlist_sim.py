#!/usr/bin/env python3
# Memory BIST on the final netlists
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

parser = argparse.ArgumentParser()
parser.add_argument("--part-netlist", default="build/mcc_part/final/mcc_part.v")
parser.add_argument("--top-netlist", default="build/ammonite_mcc/final/ammonite_mcc.v")
parser.add_argument("--models", default="rtl/models", help="folder of the macro models")
parser.add_argument("--build", default="build/own_sims/mbist")
parser.add_argument("--only", choices=["top", "part"], default=None)
args = parser.parse_args()

tally = gate_sim.Tally("mbist_netlist_sim")

# Words of each macro and the March C- passes that write and read every word
WORDS = {"fakeregfile_128x64": 128, "fakeram_256x64": 256}
PASSES = 5

# Planted faults: a stuck bit and a coupling fault in a bank and in a result
# memory. The top's set is the RTL bench's tap run, one fault in each of
# partitions 0, 3, 5 and 6.
PART_CASES = [
    ("good", []),
    ("bank_stuck", ["stuck1:dut.g_bank[4]:45:17"]),
    ("bank_coupling", ["flip:dut.g_bank[6]:100:40:12:9"]),
    ("result_stuck", ["stuck0:dut.u_result:200:63"]),
    ("result_coupling", ["force1:dut.u_result:31:0:230:50"]),
]
TOP_CASES = [
    ("good", []),
    ("planted", ["stuck1:u_part0.g_bank[4]:45:17", "flip:u_part3.g_bank[6]:100:40:12:9",
                 "stuck0:u_part5.u_result:200:63", "force1:u_part6.u_result:31:0:230:50"]),
]


def macros(path):
    text = open(path).read()
    return re.findall(r"^\s*(fakeregfile_128x64|fakeram_256x64)\s+(\\\S+|\w+)\s", text, re.M)


# Count each macro's writes and reads at its clock, through hierarchical names
def access_counters(instances):
    lines = ["  int writes [%d];" % len(instances), "  int reads [%d];" % len(instances)]
    for index, (cell, path) in enumerate(instances):
        if cell == "fakeregfile_128x64":
            lines.append("  always @(posedge %s .wclk) if (%s .wen_in === 1'b1) writes[%d]++;" % (path, path, index))
            lines.append("  always @(posedge %s .rclk) if (%s .ren_in === 1'b1) reads[%d]++;" % (path, path, index))
        else:
            lines.append("  always @(posedge %s .clk) if (%s .ce_in === 1'b1 && %s .we_in === 1'b1) writes[%d]++;"
                         % (path, path, path, index))
            lines.append("  always @(posedge %s .clk) if (%s .ce_in === 1'b1 && %s .we_in === 1'b0) reads[%d]++;"
                         % (path, path, path, index))
    lines.append("")
    lines.append("  task automatic report_accesses();")
    for index, (cell, path) in enumerate(instances):
        least = PASSES * WORDS[cell]
        lines.append('    if (writes[%d] >= %d && reads[%d] >= %d) $display("PASS %s written %%0d and read %%0d times", writes[%d], reads[%d]);'
                     % (index, least, index, least, printable(path), index, index))
        lines.append('    else $display("FAIL %s written %%0d and read %%0d times, expected at least %d each", writes[%d], reads[%d]);'
                     % (printable(path), least, index, index))
    lines.append("  endtask")
    return "\n".join(lines)


# Count the reads of each macro that return a word neither all zeros nor
# all ones. March C- writes only such words, so a damaged word names the
# faulty macro, which the fail bits cannot do below the partition.
def damage_monitors(instances, planted):
    lines = ["  int damaged [%d];" % len(instances),
             "  localparam bit PLANTED [%d] = '{%s};" % (len(instances), ", ".join(str(int(index in planted))
                                                                              for index in range(len(instances))))]
    for index, (cell, path) in enumerate(instances):
        word = path + (" .rdata_out" if cell == "fakeregfile_128x64" else " .rd_out")
        lines.append("  always @(%s) if (!$isunknown(%s) && %s !== '0 && %s !== '1) damaged[%d]++;"
                     % (word, word, word, word, index))
    lines.append("")
    lines.append("  task automatic report_damage();")
    lines.append("    int wrong;")
    lines.append("    wrong = 0;")
    for index, (cell, path) in enumerate(instances):
        lines.append('    if (damaged[%d] > 0) $display("NOTE macro %d %s returned %%0d damaged words", damaged[%d]);'
                     % (index, index, printable(path), index))
        lines.append("    if ((damaged[%d] > 0) != PLANTED[%d]) begin" % (index, index))
        lines.append('      $display("FAIL macro %d %s returned %%0d damaged words, %s", damaged[%d]);'
                     % (index, printable(path), "a fault was planted" if index in planted else "no fault was planted", index))
        lines.append("      wrong++;")
        lines.append("    end")
    lines.append('    if (wrong == 0) $display("PASS damaged words came from exactly the planted macros (%s)");'
                 % (", ".join(str(index) for index in sorted(planted)) or "none"))
    lines.append("  endtask")
    return "\n".join(lines)


def printable(path):
    return re.sub(r"\\(\S+) ", r"\1", path + " ").strip().replace("\\", "")


def ports(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + top + r"\b", text)
    body = text[start.end():text.index("endmodule", start.end())]
    found = []
    for direction, names in re.findall(r"^\s*(input|output)\s*(?:\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        found += [(direction, name.strip()) for name in names.split(",")]
    return found


def connections(port_list, driven):
    return ",\n".join("    .%s (%s)" % (name, name) if name in driven or direction == "output"
                      else "    .%s ('0)" % name for direction, name in port_list)


PART_BENCH = """`timescale 1ns/1ps
module mbist_part_tb;

  localparam int LIMIT = 40000;
  localparam logic EXPECTED_FAIL = 1'b%(expected)d;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic bist_start = 1'b0;
  wire  bist_done;
  wire  bist_fail;
  wire  [63:0] rd_data;
  wire  [7:0] scan_out;

  mcc_part dut (
%(connections)s
  );

  always #0.4715 clk_core = ~clk_core;

%(counters)s

%(damage)s

  initial begin
    int cycles;
    repeat (2) @(posedge clk_core);
    @(negedge clk_core) rst_n = 1'b0;
    repeat (16) @(posedge clk_core);
    @(negedge clk_core) rst_n = 1'b1;
    repeat (8) @(posedge clk_core);

    // Start, then wait for done
    @(negedge clk_core) bist_start = 1'b1;
    $display("NOTE bist_start raised");
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < LIMIT) begin
      @(posedge clk_core);
      cycles++;
    end
    if (bist_done === 1'b1) begin
      $display("PASS bist_done after %%0d cycles", cycles);
    end else begin
      $display("FAIL no bist_done in %%0d cycles (%%b)", LIMIT, bist_done);
    end
    if (bist_fail === EXPECTED_FAIL) begin
      $display("PASS bist_fail %%b at done as planted", bist_fail);
    end else begin
      $display("FAIL bist_fail is %%b at done, expected %%b", bist_fail, EXPECTED_FAIL);
    end
    report_accesses();
    report_damage();

    // Done falls with the start level
    @(negedge clk_core) bist_start = 1'b0;
    repeat (8) @(posedge clk_core);
    if (bist_done === 1'b0) begin
      $display("PASS bist_done fell with bist_start");
    end else begin
      $display("FAIL bist_done is %%b after bist_start fell", bist_done);
    end
    $display("BENCH DONE");
    $finish;
  end

endmodule
"""

TOP_BENCH = """`timescale 1ns/1ps
module mbist_top_tb;

  localparam logic [31:0] IDCODE_VALUE = 32'h10000001;
  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [7:0] EXPECTED_FAIL = 8'h%(expected)02x;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire  tdo;
  wire  [31:0] scan_out;

  ammonite_mcc dut (
%(connections)s
  );

  always #0.4715 clk_core = ~clk_core;
  always #5 pclk = ~pclk;
  always #20 tck = ~tck;

  task automatic fail(input string message);
    $display("FAIL %%s", message);
  endtask

  `include "tap_driver.svh"

%(counters)s

%(damage)s

  initial begin
    logic [63:0] out;
    int polls;
    bit done;

    // Resets at their minimum lengths with the clocks running
    #7;
    fork
      begin
        @(negedge clk_core) rst_n = 1'b0;
        repeat (16) @(posedge clk_core);
        @(negedge clk_core) rst_n = 1'b1;
      end
      begin
        @(negedge pclk) presetn = 1'b0;
        repeat (4) @(posedge pclk);
        @(negedge pclk) presetn = 1'b1;
      end
      begin
        #40 trst_n = 1'b1;
      end
    join
    repeat (32) @(posedge clk_core);

    // Start through the TAP's MBIST register
    tap_idle(1);
    tap_load(IR_MBIST);
    tap_shift_dr(17, 64'd1, out);
    if (out[16:1] === 16'd0) begin
      $display("PASS MBIST register captured zero before the start");
    end else begin
      fail($sformatf("MBIST register captured %%05h before the start", out[16:0]));
    end
    $display("NOTE MBIST started");

    // Poll done and fail
    polls = 0;
    done = 0;
    while (!done && polls < 200) begin
      tap_idle(4);
      tap_shift_dr(17, 64'd1, out);
      polls++;
      done = out[8:1] === 8'hFF;
    end
    if (done) begin
      $display("PASS MBIST done in all 8 partitions after %%0d polls", polls);
    end else begin
      fail($sformatf("MBIST done bits %%02h after %%0d polls", out[8:1], polls));
    end
    if (out[16:9] === EXPECTED_FAIL) begin
      $display("PASS MBIST fail bits %%02h as planted", out[16:9]);
    end else begin
      fail($sformatf("MBIST fail bits %%02h, expected %%02h", out[16:9], EXPECTED_FAIL));
    end
    report_accesses();
    report_damage();

    // Done falls with the start bit
    tap_shift_dr(17, 64'd0, out);
    polls = 0;
    done = 0;
    while (!done && polls < 20) begin
      tap_idle(2);
      tap_shift_dr(17, 64'd0, out);
      polls++;
      done = out[8:1] === 8'h00;
    end
    if (done) begin
      $display("PASS MBIST done bits fell with the start bit");
    end else begin
      fail($sformatf("MBIST done bits %%02h after the start bit fell", out[8:1]));
    end
    $display("BENCH DONE");
    $finish;
  end

endmodule
"""


# Index of the one macro whose path holds the fault's path
def planted_macro(fault, instances):
    path = fault.split(":")[1]
    found = [index for index, (_, name) in enumerate(instances)
             if (printable(name) + ".").find(path + ".") >= 0]
    if len(found) != 1:
        raise ValueError("fault %s names %d macros" % (fault, len(found)))
    return found[0]


# Simulate each case and check that every fault was planted where it names
def run_cases(level, top, cases, instances, sources, template, fields):
    for case, faults in cases:
        folder = os.path.join(args.build, level, case)
        os.makedirs(folder, exist_ok=True)
        planted = {planted_macro(fault, instances) for fault in faults}
        if level == "part":
            expected = int(bool(faults))
        else:
            expected = 0
            for index in planted:
                expected |= 1 << (index // 9)
        text = template % dict(fields, expected=expected, damage=damage_monitors(instances, planted))
        bench = os.path.join(folder, top + ".sv")
        open(bench, "w").write(text)
        plusargs = ["+mem_fault%d=%s" % (number, fault) for number, fault in enumerate(faults)]
        tally.note("%s %s: %s, expecting fail %02x and damage in macros %s"
                   % (level, case, " ".join(plusargs) or "no fault", expected,
                      ", ".join(str(index) for index in sorted(planted)) or "none"))
        log = os.path.join(folder, "sim.log")
        status, output, seconds = gate_sim.simulate(top, sources + [bench], log, gates=True, plusargs=plusargs)
        tally.note("%s %s: simulation took %.0f s, log %s" % (level, case, seconds, log))
        for number, fault in enumerate(faults):
            lines = [line for line in output.splitlines() if line.startswith("mem_fault%d: " % number)]
            tally.check(len(lines) == 1, "%s %s: mem_fault%d planted once (%s)"
                        % (level, case, number, lines[0] if len(lines) == 1 else "%d times" % len(lines)))
        gate_sim.read_bench(tally, status, output, "%s %s" % (level, case))


os.makedirs(args.build, exist_ok=True)
models = gate_sim.macro_models(args.models)
tally.note("macro models " + " ".join(models))

# Partition netlist alone
if args.only in (None, "part"):
    tally.note("partition netlist " + args.part_netlist)
    if not os.path.isfile(args.part_netlist):
        tally.check(False, "partition netlist %s exists" % args.part_netlist)
    else:
        netlist = gate_sim.copy_netlist(args.part_netlist, os.path.join(args.build, "part", "mcc_part.v"))
        instances = [(cell, "dut." + name) for cell, name in macros(netlist)]
        tally.check(len(instances) == 9, "partition netlist holds %d macros, expected 9" % len(instances))
        fields = {"connections": connections(ports(netlist, "mcc_part"), {"clk_core", "rst_n", "bist_start"}),
                  "counters": access_counters(instances)}
        sources = gate_sim.cell_models() + models + [netlist]
        tally.note("simulating March C- on the partition netlist")
        run_cases("part", "mbist_part_tb", PART_CASES, instances, sources, PART_BENCH, fields)

# Top netlist with the partition netlist in its eight places
if args.only in (None, "top"):
    tally.note("top netlist " + args.top_netlist)
    if not os.path.isfile(args.top_netlist) or not os.path.isfile(args.part_netlist):
        tally.check(False, "top netlist %s and partition netlist exist" % args.top_netlist)
    else:
        netlist = gate_sim.copy_netlist(args.top_netlist, os.path.join(args.build, "top", "ammonite_mcc.v"))
        part = gate_sim.copy_netlist(args.part_netlist, os.path.join(args.build, "top", "mcc_part.v"))
        part_macros = macros(part)
        instances = [(cell, "dut.u_part%d.%s" % (index, name)) for index in range(8) for cell, name in part_macros]
        tally.check(len(instances) == 72, "top holds %d macros, expected 72" % len(instances))
        driven = {"clk_core", "pclk", "tck", "rst_n", "presetn", "trst_n", "tms", "tdi"}
        fields = {"connections": connections(ports(netlist, "ammonite_mcc"), driven),
                  "counters": access_counters(instances)}
        sources = ["+incdir+tb"] + gate_sim.cell_models() + models + [part, netlist]
        tally.note("simulating MBIST through the TAP on the top netlist")
        run_cases("top", "mbist_top_tb", TOP_CASES, instances, sources, TOP_BENCH, fields)

tally.finish()
