#!/usr/bin/env python3
# Hand-off copy of a level's views and sign-off reports
import argparse
import gzip
import json
import os
import shutil
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
REPORTS = ("setup", "hold")

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--views", required=True, help="folder that make views wrote")
parser.add_argument("--run", help="sign-off run folder of the burst workload; without it only the views are copied")
parser.add_argument("--shift-run", help="sign-off run folder of the shift workload")
parser.add_argument("--out", required=True)
args = parser.parse_args()

problems = []


def say(text):
    print(f"handoff: {args.level}: {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        problems.append(f"missing {path}")
        return False
    return True


if args.run and not args.shift_run:
    parser.error("--run needs --shift-run")

# Start from an empty folder, so that no stale view stays behind. The reports
# stay when only the views are copied, since the sign-off run that writes
# them compares the committed views first.
reports = os.path.join(args.out, "reports")
if os.path.isdir(args.out):
    for name in os.listdir(args.out):
        path = os.path.join(args.out, name)
        if name != "reports" and os.path.isfile(path):
            os.remove(path)
if args.run and os.path.isdir(reports):
    shutil.rmtree(reports)
os.makedirs(args.out, exist_ok=True)

# Copy the views that are committed
names = [f"{args.level}.lef"] + [f"{args.level}_{corner.lower()}.lib" for corner in CORNERS] \
    + [f"{args.level}.{mode}.sdc" for mode in MODES] + ["MANIFEST"]
for name in names:
    source = os.path.join(args.views, name)
    if need(source):
        shutil.copyfile(source, os.path.join(args.out, name))
        say(f"copied {name}")

if not args.run:
    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        sys.exit(1)
    say(f"PASS {len(names)} views in {args.out}")
    sys.exit(0)
os.makedirs(reports)

# Compress the timing reports without a time stamp, so that equal reports
# give equal files
for mode in MODES:
    for corner in CORNERS:
        for kind in REPORTS:
            source = os.path.join(args.run, "timing", mode, corner, f"{kind}.rpt")
            if not need(source):
                continue
            target = os.path.join(args.out, "reports", f"timing_{mode}_{corner.lower()}_{kind}.rpt.gz")
            with open(source, "rb") as handle, open(target, "wb") as raw:
                with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as packed:
                    packed.write(handle.read())
        say(f"timing reports of {mode} at {corner}")


# Summarize each run's verdict, slack and drop from its report
def summary(run, workload):
    path = os.path.join(run, "report.json")
    if not need(path):
        return []
    report = json.load(open(path))
    lines = [f"Workload {workload}: signoff {report.get('version', '?')}, {report.get('verdict', '?')}"]
    checks = report.get("checks", {})
    for check in ("slack", "ir", "power"):
        if check not in checks:
            if workload == "burst" or check != "slack":
                problems.append(f"{path} has no {check} check")
            continue
        lines.append(f"  {check}: {checks[check]['status']}")
        for item in checks[check].get("items", []):
            if check == "slack" and item["status"] == "pass":
                continue
            lines.append(f"    {item['status']} {item['name']}: {item.get('text', '')}")
    return lines


text = [f"Sign-off summary of {args.level}, written by scripts/handoff.py from the runs in",
        f"{args.run} and {args.shift_run}.", ""]
text += summary(args.run, "burst")
text += [""] + summary(args.shift_run, "shift")
open(os.path.join(args.out, "reports", "signoff_summary.txt"), "w").write("\n".join(text) + "\n")
say("wrote reports/signoff_summary.txt")

if problems:
    for problem in problems:
        say(f"FAIL {problem}")
    sys.exit(1)
say(f"PASS {len(names)} views and {len(MODES) * len(CORNERS) * len(REPORTS)} timing reports in {args.out}")
