#!/usr/bin/env python3
# Timed test clock simulation of the final top
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

PERIOD_PS = 10000
FUNCTIONAL_PERIOD_PS = 943
STEP_LEAST_PS = PERIOD_PS / 8
STEP_MOST_PS = 3 * PERIOD_PS / 8
HALF_TOLERANCE_PS = 100
NARROWEST_TEST_PULSE_PS = 2000

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# Each column mux drives its lower partition's pin through a copy of its
# output gate, on the net clk_out_copy
MUX_OUTPUT = re.compile(r"^u_clock_(col(\d)|top)\.clk_out(_copy)?$")

PHASES = ["functional", "capture mode", "quiet, scan_en rising", "shift", "quiet, scan_en falling",
          "capture", "quiet, scan_en rising", "shift", "quiet, scan_en falling"]
SHIFT_PHASES = (3, 7)


class CutError(Exception):
    pass


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Pin directions of the kit's cells, every flavor read as regular Vt
def cell_pins(models):
    pins = {}
    for path in models:
        text = open(path).read()
        for found in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
            name, body = found.group(1), found.group(3)
            directions = {}
            for declared in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in declared.group(2).split(","):
                    directions[pin.strip()] = declared.group(1)
            pins[name] = directions
    return pins


def regular(cell):
    return re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", cell)


# Port directions of the partition from its netlist's header
def partition_ports(path):
    text = open(path).read()
    found = re.search(r"^module\s+mcc_part\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not found:
        raise CutError("no module mcc_part in %s" % path)
    directions = {}
    for declared in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", found.group(1), re.M):
        for port in declared.group(3).split(","):
            directions[port.strip()] = declared.group(1)
    return directions


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",")]
    return [text]


# Instances of the top with their pin connections
def read_netlist(path):
    text = open(path).read()
    found = re.search(r"^module\s+ammonite_mcc\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not found:
        raise CutError("no module ammonite_mcc in %s" % path)
    ports = {}
    instances = {}
    for statement in found.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declared = re.match(r"^(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if declared:
            if declared.group(1) != "wire":
                names = [name.strip() for name in declared.group(5).split(",")]
                for name in names:
                    if declared.group(2):
                        high, low = int(declared.group(3)), int(declared.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports["%s[%d]" % (plain(name), bit)] = declared.group(1)
                    else:
                        ports[plain(name)] = declared.group(1)
            continue
        if statement.startswith("assign"):
            raise CutError("unexpected assign in the netlist: %s" % statement[:80])
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise CutError("unparsed statement: %s" % statement[:80])
        cell, name, body = instance.group(1), plain(instance.group(2)), instance.group(3)
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            connections[pin.group(1)] = [plain(net) for net in split_nets(pin.group(2)) if net]
        instances[name] = (cell, connections)
    return ports, instances


def direction(cell, pin, pins, part_ports):
    if cell == "mcc_part":
        return part_ports.get(pin)
    directions = pins.get(regular(cell))
    if directions is None:
        raise CutError("no model of cell %s" % cell)
    return directions.get(pin)


# The clock structure: every cell between clk_core and a register's clock pin
def cut(ports, instances, pins, part_ports):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        if PHYSICAL.match(cell):
            continue
        for pin, nets in connections.items():
            kind = direction(cell, pin, pins, part_ports)
            if kind is None:
                raise CutError("pin %s of %s (%s) has no direction" % (pin, name, cell))
            for net in nets:
                if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                    continue
                if kind == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    # Nets that clk_core reaches through logic and clock gates
    reached = set()
    pending = ["clk_core"]
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in loads[net]:
            cell, connections = instances[name]
            if cell == "mcc_part" or (SEQUENTIAL.match(cell) and not GATE.match(cell)):
                continue
            for out_pin, nets in connections.items():
                if direction(cell, out_pin, pins, part_ports) == "output":
                    pending.extend(nets)

    # Register clock pins and partition clock pins on those nets
    leaves = []
    for name, (cell, connections) in sorted(instances.items()):
        if cell == "mcc_part":
            net = connections.get("clk_core", [None])[0]
            if net not in reached:
                raise CutError("%s/clk_core is not reached from clk_core" % name)
            leaves.append((name, "clk_core", net))
        elif SEQUENTIAL.match(cell) and not GATE.match(cell):
            net = connections.get("CLK", [None])[0]
            if net in reached:
                leaves.append((name, "CLK", net))

    # Every cell behind the leaves, up to ports and other registers
    kept = set()
    inputs = set()
    cut_nets = {}
    seen = set()
    pending = [net for _, _, net in leaves]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            inputs.add(net)
            continue
        if net not in drivers:
            raise CutError("net %s has no driver" % net)
        name, pin = drivers[net]
        cell, connections = instances[name]
        if cell == "mcc_part" or (SEQUENTIAL.match(cell) and not GATE.match(cell)):
            cut_nets[net] = name
            continue
        kept.add(name)
        for in_pin, nets in connections.items():
            if direction(cell, in_pin, pins, part_ports) == "input":
                pending.extend(net for net in nets if not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net))

    # Name each leaf's group by the column mux behind it, and the clock
    # gates of the design's own between them
    groups = {}
    gates = {}
    for name, pin, net in leaves:
        group = None
        passed = set()
        trail = [net]
        visited = set()
        while trail:
            current = trail.pop(0)
            if current in visited:
                continue
            visited.add(current)
            match = MUX_OUTPUT.match(current)
            if match:
                group = int(match.group(2)) if match.group(2) else 0
                break
            if current not in drivers or drivers[current][0] not in kept:
                continue
            driver, _ = drivers[current]
            driver_cell, driver_connections = instances[driver]
            if GATE.match(driver_cell):
                passed.add(driver)
                trail.extend(driver_connections["CLK"])
                continue
            for in_pin, nets in driver_connections.items():
                if direction(driver_cell, in_pin, pins, part_ports) == "input":
                    trail.extend(nets)
        groups[name] = group
        gates[name] = passed
    return leaves, kept, inputs, cut_nets, groups, gates


# The cut netlist: kept cells whole, leaves by their clock pin alone
def write_cut(path, ports, instances, pins, part_ports, leaves, kept, inputs, cut_nets):
    port_names = sorted(inputs) + sorted(cut_nets)
    lines = ["// Clock structure of ammonite_mcc, cut from its final netlist", "module ammonite_mcc (",
             ",\n".join("  " + identifier(name) for name in port_names) + ");"]
    for name in port_names:
        lines.append("  input %s;" % identifier(name))
    nets = set()
    for name in kept:
        for connected in instances[name][1].values():
            nets.update(connected)
    nets.update(net for _, _, net in leaves)
    for net in sorted(nets - set(port_names)):
        if not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            lines.append("  wire %s;" % identifier(net))
    for name in sorted(kept):
        cell, connections = instances[name]
        pairs = []
        for pin, connected in connections.items():
            if len(connected) != 1:
                raise CutError("bus on %s/%s inside the clock structure" % (name, pin))
            pairs.append(".%s(%s)" % (pin, identifier(connected[0]) if "'" not in connected[0] else connected[0]))
        lines.append("  %s %s (%s);" % (regular(cell), identifier(name), ", ".join(pairs)))
    for name, pin, net in leaves:
        cell = instances[name][0]
        pairs = [".%s(%s)" % (pin, identifier(net))]
        if cell != "mcc_part":
            for other, kind in sorted(pins[regular(cell)].items()):
                if other != pin and kind == "input":
                    pairs.append(".%s(1'b0)" % other)
        lines.append("  %s %s (%s);" % (regular(cell), identifier(name), ", ".join(pairs)))
    lines.append("endmodule")
    lines.append("")
    lines.append("// Partition seen at its clock pin")
    lines.append("module mcc_part (clk_core);")
    lines.append("  input clk_core;")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return port_names


# The SDF of the cut's cells and of the wires between them
def filter_sdf(source, target, cells, pins_kept):
    text = open(source).read().rstrip()
    if not text.endswith(")"):
        raise CutError("SDF %s ends early" % source)
    blocks = re.split(r"\n (?=\(CELL\b)", text[:-1].rstrip())
    header, cell_blocks = blocks[0], blocks[1:]
    kept_blocks = []
    interconnects = 0
    found_cells = set()
    for block in cell_blocks:
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block)
        if not instance:
            raise CutError("SDF cell without an instance")
        name = instance.group(1).strip().replace("\\", "")
        if name == "":
            rows = []
            for line in block.splitlines():
                wire = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s", line)
                if not wire:
                    rows.append(line)
                    continue
                origin, load = (pin.replace("\\", "") for pin in wire.groups())
                if load in pins_kept and (origin in pins_kept or "/" not in origin):
                    rows.append(line)
                    interconnects += 1
            kept_blocks.append("\n".join(rows))
        elif name in cells:
            found_cells.add(name)
            kept_blocks.append(re.sub(r'(CELLTYPE "\w+)_ASAP7_75t_S?L"', r'\1_ASAP7_75t_R"', block))
    open(target, "w").write(header + "".join("\n " + block for block in kept_blocks) + "\n)\n")
    return found_cells, interconnects


BENCH = """`timescale 1ns/1ps
module test_clock_tb;

  localparam real PERIOD = 10.0;
  localparam real FUNCTIONAL_PERIOD = %(functional).3f;
  localparam int SHIFTS = %(shifts)d;

  logic clk_core = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  int phase = 0;
  int events;

  ammonite_mcc dut (
%(connections)s
  );

  initial begin
    $sdf_annotate("%(sdf)s", dut, , "%(sdf_log)s", "%(delays)s");
    events = $fopen("%(events)s", "w");
  end

  // Log each clock pin's edges with the phase
%(monitors)s

  task automatic mark(input int next_phase);
    phase = next_phase;
    $fdisplay(events, "P %%0d %%0d", phase, longint'($realtime * 1000));
  endtask

  task automatic pulse(input real period);
    $fdisplay(events, "T %%0d %%0d", phase, longint'($realtime * 1000));
    clk_core = 1'b1;
    #(period / 2) clk_core = 1'b0;
    #(period / 2);
  endtask

  // Hold the clock low for three periods with scan_en changing in the middle
  task automatic quiet(input int next_phase, input logic scan_value);
    mark(next_phase);
    #(1.5 * PERIOD) scan_en = scan_value;
    #(1.5 * PERIOD);
  endtask

  initial begin
    #(2 * PERIOD);

    // Functional clock, then SCAN loaded with scan_en low
    $display("NOTE functional pulses");
    mark(0);
    repeat (8) pulse(FUNCTIONAL_PERIOD);
    #(PERIOD) test_mode = 1'b1;
    #(PERIOD) mark(1);
    repeat (4) pulse(PERIOD);

    // Shift, capture and shift again as the test procedure orders them
    $display("NOTE shift, capture, shift with %%0d pulses a shift", SHIFTS);
    quiet(2, 1'b1);
    mark(3);
    repeat (SHIFTS) pulse(PERIOD);
    quiet(4, 1'b0);
    mark(5);
    pulse(PERIOD);
    quiet(6, 1'b1);
    mark(7);
    repeat (SHIFTS) pulse(PERIOD);
    quiet(8, 1'b0);
    mark(9);
    $fclose(events);
    $display("BENCH DONE");
    $finish;
  end

endmodule
"""


def write_bench(path, port_names, cut_nets, leaves, sdf, delays, shifts, folder):
    connections = []
    for name in port_names:
        if name == "clk_core":
            value = "clk_core"
        elif name == "scan_en":
            value = "scan_en"
        elif name in cut_nets and "test_mode" in cut_nets[name]:
            # The mode flop has only an inverted output
            value = "~test_mode"
        else:
            # Hold every other input low: pclk stays still, and the
            # design's own clock gates keep their enables low outside shift
            value = "1'b0"
        connections.append("    .%s(%s)" % (identifier(name), value))
    monitors = []
    for index, (name, pin, _) in enumerate(leaves):
        monitors.append('  always @(dut.%s.%s) $fdisplay(events, "E %d %%0d %%b", longint\'($realtime * 1000), dut.%s.%s);'
                        % (identifier(name), pin, index, identifier(name), pin))
    text = BENCH % {"shifts": shifts, "functional": FUNCTIONAL_PERIOD_PS / 1000.0,
                    "connections": ",\n".join(connections), "monitors": "\n".join(monitors),
                    "sdf": os.path.abspath(sdf), "sdf_log": os.path.abspath(os.path.join(folder, "sdf_annotate.log")),
                    "delays": delays, "events": os.path.abspath(os.path.join(folder, "events.txt"))}
    open(path, "w").write(text)


# Edges of every clock pin, by phase and against each tap pulse
def read_events(path):
    phases = []
    pulses = collections.defaultdict(list)
    edges = collections.defaultdict(list)
    for line in open(path):
        words = line.split()
        if words[0] == "P":
            phases.append((int(words[1]), int(words[2])))
        elif words[0] == "T":
            pulses[int(words[1])].append(int(words[2]))
        elif words[0] == "E":
            edges[int(words[1])].append((int(words[2]), words[3]))
    return phases, pulses, edges


def phase_at(phases, time):
    current = None
    for number, start in phases:
        if start <= time:
            current = number
    return current


def analyse(tally, label, leaves, groups, gated, phases, pulses, edges, shifts, log_text):
    expected = [8, 4, 0, shifts, 0, 1, 0, shifts, 0]
    test_start = dict(phases)[1]
    counts = collections.defaultdict(collections.Counter)
    unknown = set()
    narrow = []
    shift_edges = collections.defaultdict(list)
    for index, (name, pin, _) in enumerate(leaves):
        rise = None
        fall = None
        for time, value in edges.get(index, []):
            phase = phase_at(phases, time)
            if phase is None:
                continue
            if value not in ("0", "1"):
                unknown.add(name)
                continue
            counts[name][(phase, value)] += 1
            if time > test_start:
                if value == "1" and fall is not None and time - fall < NARROWEST_TEST_PULSE_PS:
                    narrow.append((name, "low", time - fall, time))
                if value == "0" and rise is not None and time - rise < NARROWEST_TEST_PULSE_PS:
                    narrow.append((name, "high", time - rise, time))
            if value == "1":
                rise = time
                if phase in SHIFT_PHASES:
                    taps = [tap for tap in pulses[phase] if tap <= time]
                    shift_edges[name].append((phase, len(taps) - 1, time - taps[-1] if taps else None))
            else:
                fall = time

    # Rising edges in every phase. Behind the design's own clock gates the
    # functional and capture pulses depend on enables the cut leaves low, so
    # there a pin may miss pulses but never gain one.
    by_group = collections.defaultdict(list)
    for name, _, _ in leaves:
        by_group[groups[name]].append(name)
    stray = by_group.pop(None, [])
    tally.check(not stray, "%s: every clock pin is behind a column mux (%d are not%s)"
                % (label, len(stray), ", first " + stray[0] if stray else ""))
    for group in sorted(by_group):
        names = by_group[group]
        free = [name for name in names if name not in gated]
        for phase, wanted in enumerate(expected):
            exact = phase not in (0, 1, 5)
            wrong = [name for name in names
                     if counts[name][(phase, "1")] > wanted
                     or ((exact or name not in gated) and counts[name][(phase, "1")] != wanted)]
            tally.check(not wrong, "%s: group %d, %d rising edges in phase %d (%s) at %d clock pins (%d gated)%s"
                        % (label, group, wanted, phase, PHASES[phase], len(names), len(names) - len(free),
                           "" if not wrong else ", %d differ, first %s with %d"
                           % (len(wrong), wrong[0], counts[wrong[0]][(phase, "1")])))

        # Only groups 2 and 3 lose their high shift clock when scan_en falls
        for phase in (2, 4, 6, 8):
            allowed = 1 if phase in (4, 8) and group in (2, 3) else 0
            wrong = [name for name in names if counts[name][(phase, "0")] != allowed]
            tally.check(not wrong, "%s: group %d, %d falling edges in phase %d (%s)%s"
                        % (label, group, allowed, phase, PHASES[phase],
                           "" if not wrong else ", %d pins differ, first %s with %d"
                           % (len(wrong), wrong[0], counts[wrong[0]][(phase, "0")])))
    tally.check(not unknown, "%s: no clock pin unknown after the start (%d are)" % (label, len(unknown)))
    tally.check(not narrow, "%s: no test clock pulse narrower than %d ps (%d are%s)"
                % (label, NARROWEST_TEST_PULSE_PS, len(narrow), "" if not narrow else ", first %s %s %d ps at %d ps" % narrow[0]))

    # Pulse width checks of the cells' models, test phases apart
    widths = [int(found.group(1)) for found in re.finditer(r"timing check \$width failed .* at tick (\d+)", log_text)]
    late = [tick for tick in widths if tick > test_start]
    if widths:
        tally.note("%s: %d pulse width checks failed in the functional pulses" % (label, len(widths) - len(late)))
    tally.check(not late, "%s: no pulse width check fails in the test phases (%d do)" % (label, len(late)))

    # Offsets between the groups at the partition clock pins
    means = {}
    for group in sorted(by_group):
        for kind in ("partition", "top"):
            names = [name for name in by_group[group] if (name.startswith("u_part") and "/" not in name) == (kind == "partition")]
            delays = [delay for name in names for _, _, delay in shift_edges[name] if delay is not None]
            if not delays:
                tally.check(kind == "top", "%s: group %d %s clock pins see shift edges" % (label, group, kind))
                continue
            mean = sum(delays) / len(delays)
            if kind == "partition":
                means[group] = mean
            tally.note("%s: group %d, %d %s clock pins %.1f to %.1f ps after the tap edge, mean %.1f ps"
                       % (label, group, len(names), kind, min(delays), max(delays), mean))
    if sorted(means) != [0, 1, 2, 3]:
        tally.check(False, "%s: all four groups timed at the partition pins" % label)
        return
    offsets = [means[group] - means[0] for group in range(4)]
    steps = [offsets[1], offsets[3] - offsets[2]]
    tally.note("%s: offsets %s ps, steps %s ps" % (label, " ".join("%.1f" % value for value in offsets),
                                                   " ".join("%.1f" % value for value in steps)))
    tally.check(STEP_LEAST_PS <= steps[0] <= STEP_MOST_PS, "%s: group 1 step %.1f ps within %d to %d ps"
                % (label, steps[0], STEP_LEAST_PS, STEP_MOST_PS))
    tally.check(abs(offsets[2] - PERIOD_PS / 2) <= HALF_TOLERANCE_PS, "%s: group 2 offset %.1f ps within %d ps of half a period"
                % (label, offsets[2], HALF_TOLERANCE_PS))
    tally.check(STEP_LEAST_PS <= steps[1] <= STEP_MOST_PS, "%s: group 3 step %.1f ps within %d to %d ps"
                % (label, steps[1], STEP_LEAST_PS, STEP_MOST_PS))
    tally.check(offsets[3] < PERIOD_PS, "%s: group 3 offset %.1f ps inside the period" % (label, offsets[3]))

    # Every pin of a group before every pin of the next, pulse by pulse
    out_of_order = 0
    for phase in SHIFT_PHASES:
        for pulse in range(len(pulses[phase])):
            window = []
            for group in range(4):
                times = [delay for name in by_group[group] for (edge_phase, number, delay) in shift_edges[name]
                         if edge_phase == phase and number == pulse and delay is not None]
                window.append((min(times), max(times)) if times else None)
            if None in window or any(window[group][1] >= window[group + 1][0] for group in range(3)) \
                    or window[3][1] >= PERIOD_PS:
                out_of_order += 1
    tally.check(out_of_order == 0, "%s: each of %d shift pulses reaches groups 0, 1, 2 and 3 in that order within the period (%d do not)"
                % (label, len(pulses[3]) + len(pulses[7]), out_of_order))


# Run one bench with the cells' timing on, at 1 ps
def simulate_timed(top, sources, log, timeout_s=1800):
    command = shlex.split(gate_sim.SIMULATOR) + ["top=" + top, "log=" + log, "threads=" + gate_sim.THREADS,
                                                 "gates=0", "timed=1", "timeout_s=%d" % timeout_s] + sources
    started = time.time()
    try:
        status = subprocess.run(command).returncode
    except OSError as error:
        print("cannot run %s: %s" % (command[0], error), flush=True)
        status = 127
    text = open(log).read() if os.path.isfile(log) else ""
    return status, text, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Timed simulation of the test clock path of the final top")
    parser.add_argument("--netlist", default="build/ammonite_mcc/final/ammonite_mcc.v")
    parser.add_argument("--part-netlist", default="build/mcc_part/final/mcc_part.v")
    parser.add_argument("--sdf", nargs="+", required=True, help="CORNER=FILE, one for each corner")
    parser.add_argument("--build", default="build/own_sims/test_clock_sdf")
    parser.add_argument("--shifts", type=int, default=8)
    arguments = parser.parse_args()

    tally = gate_sim.Tally("test_clock_sdf_sim")
    os.makedirs(arguments.build, exist_ok=True)
    try:
        models = gate_sim.cell_models()
        pins = cell_pins(models)
        tally.note("reading %s" % arguments.part_netlist)
        part_ports = partition_ports(arguments.part_netlist)
        tally.note("reading %s" % arguments.netlist)
        ports, instances = read_netlist(arguments.netlist)
        leaves, kept, inputs, cut_nets, groups, gates = cut(ports, instances, pins, part_ports)
    except (OSError, CutError) as error:
        tally.check(False, "clock structure cut from the netlist (%s)" % error)
        tally.finish()
    partitions = [name for name, pin, _ in leaves if pin == "clk_core"]
    tally.note("clock structure: %d cells, %d clock pins (%d partitions), inputs %s, cut at %s"
               % (len(kept), len(leaves), len(partitions), " ".join(sorted(inputs)),
                  " ".join("%s (%s)" % (net, name) for net, name in sorted(cut_nets.items()))))
    tally.check(len(partitions) == 8, "cut: %d partition clock pins, 8 expected" % len(partitions))
    tally.check("clk_core" in inputs and "scan_en" in inputs, "cut: clk_core and scan_en drive the clock structure")
    modes = [net for net, name in cut_nets.items() if "test_mode" in name]
    tally.check(len(modes) == 1, "cut: one test mode flop drives the clock structure (%d)" % len(modes))
    netlist = os.path.join(arguments.build, "clock_structure.v")
    port_names = write_cut(netlist, ports, instances, pins, part_ports, leaves, kept, inputs, cut_nets)
    # The partitions' own arcs name pins the cut leaves out, so only the
    # wires to their clock pins are kept
    cells = kept | {name for name, pin, _ in leaves if pin != "clk_core"}
    pins_kept = {"%s/%s" % (name, pin) for name, pin, _ in leaves}
    for name in kept:
        pins_kept.update("%s/%s" % (name, pin) for pin in instances[name][1])
    timed_cells = {name for name in kept if any(direction(instances[name][0], pin, pins, part_ports) == "input"
                                                for pin in instances[name][1])}
    gated = {name for name in gates if gates[name]}
    tally.note("clock structure: %d clock pins behind the design's own %d clock gates"
               % (len(gated), len(set().union(*gates.values()))))

    for entry in arguments.sdf:
        corner, _, source = entry.partition("=")
        folder = os.path.join(arguments.build, corner)
        os.makedirs(folder, exist_ok=True)
        label = corner.upper()

        # Slow corner at its late delays, the fast one at its early delays
        delays = "MINIMUM" if corner == "ff" else "MAXIMUM"
        if not os.path.isfile(source):
            tally.check(False, "%s: SDF %s present" % (label, source))
            continue
        sdf = os.path.join(folder, "clock_structure.sdf")
        found, interconnects = filter_sdf(source, sdf, cells, pins_kept)
        missing = sorted(timed_cells - found)
        tally.check(not missing, "%s: SDF times every cell of the clock structure (%d of %d, %d wires%s)"
                    % (label, len(found & timed_cells), len(timed_cells), interconnects,
                       "" if not missing else ", first missing " + missing[0]))
        tally.note("%s: %s delays from %s" % (label, delays.lower(), source))
        bench = os.path.join(folder, "test_clock_tb.sv")
        write_bench(bench, port_names, cut_nets, leaves, sdf, delays, arguments.shifts, folder)
        status, output, seconds = simulate_timed("test_clock_tb", models + [netlist, bench],
                                                 os.path.join(folder, "sim.log"))
        tally.note("%s: simulated in %.0f s" % (label, seconds))
        finished = any(line.strip() == "BENCH DONE" for line in output.splitlines())
        tally.check(status == 0 and finished, "%s: simulation ran to its end (exit %d)" % (label, status))
        annotate_log = os.path.join(folder, "sdf_annotate.log")
        problems = [line for line in output.splitlines() if re.search(r"sdf|SDF", line) and re.search(r"rror|arning", line)]
        tally.check(not problems, "%s: SDF annotated without warnings%s" % (label, "" if not problems else ", first: " + problems[0]))
        events = os.path.join(folder, "events.txt")
        if not finished or not os.path.isfile(events):
            continue
        phases, pulses, edges = read_events(events)
        analyse(tally, label, leaves, groups, gated, phases, pulses, edges, arguments.shifts, output)
    tally.finish()


if __name__ == "__main__":
    main()
