#!/usr/bin/env python3
"""Clock trunk repeater spacing from the cell tables and the wire's RC"""
import argparse
import bisect
import gzip
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True, help="slow-corner Liberty with the repeater")
parser.add_argument("--cell", default="INVx13_ASAP7_75t_L")
parser.add_argument("--ohm-per-um", type=float, required=True, help="wire resistance")
parser.add_argument("--ff-per-um", type=float, required=True, help="wire capacitance")
parser.add_argument("--derate", type=float, default=1.05, help="late derate on cells and wires")
parser.add_argument("--lengths", default="40,60,80,100,118,140,160,200,240,300")
args = parser.parse_args()


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_text(text, cell):
    start = text.find("cell (%s)" % cell)
    if start < 0:
        sys.exit("trunk_stage.py: no cell %s in %s" % (cell, args.liberty))
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index]
    sys.exit("trunk_stage.py: cell %s is not closed" % cell)


def table(text, kind):
    match = re.search(kind + r"\s*\(\w+\)\s*\{(.*?)\}", text, re.S)
    if not match:
        sys.exit("trunk_stage.py: no %s table" % kind)
    body = match.group(1)
    first = [float(v) for v in re.search(r'index_1\s*\("([^"]*)"\)', body).group(1).split(",")]
    second = [float(v) for v in re.search(r'index_2\s*\("([^"]*)"\)', body).group(1).split(",")]
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
    return first, second, rows


def lookup(data, slew, load):
    first, second, rows = data

    def span(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    a, b = span(first, slew)
    c, d = span(second, load)
    fx = (slew - first[a]) / (first[b] - first[a])
    fy = (load - second[c]) / (second[d] - second[c])
    return (rows[a][c] * (1 - fx) * (1 - fy) + rows[a][d] * (1 - fx) * fy
            + rows[b][c] * fx * (1 - fy) + rows[b][d] * fx * fy)


text = cell_text(read(args.liberty), args.cell)
input_cap = float(re.search(r"pin \(A\).*?capacitance : ([0-9.]+)", text, re.S).group(1))
output = text[text.index("pin (Y)"):]
delay = {edge: table(output, "cell_" + edge) for edge in ("rise", "fall")}
slope = {edge: table(output, edge + "_transition") for edge in ("rise", "fall")}

# Each stage drives its wire and the next repeater; the slew settles after a
# few stages, so each length is run until it repeats
print("trunk_stage.py: %s, %.1f ohm/um, %.3f fF/um, input %.2f fF" %
      (args.cell, args.ohm_per_um, args.ff_per_um, input_cap))
print("%10s %10s %10s %12s" % ("length_um", "stage_ps", "slew_ps", "ps_per_100um"))
best = None
for length in [float(v) for v in args.lengths.split(",")]:
    wire_r = args.ohm_per_um * length
    wire_c = args.ff_per_um * length
    load = wire_c + input_cap
    slew = 40.0
    total = 0.0
    for stage in range(8):
        edge = "rise" if stage % 2 == 0 else "fall"
        cell = lookup(delay[edge], slew, load)
        driven = lookup(slope[edge], slew, load)
        # Distributed wire, far end: 0.38 rcL^2 plus the lumped load through the wire
        wire = (0.38 * wire_r * wire_c + 0.69 * wire_r * input_cap) * 1e-3
        slew = math.sqrt(driven ** 2 + (2.2 * wire / 0.69) ** 2)
        if stage >= 6:
            total += (cell + wire) * args.derate
    stage_ps = total / 2
    per_100 = 100.0 * stage_ps / length
    print("%10.0f %10.1f %10.1f %12.1f" % (length, stage_ps, slew, per_100))
    if best is None or per_100 < best[1]:
        best = (length, per_100)
print("trunk_stage.py: fastest spacing %.0f um at %.1f ps per 100 um" % best)
