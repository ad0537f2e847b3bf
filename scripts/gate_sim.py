# Shared parts of the gate-level checks
import glob
import os
import re
import shlex
import subprocess
import sys
import time

SIMULATOR = os.environ.get("SIMULATE", "tools/simulate.sh")
THREADS = os.environ.get("SIM_THREADS", "3")


class Tally:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def check(self, ok, what):
        if ok:
            self.passed += 1
            print("PASS " + what, flush=True)
        else:
            self.failed += 1
            print("FAIL " + what, flush=True)
        return ok

    def note(self, text):
        print(self.name + ": " + text, flush=True)

    def finish(self):
        print("%d passed, %d failed" % (self.passed, self.failed), flush=True)
        sys.exit(0 if self.failed == 0 and self.passed > 0 else 1)


# Behavioural models of the kit's cells, regular Vt only
def cell_models():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    models = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    models.append(os.path.join(folder, "empty.v"))
    if len(models) < 6 or not all(os.path.isfile(path) for path in models):
        raise FileNotFoundError("cell models missing in " + folder)
    return models


def macro_models(folder="rtl/models"):
    models = sorted(glob.glob(os.path.join(folder, "*.sv")))
    if not models:
        raise FileNotFoundError("no macro models in " + folder)
    return models


# Copy a netlist with its low-Vt cells mapped to the regular-Vt models. The
# kit ships behavioural models for one Vt only, and the function is the same.
def copy_netlist(source, target):
    if not os.path.isfile(source):
        raise FileNotFoundError(source)
    text = open(source).read()
    os.makedirs(os.path.dirname(target), exist_ok=True)
    open(target, "w").write(re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", text))
    return target


# Run one bench and return its exit status and printed lines
def simulate(top, sources, log, gates=False, seed=1, timeout_s=1800, plusargs=(), timed=False):
    command = shlex.split(SIMULATOR) + ["top=" + top, "log=" + log, "seed=%d" % seed,
                                         "threads=" + THREADS, "gates=%d" % int(gates), "timed=%d" % int(timed),
                                         "timeout_s=%d" % timeout_s] + list(plusargs) + sources
    started = time.time()
    try:
        status = subprocess.run(command).returncode
    except OSError as error:
        print("cannot run %s: %s" % (command[0], error), flush=True)
        status = 127
    text = open(log).read() if os.path.isfile(log) else ""
    return status, text, time.time() - started


# Count a bench's own PASS and FAIL lines, which must end with BENCH DONE
def read_bench(tally, status, text, label):
    lines = text.splitlines()
    for line in lines:
        if line.startswith("PASS ") or line.startswith("FAIL "):
            tally.check(line.startswith("PASS "), label + ": " + line[5:])
        elif line.startswith("NOTE "):
            print("  " + label + ": " + line[5:], flush=True)
    finished = any(line.strip() == "BENCH DONE" for line in lines)
    tally.check(status == 0 and finished,
                "%s: simulation ran to its end (exit %d%s)" % (label, status, "" if finished else ", no BENCH DONE"))


# Scan chains of a netlist, traced through buffers, inverters, flip-flops,
# lockup latches and partition instances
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


# Spare flip-flops whose clock and scan enable sit on their cluster's tie-low
# net, which join no chain
def held_spares(instances):
    held = set()
    for cell, name, pins in instances:
        found = re.match(r"^\\?(spare_\d+)_flop\d+$", name)
        if found and cell.startswith("SDFH"):
            low = found.group(1) + "_lo"
            if all([net.lstrip("\\").strip() for net in pins.get(pin, [])] == [low] for pin in ("CLK", "SE")):
                held.add(name)
    return held


# Follow each chain from its scan_in bit through buffers, inverters, flip-flops and lockup latches
def trace_chains(ports, instances, assigns, part_chains, chains):
    loads = {}
    for cell, name, pins in instances:
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                loads.setdefault(net, []).append((cell, name, pin, position, len(bits), pins))
    for target, source in assigns:
        loads.setdefault(source, []).append(("assign", target, "A", 0, 1, {"Y": [target]}))
    held = held_spares(instances)
    flops = sum(1 for cell, name, _ in instances if cell.startswith("SDFH") and name not in held)
    print("gate_sim: %d scan flip-flops, and %d spare ones held by tie cells on no chain" % (flops, len(held)),
          flush=True)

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
