#!/usr/bin/env python3
# Parts of sign-off's worst static drop

import argparse
import csv
import os
import re
import sys
import time

import numpy as np


class PartsError(Exception):
    pass


def fail(message):
    raise PartsError(message)


def progress(message):
    print("ir_parts: " + message, flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="sign-off's ir folder, with NET.tcl, NET.current.csv and NET.voltage.csv")
parser.add_argument("--network", required=True, help="folder with NET.sp, the grid's resistors as write_pg_spice gives them")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--run", default="", help="name of the run, for the table's heading")
parser.add_argument("--feed-um", type=float, default=2.0,
                    help="M9 within this distance of a source box counts as the bump's feed")
parser.add_argument("--part-lef", required=True, help="the partition's LEF, for its size")
parser.add_argument("--partition-pattern", default=r"^u_part\d+$")
parser.add_argument("--out", required=True)
parser.add_argument("--tolerance", type=float, default=1e-9)
parser.add_argument("--max-iterations", type=int, default=100000)
args = parser.parse_args()

SHORT_OHMS = 1.001e-3
PARTS = ["bumps", "M9", "V8", "M8", "V7", "M7", "V6", "M6 pin stripe", "rest"]
STACK = ["V8", "V7", "M7", "V6"]


# Sign-off's files

def read_session(path):
    """The supply, source boxes and instance powers that sign-off gave its solver."""
    if not os.path.isfile(path):
        fail("missing " + path)
    text = open(path).read()
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not (volts and watts and sources):
        fail("%s: no volts, watts or sources line" % path)
    pairs = re.findall(r'"([^"]*)"', watts.group(1))
    if len(pairs) % 2:
        fail("%s: the watts list has an odd length" % path)
    power = {}
    for name, value in zip(pairs[0::2], pairs[1::2]):
        # Undo Tcl's backslash quoting of the brackets in the names
        power[re.sub(r"\\(.)", r"\1", name)] = float(value)
    boxes = [(layer, tuple(int(v) for v in numbers.split('" "')))
             for layer, numbers in re.findall(r'\[list "(M\d+)" \[list "([-\d" ]+)"\]\]', sources.group(1))]
    if not boxes:
        fail("%s: no source boxes" % path)
    return float(volts.group(1)), power, boxes


def read_voltages(path):
    if not os.path.isfile(path):
        fail("missing " + path)
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail("%s: unexpected header %s" % (path, header))
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row[0].replace("\\", ""), row[2], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                fail("%s line %d: cannot read %s" % (path, number, row))
    if not rows:
        fail(path + ": no rows")
    return rows


def read_currents(path):
    if not os.path.isfile(path):
        fail("missing " + path)
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[6] != "Current":
            fail("%s: unexpected header %s" % (path, header))
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                rows.append(("Node_%s_%d_%d" % (row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000)),
                             "Node_%s_%d_%d" % (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000)),
                             float(row[6])))
            except (IndexError, ValueError):
                fail("%s line %d: cannot read %s" % (path, number, row))
    if not rows:
        fail(path + ": no rows")
    return rows


def read_network(path):
    if not os.path.isfile(path):
        fail("missing " + path)
    index = {}
    heads, tails, ohms = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("R"):
                continue
            words = line.split()
            if len(words) != 4 or not words[3].startswith("R="):
                fail("%s line %d: cannot read %r" % (path, number, line.strip()))
            for name, into in ((words[1], heads), (words[2], tails)):
                into.append(index.setdefault(name, len(index)))
            try:
                ohms.append(float(words[3][2:]))
            except ValueError:
                fail("%s line %d: cannot read %r" % (path, number, line.strip()))
    if not ohms:
        fail(path + ": no resistors")
    return index, np.array(heads), np.array(tails), np.array(ohms)


# Solver

def solve(conductance, heads, tails, fixed, loads, label):
    """Drop at every node for the loads, the fixed nodes held at zero, by conjugate gradients."""
    size = len(loads)
    free = ~fixed
    number = np.full(size, -1)
    number[free] = np.arange(int(free.sum()))
    unknowns = int(free.sum())
    diagonal = np.zeros(unknowns)
    np.add.at(diagonal, number[heads[free[heads]]], conductance[free[heads]])
    np.add.at(diagonal, number[tails[free[tails]]], conductance[free[tails]])
    both = free[heads] & free[tails]
    rows = np.concatenate([number[heads[both]], number[tails[both]]])
    columns = np.concatenate([number[tails[both]], number[heads[both]]])
    weights = np.concatenate([conductance[both], conductance[both]])

    def multiply(vector):
        return diagonal * vector - np.bincount(rows, weights=weights * vector[columns], minlength=unknowns)

    right = loads[free]
    inverse = 1.0 / diagonal
    solution = np.zeros(unknowns)
    residual = right.copy()
    direction = inverse * residual
    rho = residual @ direction
    target = args.tolerance * np.linalg.norm(right)
    iterations = 0
    while np.linalg.norm(residual) > target:
        if iterations >= args.max_iterations:
            fail("%s: no convergence in %d iterations" % (label, iterations))
        product = multiply(direction)
        alpha = rho / (direction @ product)
        solution += alpha * direction
        residual -= alpha * product
        adjusted = inverse * residual
        following = residual @ adjusted
        direction = adjusted + (following / rho) * direction
        rho = following
        iterations += 1
        if iterations % 5000 == 0:
            progress("%s: iteration %d, residual %.3g of %.3g" % (label, iterations, np.linalg.norm(residual), target))
    if not np.isfinite(solution).all():
        fail(label + ": the solution is not finite")
    drop = np.zeros(size)
    drop[free] = solution
    progress("%s: %d unknowns, %d iterations" % (label, unknowns, iterations))
    return drop


# One rail

def split(net):
    started = time.time()
    volts, power, boxes = read_session(os.path.join(args.ir, net + ".tcl"))
    voltages = read_voltages(os.path.join(args.ir, net + ".voltage.csv"))
    progress("%s: reading %s" % (net, os.path.join(args.network, net + ".sp")))
    index, heads, tails, ohms = read_network(os.path.join(args.network, net + ".sp"))
    if (ohms <= 0).any():
        fail("%s: a resistor of zero ohms or less" % net)
    names = [None] * len(index)
    for name, number in index.items():
        names[number] = name
    kinds = []
    layers = []
    xs = np.zeros(len(names))
    ys = np.zeros(len(names))
    for number, name in enumerate(names):
        found = re.fullmatch(r"(Node|ITermNode|BPinNode)_(\w+?)_(-?\d+)_(-?\d+)", name)
        if not found:
            fail("%s: cannot read the node name %s" % (net, name))
        kinds.append(found.group(1))
        layers.append(found.group(2))
        xs[number] = int(found.group(3)) / 1000
        ys[number] = int(found.group(4)) / 1000
    kinds = np.array(kinds)
    layers = np.array(layers)
    supply = volts if net != "VSS" else 0.0
    fixed = kinds == "BPinNode"
    # Hold every node under a source box, as the solver does, not only the one
    # that the resistor list ties to the box's pin node
    for layer, (left, low, right, high) in boxes:
        fixed |= (layers == layer) & (xs >= left / 1000) & (xs <= right / 1000) & (ys >= low / 1000) & (ys <= high / 1000)
    if not fixed.any():
        fail(net + ": the network has no source node")

    # Loads at the instance nodes, as sign-off states them
    loads = np.zeros(len(names))
    unplaced = 0
    for instance, layer, x, y, _ in voltages:
        amps = power.get(instance, 0.0) / volts
        node = index.get("ITermNode_%s_%d_%d" % (layer, round(x * 1000), round(y * 1000)))
        if node is None:
            unplaced += amps
            continue
        loads[node] += amps
    if unplaced > 1e-6 * loads.sum():
        fail("%s: %.3g A of load has no instance node in the network" % (net, unplaced))
    stated = sum(power.values()) / volts
    if abs(loads.sum() - stated) > 1e-6 * stated:
        fail("%s: the voltage file's instances draw %.6g A of the %.6g A that sign-off gave its solver"
             % (net, loads.sum(), stated))

    # Join the nodes that resistors of 1 mOhm or less hold together: the ties
    # of the pin nodes and the short pieces across the wide M8 and M9 straps.
    # The solver converges poorly across them, and they carry a few mA at
    # most, so their share of the drop is a few microvolts.
    tie = ohms <= SHORT_OHMS
    pins = np.isin(kinds[heads], ["ITermNode", "BPinNode"]) | np.isin(kinds[tails], ["ITermNode", "BPinNode"])
    if (pins & ~tie).any():
        fail("%s: a pin node is tied to the grid by more than %g ohm" % (net, SHORT_OHMS))
    label = np.arange(len(names))
    while True:
        low = np.minimum(label[heads[tie]], label[tails[tie]])
        before = label.copy()
        np.minimum.at(label, heads[tie], low)
        np.minimum.at(label, tails[tie], low)
        label = label[label]
        if np.array_equal(label, before):
            break
    roots, label = np.unique(label, return_inverse=True)
    keep = ~tie
    conductance = 1.0 / ohms[keep]
    joined = np.zeros(len(roots), dtype=bool)
    joined[label[fixed]] = True
    merged_loads = np.bincount(label, weights=loads, minlength=len(roots))
    merged = solve(conductance, label[heads[keep]], label[tails[keep]], joined, merged_loads, net)
    drop = merged[label]

    worst_error = 0.0
    for instance, layer, x, y, value in voltages:
        node = index["ITermNode_%s_%d_%d" % (layer, round(x * 1000), round(y * 1000))]
        worst_error = max(worst_error, abs(abs(value - supply) - drop[node]))
    amps = np.zeros(len(heads))
    amps[keep] = (drop[heads[keep]] - drop[tails[keep]]) * conductance
    pairs = {}
    for number, (head, tail) in enumerate(zip(heads.tolist(), tails.tolist())):
        pairs.setdefault((min(head, tail), max(head, tail)), []).append(number)
    current_error = 0.0
    matched = 0
    for head_name, tail_name, value in read_currents(os.path.join(args.ir, net + ".current.csv")):
        head, tail = index.get(head_name), index.get(tail_name)
        numbers = pairs.get((min(head, tail), max(head, tail))) if head is not None and tail is not None else None
        if numbers is None:
            fail("%s: the current file's resistor %s %s is not in the network" % (net, head_name, tail_name))
        if keep[numbers[0]]:
            current_error = max(current_error, abs(abs(amps[numbers[0]]) - value))
            matched += 1
    largest = np.abs(amps).max()
    progress("%s: solved drops within %.3g mV of the voltage file, currents within %.3g mA of the current file "
             "(%d resistors above %g ohm; largest current %.3g mA)"
             % (net, worst_error * 1e3, current_error * 1e3, matched, SHORT_OHMS, largest * 1e3))
    if worst_error > 0.02e-3 or current_error > 0.01 * largest:
        fail("%s: the network does not reproduce sign-off's files" % net)

    # Worst partition and worst top cell, from the voltage file
    partition = re.compile(args.partition_pattern)
    rows = sorted(voltages, key=lambda row: -abs(row[4] - supply))
    worst = next((row for row in rows if partition.match(row[0])), None)
    cell = next((row for row in rows if not partition.match(row[0])), None)
    if worst is None or cell is None:
        fail("%s: the voltage file has no partition or no top cell" % net)
    node = index["ITermNode_%s_%d_%d" % (worst[1], round(worst[2] * 1000), round(worst[3] * 1000))]

    # Each resistor's share of that drop: its current times the current that a
    # unit load at the node alone would give it, times its resistance
    unit = np.zeros(len(names))
    unit[node] = 1.0
    response = solve(conductance, label[heads[keep]], label[tails[keep]], joined,
                     np.bincount(label, weights=unit, minlength=len(roots)), net + " unit load")[label]
    shares = np.zeros(len(heads))
    shares[keep] = (drop[heads[keep]] - drop[tails[keep]]) * (response[heads[keep]] - response[tails[keep]]) * conductance
    total = drop[node]
    if abs(shares.sum() - total) > 1e-6 * total:
        fail("%s: the shares add up to %.6g V, not %.6g V" % (net, shares.sum(), total))

    # Group the resistors
    head_layer, tail_layer = layers[heads], layers[tails]
    group = np.full(len(heads), "rest", dtype=object)
    metal = head_layer == tail_layer
    for name in ("M9", "M8", "M7"):
        group[metal & (head_layer == name)] = name
    for name, low, high in (("V8", "M8", "M9"), ("V7", "M7", "M8"), ("V6", "M6", "M7")):
        group[((head_layer == low) & (tail_layer == high)) | ((head_layer == high) & (tail_layer == low))] = name
    width, height = read_size(args.part_lef)
    part_boxes = [(x - width / 2, y - height / 2, x + width / 2, y + height / 2)
                  for instance, _, x, y, _ in voltages if partition.match(instance)]
    on_m6 = metal & (head_layer == "M6")
    inside = np.zeros(len(heads), dtype=bool)
    middle_x = (xs[heads] + xs[tails]) / 2
    middle_y = (ys[heads] + ys[tails]) / 2
    for left, low, right, high in part_boxes:
        inside |= (middle_x >= left) & (middle_x <= right) & (middle_y >= low) & (middle_y <= high)
    group[on_m6 & inside] = "M6 pin stripe"
    m9 = group == "M9"
    near = np.zeros(len(heads), dtype=bool)
    reach = args.feed_um
    for _, (left, low, right, high) in boxes:
        near |= m9 & (middle_x >= left / 1000 - reach) & (middle_x <= right / 1000 + reach) \
            & (middle_y >= low / 1000 - reach) & (middle_y <= high / 1000 + reach)
    group[near] = "bumps"
    parts = {name: float(shares[group == name].sum()) for name in PARTS}
    progress("%s: done in %.0f s" % (net, time.time() - started))
    return {"net": net, "volts": volts, "worst": worst, "drop": total, "parts": parts, "cell": cell,
            "cell_drop": abs(cell[4] - supply), "check": worst_error, "currents": current_error}


def read_size(path):
    """Width and height of the partition, from its LEF."""
    if not os.path.isfile(path):
        fail("missing " + path)
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.M)
    if not found:
        fail(path + ": no SIZE line")
    return float(found.group(1)), float(found.group(2))


def main():
    results = [split(net) for net in args.nets]
    lines = ["Parts of the worst static drop at a partition, %s" % (args.run or args.ir), "",
             "Sign-off's grid is solved again from its resistors (write_pg_spice in a copy of its own session),",
             "with the loads and source boxes of NET.tcl. The result matches NET.voltage.csv within %.3f mV"
             % (1e3 * max(result["check"] for result in results)),
             "at every instance and NET.current.csv within %.3f mA on every resistor above 1 mOhm. Each resistor's"
             % (1e3 * max(result["currents"] for result in results)),
             "part of the drop at the worst partition node is R * I * I1, where I is its current and I1 its",
             "current with 1 A drawn at that node alone, so the parts add up to the drop (Tellegen). The bumps",
             "are the M9 of the fed strap within %g um of a source box, the M6 pin stripe is M6 inside a partition,"
             % args.feed_um,
             "and the rest is M1 to M5 and the top's M6 straps in the channels.", ""]
    lines.append("| part | " + " | ".join("%s mV" % result["net"] for result in results) + " |")
    lines.append("|------|" + "|".join("-" * 8 for _ in results) + "|")
    for name in PARTS:
        lines.append("| %s | %s |" % (name, " | ".join("%.2f" % (1e3 * result["parts"][name]) for result in results)))
    lines.append("| stack V8+V7+M7+V6 | %s |" % " | ".join(
        "%.2f" % (1e3 * sum(result["parts"][name] for name in STACK)) for result in results))
    lines.append("| total | %s |" % " | ".join("%.2f" % (1e3 * result["drop"]) for result in results))
    lines.append("")
    for result in results:
        instance, _, x, y, _ = result["worst"]
        lines.append("%s: worst partition %s at (%g, %g), %.2f mV (%.3f%%); worst top cell %s at (%g, %g), %.2f mV"
                     % (result["net"], instance, x, y, 1e3 * result["drop"], 100 * result["drop"] / result["volts"],
                        result["cell"][0], result["cell"][2], result["cell"][3], 1e3 * result["cell_drop"]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PartsError as error:
        print("ir_parts: ERROR: %s" % error, file=sys.stderr, flush=True)
        sys.exit(2)
