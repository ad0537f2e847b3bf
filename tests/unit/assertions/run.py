#!/usr/bin/env python3
# Partition assertions against test mode
import argparse
import os
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import gate_sim  # noqa: E402

CHECKS = {
    "fifo_full": ("sample_fifo", "sample_fifo: write to a full FIFO"),
    "decoder_lanes": ("pair_decoder", "pair_decoder: more updates than lanes"),
    "queue_full": ("bank_queue", "bank_queue: push to a full queue"),
    "queue_empty": ("bank_queue", "bank_queue: pop from an empty queue"),
    "pipeline_late": ("bank_pipeline", "bank_pipeline: update without conflict reached the write port late"),
    "solver_start": ("als_solver", "als_solver: start while busy"),
    "solver_ratio": ("als_solver", "als_solver: no ratio in the slot of the last product"),
}

# Whether the assertion must fire: in func, in test mode, with test mode
# entered at the checking edge, after test mode without a reset, and after
# test mode and a reset
MODES = {"func": True, "test": False, "entry": False, "after": False, "rearm": True}

SOURCES = ["lib/clock_gate.sv", "lib/ratio_unit.sv", "part/sample_fifo.sv", "part/pair_decoder.sv",
           "part/bank_queue.sv", "part/bank_pipeline.sv", "part/complex_multiplier.sv", "part/als_solver.sv"]


def judge(check, mode, status, text):
    expected = CHECKS[check][1]
    errors = [line for line in text.splitlines() if re.match(r"(ERROR|FATAL|%Error)", line)]
    if "bad input for %s applied" % check not in text:
        return "the bench did not apply the bad input (exit %d)" % status
    if MODES[mode]:
        others = [line for line in errors if not line.endswith(": " + expected)]
        if status == 0:
            return "passed, where the assertion should fire"
        if not errors:
            return "failed with exit %d but no assertion message" % status
        if others:
            return "failed with another message: " + others[0]
        return None
    if status != 0 or errors:
        return "fired or failed in %s (exit %d): %s" % (mode, status, errors[0] if errors else "")
    return None


def main():
    parser = argparse.ArgumentParser(description="Check that each partition assertion fires in func and not in test mode.")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder to test")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "assertions")
    parser.add_argument("--check", choices=sorted(CHECKS), action="append")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    sources = [str(ROOT / "tb" / "cells" / "kit_cells.sv")]
    sources += [str(arguments.rtl.resolve() / path) for path in SOURCES]
    sources.append(str(HERE / "assertions_tb.sv"))
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print("run.py: FAIL, missing " + " ".join(missing))
        return 1

    tally = gate_sim.Tally("run.py")
    rows = []
    for check in arguments.check or list(CHECKS):
        for mode, fires in MODES.items():
            # Pass the plusargs in a file, since the wrapper reads every name=value word as a setting
            work = arguments.out.resolve() / ("%s_%s" % (check, mode))
            work.mkdir(parents=True, exist_ok=True)
            plusargs = work / "plusargs.f"
            plusargs.write_text("+check=%s\n+mode=%s\n" % (check, mode))
            log = work / "sim.log"
            status, text, seconds = gate_sim.simulate("assertions_tb", sources + ["-f", str(plusargs)],
                                                      str(log), timeout_s=300)
            problem = judge(check, mode, status, text)
            outcome = "fires" if fires else "silent"
            tally.check(problem is None, "%-14s %-6s expected %-6s %5.1f s%s" % (
                check, mode, outcome, seconds, "" if problem is None else "  (" + problem + ", " + str(log) + ")"))
            rows.append((check, mode, outcome, problem is None))

    # Summarize by assertion
    print("%-14s %-14s %s" % ("check", "module", " ".join("%-6s" % mode for mode in MODES)))
    for check in arguments.check or list(CHECKS):
        cells = ["%-6s" % ("ok" if ok else "WRONG") for name, mode, outcome, ok in rows if name == check]
        print("%-14s %-14s %s" % (check, CHECKS[check][0], " ".join(cells)))
    tally.finish()


if __name__ == "__main__":
    sys.exit(main())
