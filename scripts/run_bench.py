#!/usr/bin/env python3
# Testbench runner
import argparse
import json
import os
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/ammonite_mcc.json")
parser.add_argument("--build", default="build/bench/verilator")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--only", default="", help="comma-separated run or test names")
args = parser.parse_args()

design = json.load(open(args.design))
bench = design["bench"]
period_ns = design["clocks"][0]["period_ns"]

# Collect sources: kit cell models and macro models stand in for what sign-off supplies
sources = ["tb/cells/kit_cells.sv"]
sources += sorted(os.path.join("rtl/models", name) for name in os.listdir("rtl/models"))
sources += design["files"] + bench["files"]
missing = [path for path in sources if not os.path.isfile(path)]
if missing:
    print("run_bench: missing files: " + " ".join(missing))
    sys.exit(1)

# Build once
os.makedirs(args.build, exist_ok=True)
command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
           "--x-initial", "unique", "--x-assign", "unique",
           "--top-module", bench["top"], "--Mdir", args.build, "-o", "bench",
           "-j", str(args.jobs), "--output-groups", str(args.jobs)]
command += ["-I" + path for path in design.get("inc", []) + bench.get("inc", [])]
command += sources
print("run_bench: building " + bench["top"] + " from %d files" % len(sources), flush=True)
started = time.time()
build = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
open(os.path.join(args.build, "build.log"), "w").write(build.stdout)
if build.returncode != 0:
    print(build.stdout[-4000:])
    print("run_bench: build failed")
    sys.exit(1)
print("run_bench: built in %.0f s" % (time.time() - started), flush=True)

# Run each entry with the clock period that sign-off appends
wanted = [name for name in args.only.split(",") if name]
passed = 0
failed = 0
total_seconds = 0.0
for plusargs in bench["plusargs"]:
    name = plusargs.replace("+", "").replace(" ", ",")
    test = name.split(",")[0]
    if wanted and not any(item in (name, test, test.replace("test=", "")) for item in wanted):
        continue
    run = [os.path.join(args.build, "bench"), "+verilator+seed+1"] + plusargs.split() + ["+period_ns=%g" % period_ns]
    started = time.time()
    try:
        result = subprocess.run(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        code = -1
    seconds = time.time() - started
    total_seconds += seconds
    log = os.path.join(args.build, name.replace("=", "_") + ".log")
    open(log, "w").write(output)
    # Leave out the simulator's own closing report, which follows the bench's last line
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else ""
    bad = code != 0 or last != "BENCH PASS" or "BENCH FAIL" in output or "%Error" in output
    for line in lines:
        if line.startswith("FIGURE"):
            print("  " + line)
    if bad:
        failed += 1
        print("FAIL %-28s %5.1f s  (%s)" % (name, seconds, log), flush=True)
        for line in lines[-6:]:
            print("    " + line)
    else:
        passed += 1
        print("PASS %-28s %5.1f s" % (name, seconds), flush=True)

print("run_bench: runs took %.1f s together" % total_seconds)
print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed or not passed else 0)
