#!/usr/bin/env python3
# Timed load, capture and unload of the chip chains
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

CHAINS = 32
GROUPS = 4
PERIOD_NS = 10.0
MACRO_CELLS = ("fakeram_256x64", "fakeregfile_128x64", "mcc_part")


# SDF of one level for the simulation: cells of the kit only, read as regular
# Vt. Wires that end at a port (a partition pin, a macro pin or the level's
# own output) are left out, because they are a few picoseconds long and
# would need the port timed as a wire. The macros stay untimed, since they
# are idle in shift and capture.
def filter_sdf(source, target):
    if not os.path.isfile(source):
        raise FileNotFoundError(source)
    kept = 0
    dropped_cells = 0
    dropped_wires = 0
    with open(source) as handle, open(target, "w") as output:
        block = []
        inside = False
        for line in handle:
            if line.startswith(" (CELL"):
                inside = True
                block = [line]
                continue
            if inside:
                block.append(line)
                if line.startswith(" )"):
                    inside = False
                    text = "".join(block)
                    celltype = re.search(r'\(CELLTYPE "(\w+)"\)', text)
                    instance = re.search(r"\(INSTANCE\s*([^)]*)\)", text)
                    if celltype is None or instance is None:
                        raise ValueError("SDF cell without a type or instance in " + source)
                    if celltype.group(1) in MACRO_CELLS and instance.group(1).strip():
                        dropped_cells += 1
                        continue
                    rows = []
                    for row in block:
                        wire = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s", row)
                        if wire and ("/" not in wire.group(2) or macro_pin(wire.group(2))):
                            dropped_wires += 1
                            continue
                        kept += bool(wire)
                        rows.append(row)
                    output.write(re.sub(r'(CELLTYPE "\w+)_ASAP7_75t_S?L"', r'\1_ASAP7_75t_R"', "".join(rows)))
                continue
            output.write(line)
    if inside:
        raise ValueError("SDF %s ends inside a cell" % source)
    return kept, dropped_cells, dropped_wires


def macro_pin(pin):
    instance = pin.rsplit("/", 1)[0].replace("\\", "")
    return re.fullmatch(r"u_part\d", instance) is not None or instance.endswith("u_macro")


BENCH = """`timescale 1ns/1ps
module scan_sequence_tb;

  localparam int CHAINS = %(chains)d;
  localparam int SHIFTS = %(shifts)d;
  localparam real PERIOD = %(period).1f;
  localparam bit CAPTURE = %(capture)d;
  localparam logic [31:0] IDCODE_VALUE = 32'h10000001;

  logic clk_core = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic tck = 1'b0;
  logic tck_run = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  wire  tdo;

  logic [CHAINS-1:0] load_words [SHIFTS];
  logic [CHAINS-1:0] unload_words [SHIFTS + 1];
  int   mode = 0;
  int   edges [%(groups)d];
  int   load_edges [%(groups)d];
  real  tap_rise = 0.0;
  real  earliest [8];
  real  latest [8];
  real  total [8];
  int   pin_edges [8];

  ammonite_mcc dut (
%(connections)s
  );
%(annotate)s
  task automatic fail(input string message);
    $display("FAIL %%s", message);
  endtask

  always #20 if (tck_run || tck) tck = ~tck;

  `include "tap_driver.svh"

  task automatic pulse();
    tap_rise = $realtime;
    clk_core = 1'b1;
    #(PERIOD / 2) clk_core = 1'b0;
    #(PERIOD / 2);
  endtask

  // Hold the clock low for three periods with scan_en changing in the middle
  task automatic quiet(input logic scan_value, input int next_mode);
    #(1.5 * PERIOD) scan_en = scan_value;
    mode = next_mode;
    #(1.5 * PERIOD);
  endtask

  // Time every shift edge at the partition pins against the tap's rising edge
  wire [7:0] part_clock = {%(part_clocks)s};

  for (genvar part = 0; part < 8; part++) begin : g_part
    always @(posedge part_clock[part]) begin
      if (mode == 1 || mode == 2) begin
        real delay;
        delay = $realtime - tap_rise;
        if (delay < earliest[part]) earliest[part] = delay;
        if (delay > latest[part]) latest[part] = delay;
        total[part] += delay;
        pin_edges[part]++;
      end
    end
  end

  // Each group drives and samples its own chains half a period after the
  // shift edge at its first partition, wherever the stagger puts that edge
  for (genvar group = 0; group < %(groups)d; group++) begin : g_group
    always @(posedge part_clock[group]) begin
      if (mode == 1 || mode == 2) begin
        int count;
        edges[group]++;
        count = edges[group];
        #(PERIOD / 2);
        for (int chain = 8 * group; chain < 8 * group + 8; chain++) begin
          if (mode == 1) begin
            scan_in[chain] = count < SHIFTS ? load_words[count][chain] : 1'b0;
          end else if (count <= SHIFTS) begin
            unload_words[count][chain] = scan_out[chain];
          end
        end
      end
    end
  end

  initial begin
    int output_file;
    $readmemh("%(load_file)s", load_words);
    for (int part = 0; part < 8; part++) begin
      if (part < %(groups)d) edges[part] = 0;
      earliest[part] = 1.0e9;
      latest[part] = -1.0e9;
      total[part] = 0.0;
      pin_edges[part] = 0;
    end

    // Run the clock, so that every clock gate's latch has been open, then
    // load SCAN in the TAP and stop its clock, and run the clock in capture
    // mode. The reset rises between two edges of tck.
    #90 trst_n = 1'b1;
    repeat (8) pulse();
    tap_reset_by_tms();
    tap_load(4'b0010);
    tck_run = 1'b0;
    $display("NOTE SCAN loaded at %%0t", $time);
    #(2 * PERIOD);
    repeat (4) pulse();

    // Enter shift with the first bit of every chain in place
    scan_in = load_words[0];
    quiet(1'b1, 1);
    $display("NOTE load of %%0d shifts from %%0t", SHIFTS, $time);
    repeat (SHIFTS) pulse();

    // Capture, or only pause the shift. Leaving shift and entering it again
    // without a capture pulse would shift groups 2 and 3 once more, since
    // their gates' latches still hold the shift enable.
    quiet(!CAPTURE, 0);
    for (int group = 0; group < %(groups)d; group++) begin
      load_edges[group] = edges[group];
      edges[group] = 0;
    end
    if (CAPTURE) begin
      $display("NOTE capture pulse at %%0t", $time);
      pulse();
    end else begin
      $display("NOTE shift paused at %%0t", $time);
      #(PERIOD);
    end
    quiet(1'b1, 0);

    // Unload, shifting zeros in
    unload_words[0] = scan_out;
    mode = 2;
    $display("NOTE unload of %%0d shifts from %%0t", SHIFTS, $time);
    repeat (SHIFTS) pulse();
    quiet(1'b0, 0);

    for (int group = 0; group < %(groups)d; group++) begin
      if (load_edges[group] == SHIFTS && edges[group] == SHIFTS) begin
        $display("PASS group %%0d took %%0d shift edges in the load and %%0d in the unload", group, load_edges[group], edges[group]);
      end else begin
        fail($sformatf("group %%0d took %%0d shift edges in the load and %%0d in the unload, expected %%0d",
                       group, load_edges[group], edges[group], SHIFTS));
      end
    end
    for (int part = 0; part < 8; part++) begin
      $display("EDGES %%0d %%0d %%0.3f %%0.3f %%0.3f", part, pin_edges[part], earliest[part], latest[part],
               total[part] / pin_edges[part]);
    end
    output_file = $fopen("%(unload_file)s", "w");
    for (int cycle = 0; cycle <= SHIFTS; cycle++) begin
      $fdisplay(output_file, "%%b", unload_words[cycle]);
    end
    $fclose(output_file);
    $display("BENCH DONE");
    $finish;
  end

endmodule
"""


def trace(top_netlist, part_netlist):
    (part_results, _), _ = gate_sim.trace_netlist(part_netlist, "mcc_part", 8)
    part_chains = {}
    for chain, length, inverts, error in part_results:
        if error:
            raise ValueError("partition chain %d %s" % (chain, error))
        part_chains[chain] = (length, inverts)
    (results, _), ports = gate_sim.trace_netlist(top_netlist, "ammonite_mcc", CHAINS, part_chains)
    for chain, length, inverts, error in results:
        if error:
            raise ValueError("chip chain %d %s" % (chain, error))
    return [length for _, length, _, _ in results], [int(flag) for _, _, flag, _ in results], ports


def connections(ports):
    lines = []
    for port, (direction, _, _) in ports.items():
        if port in ("scan_in", "scan_out", "scan_en", "clk_core", "trst_n", "tck", "tms", "tdi", "tdo"):
            lines.append("    .%s (%s)" % (port, port))
        elif direction == "input":
            lines.append("    .%s ('0)" % port)
        else:
            lines.append("    .%s ()" % port)
    return ",\n".join(lines)


def read_unload(path, shifts):
    if not os.path.isfile(path):
        return None
    rows = [line.strip() for line in open(path) if line.strip()]
    if len(rows) != shifts + 1 or any(len(row) != CHAINS for row in rows):
        return None
    # Chain c is character CHAINS - 1 - c of each row
    return [[row[CHAINS - 1 - chain] for row in rows] for chain in range(CHAINS)]


def run(tally, label, folder, sources, fields, capture, timed, annotate=""):
    os.makedirs(folder, exist_ok=True)
    unload_file = os.path.abspath(os.path.join(folder, "unload.txt"))
    if os.path.isfile(unload_file):
        os.remove(unload_file)
    text = BENCH % dict(fields, capture=int(capture), unload_file=unload_file, annotate=annotate)
    bench = os.path.join(folder, "scan_sequence_tb.sv")
    open(bench, "w").write(text)
    log = os.path.join(folder, "sim.log")
    tally.note("%s: simulating" % label)
    status, output, seconds = gate_sim.simulate("scan_sequence_tb", sources + [bench], log, gates=not timed,
                                                timed=timed, timeout_s=7200)
    tally.note("%s: simulation took %.0f s, log %s" % (label, seconds, log))
    gate_sim.read_bench(tally, status, output, label)
    return read_unload(unload_file, fields["shifts"]), output


def compare(reference, result):
    wrong = []
    for chain in range(CHAINS):
        positions = [cycle for cycle, (want, have) in enumerate(zip(reference[chain], result[chain])) if want != have]
        if positions:
            wrong.append((chain, len(positions), positions[0]))
    return wrong


def main():
    parser = argparse.ArgumentParser(description="Load, capture and unload of every chip chain, untimed and timed")
    parser.add_argument("--netlist", default="build/ammonite_mcc/final/ammonite_mcc.v")
    parser.add_argument("--part-netlist", default="build/mcc_part/final/mcc_part.v")
    parser.add_argument("--sdf", nargs="+", required=True, help="CORNER=FILE of the top, one for each corner")
    parser.add_argument("--part-sdf", nargs="+", required=True, help="CORNER=FILE of the partition")
    parser.add_argument("--build", default="build/own_sims/scan_sequence")
    parser.add_argument("--shifts", type=int, default=0, help="shifts of the load and the unload, the longest chain if 0")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    tally = gate_sim.Tally("scan_sequence_sim")
    os.makedirs(arguments.build, exist_ok=True)
    try:
        tally.note("tracing the chains of %s and %s" % (arguments.netlist, arguments.part_netlist))
        lengths, inverts, ports = trace(arguments.netlist, arguments.part_netlist)
    except (OSError, ValueError) as error:
        tally.check(False, "chains traced (%s)" % error)
        tally.finish()
    longest = max(lengths)
    shifts = arguments.shifts or longest
    tally.note("chain lengths %s, %d shifts to load and %d to unload" % (" ".join(map(str, lengths)), shifts, shifts))
    if shifts < longest:
        tally.note("the sequence is cut short of the longest chain, so only chains of up to %d flip-flops are loaded "
                   "whole, and the capture checks fail on the unknown state of the rest" % shifts)

    # A random pattern for every chain
    rng = random.Random(arguments.seed)
    load = [[rng.randint(0, 1) for _ in range(shifts)] for _ in range(CHAINS)]
    load_file = os.path.abspath(os.path.join(arguments.build, "load.hex"))
    with open(load_file, "w") as handle:
        for cycle in range(shifts):
            handle.write("%08x\n" % sum(load[chain][cycle] << chain for chain in range(CHAINS)))

    top = gate_sim.copy_netlist(arguments.netlist, os.path.join(arguments.build, "ammonite_mcc.v"))
    part = gate_sim.copy_netlist(arguments.part_netlist, os.path.join(arguments.build, "mcc_part.v"))
    sources = ["+incdir+tb"] + gate_sim.cell_models() + gate_sim.macro_models() + [part, top]
    fields = {"chains": CHAINS, "shifts": shifts, "period": PERIOD_NS, "groups": GROUPS,
              "part_clocks": ", ".join("dut.u_part%d.clk_core" % part for part in reversed(range(8))),
              "connections": connections(ports), "load_file": load_file}

    # Untimed with a pause in place of the capture: the unload returns the load
    unshifted, _ = run(tally, "untimed, paused", os.path.join(arguments.build, "untimed_shift"), sources, fields,
                       capture=False, timed=False)
    if unshifted is None:
        tally.check(False, "untimed, paused: unload file read")
    else:
        for chain in range(CHAINS):
            length = lengths[chain]
            if length > shifts:
                continue
            expected = [str(load[chain][shifts - length + cycle] ^ inverts[chain]) for cycle in range(length)]
            expected += [str(inverts[chain])] * (shifts + 1 - length)
            wrong = [cycle for cycle in range(shifts + 1) if unshifted[chain][cycle] != expected[cycle]]
            tally.check(not wrong, "untimed, paused: chain %d unloads its %d loaded bits and the zeros behind them%s"
                        % (chain, length, "" if not wrong else " (%d bits wrong, first at shift %d)" % (len(wrong), wrong[0])))

    # Untimed with the capture pulse, the reference for the timed runs
    reference, _ = run(tally, "untimed", os.path.join(arguments.build, "untimed"), sources, fields,
                       capture=True, timed=False)
    if reference is None:
        tally.check(False, "untimed: unload file read")
        tally.finish()
    for group in range(GROUPS):
        chains = range(8 * group, 8 * group + 8)
        known = sum(1 for chain in chains for cycle in range(min(lengths[chain], shifts + 1))
                    if reference[chain][cycle] in "01")
        changed = 0
        if unshifted is not None:
            changed = sum(1 for chain in chains for cycle in range(min(lengths[chain], shifts + 1))
                          if reference[chain][cycle] in "01" and unshifted[chain][cycle] in "01"
                          and reference[chain][cycle] != unshifted[chain][cycle])
        cells = sum(min(lengths[chain], shifts + 1) for chain in chains)
        tally.note("untimed: group %d captured %d known bits of %d, %d unknown" % (group, known, cells, cells - known))
        tally.check(changed > 0, "untimed: capture changed %d of the bits that group %d unloads" % (changed, group))

    # Timed at each corner, the partitions annotated with their own SDF
    top_sdf = dict(entry.split("=", 1) for entry in arguments.sdf)
    part_sdf = dict(entry.split("=", 1) for entry in arguments.part_sdf)
    for corner in sorted(top_sdf, key=lambda name: name != "ss"):
        label = corner.upper()
        folder = os.path.join(arguments.build, corner)
        os.makedirs(folder, exist_ok=True)
        if corner not in part_sdf:
            tally.check(False, "%s: partition SDF given" % label)
            continue
        try:
            files = []
            for name, source in (("ammonite_mcc", top_sdf[corner]), ("mcc_part", part_sdf[corner])):
                target = os.path.abspath(os.path.join(folder, name + ".sdf"))
                wires, cells, dropped = filter_sdf(source, target)
                tally.note("%s: %s SDF from %s, %d wires kept, %d macro cells and %d wires to ports left out"
                           % (label, name, source, wires, cells, dropped))
                files.append(target)
        except (OSError, ValueError) as error:
            tally.check(False, "%s: SDF read (%s)" % (label, error))
            continue

        # Slow corner at its late delays, the fast one at its early delays
        delays = "MINIMUM" if corner == "ff" else "MAXIMUM"
        annotate_log = os.path.abspath(os.path.join(folder, "sdf_annotate"))
        lines = ["", "  initial begin",
                 '    $sdf_annotate("%s", dut, , "%s_top.log", "%s");' % (files[0], annotate_log, delays)]
        for index in range(8):
            lines.append('    $sdf_annotate("%s", dut.u_part%d, , "%s_part%d.log", "%s");'
                         % (files[1], index, annotate_log, index, delays))
        lines += ["  end", ""]
        result, output = run(tally, label, folder, sources, fields, capture=True, timed=True, annotate="\n".join(lines))
        problems = [line for line in output.splitlines() if re.search(r"sdf|SDF", line) and re.search(r"rror|arning", line)]
        for name in ["top"] + ["part%d" % index for index in range(8)]:
            path = "%s_%s.log" % (annotate_log, name)
            text = open(path).read() if os.path.isfile(path) else ""
            if "annotated" not in text:
                problems.append("%s has no record of the annotation" % path)
            problems += [line for line in text.splitlines() if re.search(r"rror|arning", line)]
        tally.check(not problems, "%s: SDF annotated without warnings (%d%s)"
                    % (label, len(problems), "" if not problems else ", first: " + problems[0]))
        violations = [line for line in output.splitlines() if re.search(r"timing check|\$setup|\$hold|\$width", line)]
        tally.check(not violations, "%s: no timing check of the cells failed (%d%s)"
                    % (label, len(violations), "" if not violations else ", first: " + violations[0]))

        # Stagger of the shift edges at the partition pins, partitions g and
        # g+4 on group g's clock
        pins = {}
        for found in re.finditer(r"^EDGES (\d) (\d+) (\S+) (\S+) (\S+)", output, re.M):
            pins[int(found.group(1))] = (int(found.group(2)),) + tuple(float(value) for value in found.groups()[2:])
        if sorted(pins) != list(range(8)):
            tally.check(False, "%s: shift edges of all eight partition pins reported" % label)
        else:
            windows = []
            for group in range(GROUPS):
                parts = (group, group + 4)
                count = sum(pins[part][0] for part in parts)
                low = min(pins[part][1] for part in parts)
                high = max(pins[part][2] for part in parts)
                mean = sum(pins[part][3] * pins[part][0] for part in parts) / max(count, 1)
                windows.append((low, high, mean))
                tally.check(all(pins[part][0] == 2 * shifts for part in parts),
                            "%s: partitions %d and %d took %d and %d shift edges, %d each expected"
                            % (label, parts[0], parts[1], pins[parts[0]][0], pins[parts[1]][0], 2 * shifts))
            tally.note("%s: shift edges after the tap's rising edge: %s" % (label, ", ".join(
                "group %d %.3f to %.3f ns (mean %.3f)" % ((group,) + windows[group]) for group in range(GROUPS))))
            ordered = all(windows[group][1] < windows[group + 1][0] for group in range(GROUPS - 1))
            tally.check(ordered and windows[GROUPS - 1][1] < PERIOD_NS,
                        "%s: every shift edge of groups 0, 1, 2 and 3 falls in that order inside the period" % label)
            for group, base in ((1, 0), (3, 2)):
                step = windows[group][2] - windows[base][2]
                tally.check(PERIOD_NS / 8 <= step <= 3 * PERIOD_NS / 8,
                            "%s: group %d step %.3f ns over group %d, within an eighth and three eighths of the period"
                            % (label, group, step, base))

        if result is None:
            tally.check(False, "%s: unload file read" % label)
            continue
        wrong = compare(reference, result)
        tally.check(not wrong, "%s: every chain unloads what the untimed run unloads (%d bits each)%s"
                    % (label, shifts + 1, "" if not wrong else "; %d chains differ, first chain %d with %d bits from shift %d"
                       % ((len(wrong),) + wrong[0])))
    tally.finish()


if __name__ == "__main__":
    main()
