#!/usr/bin/env python3
# Spare cell clusters of a layout

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

# The cluster's mix, by function, with the least count of each
MIX = [
    ("inverter", re.compile(r"^INVx"), 2),
    ("buffer", re.compile(r"^BUFx"), 1),
    ("NAND2", re.compile(r"^NAND2x"), 2),
    ("NOR2", re.compile(r"^NOR2x"), 2),
    ("AOI21", re.compile(r"^AOI21x"), 1),
    ("OAI21", re.compile(r"^OAI21x"), 1),
    ("XOR2 or XNOR2", re.compile(r"^X(N)?OR2x"), 1),
    ("scan flip-flop", re.compile(r"^SDFHx"), 2),
    ("tie-high", re.compile(r"^TIEHIx"), 1),
    ("tie-low", re.compile(r"^TIELOx"), 1),
]
TIE = re.compile(r"^TIE(HI|LO)x")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^(fake|mcc_part$)")
# The flip-flops' pins that must sit on the tie-low net
HELD_LOW = {"CLK", "SE"}


class Checks:
    def __init__(self, level):
        self.level = level
        self.failed = 0

    def check(self, ok, message):
        if not ok:
            self.failed += 1
        print(f"spare_check: {'pass' if ok else 'FAIL'}  {self.level}: {message}", flush=True)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lefs(paths):
    macros = {}
    for path in paths:
        print(f"spare_check: reading {path}", flush=True)
        macro = None
        pin = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "inputs": set(), "outputs": set()}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["inputs" if words[1] == "INPUT" else "outputs"].add(pin)
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    macro["inputs"].discard(pin)
                    macro["outputs"].discard(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    print(f"spare_check: reading {path}", flush=True)
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS (\d+) ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not components or not nets:
        raise ValueError(f"{path}: no units, components or nets")
    scale = 1.0 / int(units.group(1))

    cells = {}
    for entry in components.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        found = re.match(r"- (\S+) (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not found or not place:
            raise ValueError(f"{path}: unplaced or unparsed component '{entry[:80]}'")
        cells[found.group(1)] = (found.group(2), int(place.group(1)) * scale, int(place.group(2)) * scale,
                                 place.group(3))
    if len(cells) != int(components.group(1)):
        raise ValueError(f"{path}: {len(cells)} components read, {components.group(1)} declared")

    pins = {}
    count = 0
    for entry in nets.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        found = re.match(r"- (\S+)", entry)
        if not found:
            raise ValueError(f"{path}: unparsed net '{entry[:80]}'")
        count += 1
        head = entry.split(" + ")[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            pins[(instance, pin)] = found.group(1)
    if count != int(nets.group(1)):
        raise ValueError(f"{path}: {count} nets read, {nets.group(1)} declared")

    rails = {}
    if special:
        for entry in special.group(2).split(";"):
            entry = " ".join(entry.split())
            found = re.match(r"- (\S+)", entry)
            if not found:
                continue
            head = entry.split(" + ")[0]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                rails[(instance, pin)] = found.group(1)
    return cells, pins, rails


def centre(cell, macros):
    master, x, y, orient = cell
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters of a layout")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--radius", type=float, required=True, help="largest distance to a cluster, um")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--table", help="write the table of spares here")
    args = parser.parse_args()

    checks = Checks(args.level)
    macros = read_lefs(args.lefs)
    cells, pins, rails = read_def(args.def_file)
    unknown = sorted({cell[0] for cell in cells.values() if cell[0] not in macros})
    if unknown:
        checks.check(False, f"every cell has a LEF view ({len(unknown)} without, {unknown[:5]})")
        return 1

    # Group the spares by cluster
    member = re.compile(rf"^{re.escape(args.prefix)}_(\d+)_(\w+)$")
    clusters = defaultdict(dict)
    logic = []
    for name, cell in cells.items():
        master = cell[0]
        found = member.match(name)
        if found:
            clusters[int(found.group(1))][found.group(2)] = cell
        elif not PHYSICAL.match(master) and not MACRO.match(master):
            logic.append(name)
    checks.check(len(clusters) > 0, f"{len(clusters)} clusters found")
    if not clusters:
        return 1

    # Hold each cluster to the mix, its inputs to its own tie cells and its
    # outputs open
    short = []
    wrong_ties = []
    on_rails = []
    driven = []
    for number, members in sorted(clusters.items()):
        kinds = Counter()
        for cell in members.values():
            for kind, pattern, _ in MIX:
                if pattern.match(cell[0]):
                    kinds[kind] += 1
        short += [f"{args.prefix}_{number}: {kind} {kinds[kind]} of {least}"
                  for kind, _, least in MIX if kinds[kind] < least]
        ties = {}
        for suffix, cell in members.items():
            if TIE.match(cell[0]):
                for pin in macros[cell[0]]["outputs"]:
                    net = pins.get((f"{args.prefix}_{number}_{suffix}", pin))
                    if net:
                        ties[net] = "lo" if cell[0].startswith("TIELO") else "hi"
        for suffix, cell in members.items():
            name = f"{args.prefix}_{number}_{suffix}"
            view = macros[cell[0]]
            for pin in sorted(view["inputs"]):
                if (name, pin) in rails:
                    on_rails.append(f"{name}/{pin}")
                net = pins.get((name, pin))
                if net not in ties:
                    wrong_ties.append(f"{name}/{pin} on {net}")
                elif pin in HELD_LOW and cell[0].startswith("SDF") and ties[net] != "lo":
                    wrong_ties.append(f"{name}/{pin} held high")
            if not TIE.match(cell[0]):
                driven += [f"{name}/{pin}" for pin in sorted(view["outputs"]) if (name, pin) in pins]
    checks.check(not short, f"every cluster holds the mix ({len(short)} short: {short[:4]})")
    checks.check(not wrong_ties, f"every spare input on its cluster's tie cells ({len(wrong_ties)} not: {wrong_ties[:4]})")
    checks.check(not on_rails, f"no spare input straight on a rail ({len(on_rails)}: {on_rails[:4]})")
    checks.check(not driven, f"every spare output open ({len(driven)} connected: {driven[:4]})")

    # Distance from every logic cell to the nearest cluster's centre
    centres = []
    for number, members in sorted(clusters.items()):
        points = [centre(cell, macros) for cell in members.values()]
        centres.append((number, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    worst = (0.0, None, None)
    for name in logic:
        x, y = centre(cells[name], macros)
        distance, number = min((abs(x - cx) + abs(y - cy), number) for number, cx, cy in centres)
        if distance > worst[0]:
            worst = (distance, name, number)
    checks.check(bool(logic), f"{len(logic)} logic cells found")
    checks.check(worst[0] <= args.radius,
                 f"worst distance to a cluster {worst[0]:.1f} um, at most {args.radius:.0f} um "
                 f"({worst[1]} to {args.prefix}_{worst[2]})")

    # Table of the spares by cell
    counts = Counter()
    for members in clusters.values():
        for cell in members.values():
            counts[cell[0]] += 1
    spares = sum(counts.values())
    lines = [f"Spare cells of {args.level} in {args.def_file}", "",
             f"{'Cell':<24} {'Count':>6} {'Area (um2)':>11}"]
    total_area = 0.0
    for master in sorted(counts):
        width, height = macros[master]["size"]
        area = counts[master] * width * height
        total_area += area
        lines.append(f"{master:<24} {counts[master]:>6} {area:>11.2f}")
    lines += [f"{'Total':<24} {spares:>6} {total_area:>11.2f}", "",
              f"Clusters: {len(clusters)}",
              f"Spare share of standard cells: {100.0 * spares / (spares + len(logic)):.2f}% "
              f"({spares} of {spares + len(logic)})",
              f"Worst distance from a logic cell to a cluster's centre: {worst[0]:.1f} um "
              f"(limit {args.radius:.0f} um, {worst[1]})"]
    print("\n".join(f"spare_check: {line}" for line in lines), flush=True)
    if args.table:
        with open(args.table, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
