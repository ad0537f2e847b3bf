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
    open(target, "w").write(re.sub(r"_ASAP7_75t_L\b", "_ASAP7_75t_R", text))
    return target


# Run one bench and return its exit status and printed lines
def simulate(top, sources, log, gates=False, seed=1, timeout_s=1800):
    command = shlex.split(SIMULATOR) + ["top=" + top, "log=" + log, "seed=%d" % seed,
                                         "threads=" + THREADS, "gates=%d" % int(gates),
                                         "timeout_s=%d" % timeout_s] + sources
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
