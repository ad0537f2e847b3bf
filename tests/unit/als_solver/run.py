#!/usr/bin/env python3
# Solver and ratio unit tests
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

BENCHES = {
    "ratio_unit_tb": ["rtl/lib/ratio_unit.sv"],
    "als_solver_tb": ["rtl/lib/ratio_unit.sv", "rtl/part/complex_multiplier.sv", "rtl/part/als_solver.sv"],
}


def run(command, cwd, log):
    print("run.py: " + " ".join(str(word) for word in command), flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Build and run the solver unit benches.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "solver" / "unit")
    parser.add_argument("--bench", choices=sorted(BENCHES), action="append")
    parser.add_argument("--prepare-only", action="store_true",
                        help="write the vectors and a file list per bench, and run nothing")
    arguments = parser.parse_args()
    arguments.out = arguments.out.resolve()
    if not arguments.prepare_only and shutil.which("verilator") is None:
        print("run.py: FAIL, verilator is not installed")
        return 1

    # Generate vectors
    vectors = arguments.out / "vectors"
    command = [sys.executable, HERE / "golden.py", "--out", vectors, "--seed", str(arguments.seed)]
    print("run.py: generating vectors", flush=True)
    if subprocess.run(command).returncode != 0:
        print("run.py: FAIL, golden model did not finish")
        return 1

    failed = []
    for bench in arguments.bench or sorted(BENCHES):
        sources = [ROOT / path for path in BENCHES[bench]] + [HERE / f"{bench}.sv"]
        work = arguments.out / bench
        work.mkdir(parents=True, exist_ok=True)
        file_list = work / "files.f"
        file_list.write_text("".join(f"{source}\n" for source in sources))
        if arguments.prepare_only:
            print(f"run.py: {bench} sources in {file_list}, run it in {vectors}")
            continue

        # Build, then run in the vector folder
        build = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "--top-module", bench,
                 "-Mdir", work / "obj", "-o", bench, "-f", file_list]
        if run(build, ROOT, work / "build.log") != 0:
            print(f"run.py: {bench} FAIL, build error, see {work / 'build.log'}")
            failed.append(bench)
            continue
        log = work / "run.log"
        status = run([work / "obj" / bench, f"+verilator+seed+{arguments.seed}"], vectors, log)

        # Judge by the exit status and the bench's own verdict
        text = log.read_text()
        for line in text.splitlines():
            if line.startswith(bench) or line.startswith("  word") or line.startswith("  ratio"):
                print("  " + line)
        if status == 0 and f"{bench}: PASS" in text:
            print(f"run.py: {bench} PASS")
        else:
            print(f"run.py: {bench} FAIL (exit {status}), see {log}")
            failed.append(bench)

    if failed:
        print("run.py: FAIL: " + ", ".join(failed))
        return 1
    if not arguments.prepare_only:
        print("run.py: all benches PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
