#!/usr/bin/env python3
# Cell shares and floorplan figures

import argparse
import gzip
import re
import sys

SLVT_CELLS_PCT = 28.0
HOLD_AREA_PCT = 8.0
UTILIZATION_PCT = 53.0
UTILIZATION_SPAN = 2.0
CHANNEL_UM = 12.0
SPINE_UM = 20.0
EDGE_UM = {"north": 8.0, "east": 8.0, "west": 8.0, "south": 12.0}
GRID_SPAN_UM = 0.5

# The hold repair names each buffer it inserts hold<N>
HOLD_NAME = re.compile(r"^hold\d+$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TAP = re.compile(r"^TAPCELL")


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, message):
        if ok:
            self.passed += 1
            print(f"cell_shares: pass  {message}", flush=True)
        else:
            self.failed += 1
            print(f"cell_shares: FAIL  {message}", flush=True)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_areas(paths):
    areas = {}
    for path in paths:
        print(f"cell_shares: reading {path}", flush=True)
        cell = None
        with open_text(path) as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell is not None and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        print(f"cell_shares: reading {path}", flush=True)
        name = None
        with open_text(path) as stream:
            for line in stream:
                found = re.match(r"\s*(MACRO|SITE)\s+(\S+)", line)
                if found:
                    name = found.group(2)
                    continue
                found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
                if found and name is not None:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    print(f"cell_shares: reading {path}", flush=True)
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path}: no units, die area or components")
    scale = 1.0 / int(units.group(1))
    components = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        found = re.match(r"- (\S+) (\S+)", entry)
        if not found:
            raise ValueError(f"{path}: unparsed component '{entry[:80]}'")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        x, y, orient = (int(place.group(1)) * scale, int(place.group(2)) * scale, place.group(3)) if place else (None, None, None)
        components.append((found.group(1), found.group(2), x, y, orient))
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    rows = []
    for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = found.groups()
        rows.append((site, int(x) * scale, int(y) * scale, int(count_x), int(count_y), int(step_x) * scale, int(step_y) * scale))
    box = [int(value) * scale for value in die.groups()]
    return {"die": box, "components": components, "rows": rows}


def shares(level, design, areas, checks):
    cells = 0
    slvt = 0
    cell_area = 0.0
    hold_area = 0.0
    holds = 0
    unknown = set()
    for name, master, *_ in design["components"]:
        if PHYSICAL.match(master) or master.startswith("fake") or master == "mcc_part":
            continue
        if master not in areas:
            unknown.add(master)
            continue
        cells += 1
        cell_area += areas[master]
        if master.endswith("_SL"):
            slvt += 1
        if HOLD_NAME.match(name):
            holds += 1
            hold_area += areas[master]
    checks.check(not unknown, f"{level}: every cell has a Liberty area ({len(unknown)} without, {sorted(unknown)[:5]})")
    if not cells:
        checks.check(False, f"{level}: no standard cells found")
        return
    slvt_pct = 100.0 * slvt / cells
    hold_pct = 100.0 * hold_area / cell_area
    print(f"cell_shares: {level} cells {cells} area {cell_area:.1f} um2, SLVT {slvt}, hold buffers {holds} of {hold_area:.1f} um2", flush=True)
    checks.check(slvt_pct <= SLVT_CELLS_PCT, f"{level}: SLVT cells {slvt_pct:.1f}% at most {SLVT_CELLS_PCT:.0f}%")
    checks.check(hold_pct < HOLD_AREA_PCT, f"{level}: hold buffer area {hold_pct:.2f}% under {HOLD_AREA_PCT:.0f}% of cell area")


def utilization(design, sizes, checks):
    missing = set()
    used = 0.0
    for name, master, *_ in design["components"]:
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        used += width * height
    checks.check(not missing, f"partition: every instance has a LEF size ({len(missing)} without, {sorted(missing)[:5]})")
    if not design["rows"]:
        checks.check(False, "partition: no rows in the DEF")
        return
    left = min(row[1] for row in design["rows"])
    bottom = min(row[2] for row in design["rows"])
    right = max(row[1] + row[3] * row[5] for row in design["rows"])
    top = max(row[2] + sizes[row[0]][1] for row in design["rows"])
    core = (right - left) * (top - bottom)
    percent = 100.0 * used / core
    print(f"cell_shares: partition core {right - left:.3f} x {top - bottom:.3f} um, placed {used:.1f} um2", flush=True)
    checks.check(abs(percent - UTILIZATION_PCT) <= UTILIZATION_SPAN,
                 f"partition: utilization {percent:.1f}% within {UTILIZATION_SPAN:.0f} points of {UTILIZATION_PCT:.0f}%")


def channels(top, partition, checks):
    width = partition["die"][2] - partition["die"][0]
    height = partition["die"][3] - partition["die"][1]
    placed = sorted((x, y, name) for name, master, x, y, _ in top["components"] if master == "mcc_part")
    checks.check(len(placed) == 8 and all(x is not None for x, _, _ in placed),
                 f"top: {len(placed)} partitions placed, 8 expected")
    if len(placed) != 8 or any(x is None for x, _, _ in placed):
        return
    rows = {}
    for x, y, name in placed:
        rows.setdefault(round(y, 3), []).append((x, name))
    checks.check(len(rows) == 2 and all(len(row) == 4 for row in rows.values()),
                 f"top: partitions in {len(rows)} rows of {sorted(len(row) for row in rows.values())}, two rows of four expected")
    for y, row in sorted(rows.items()):
        row.sort()
        for (x, name), (next_x, next_name) in zip(row, row[1:]):
            gap = next_x - (x + width)
            checks.check(0.0 <= gap <= CHANNEL_UM,
                         f"top: channel {name} to {next_name} {gap:.3f} um, at most {CHANNEL_UM:.0f} um")
    die_left, die_bottom, die_right, die_top = top["die"]
    lower, upper = sorted(rows)
    spine = upper - (lower + height)
    edges = {"south": lower - die_bottom, "north": die_top - (upper + height),
             "west": min(x for x, _, _ in placed) - die_left,
             "east": die_right - (max(x for x, _, _ in placed) + width)}
    print(f"cell_shares: top die {die_right - die_left:.3f} x {die_top - die_bottom:.3f} um", flush=True)
    checks.check(abs(spine - SPINE_UM) <= GRID_SPAN_UM,
                 f"top: spine {spine:.3f} um, {SPINE_UM:.0f} um within {GRID_SPAN_UM} um")
    for side, planned in EDGE_UM.items():
        checks.check(abs(edges[side] - planned) <= GRID_SPAN_UM,
                     f"top: {side} strip {edges[side]:.3f} um, {planned:.0f} um within {GRID_SPAN_UM} um")


def main():
    parser = argparse.ArgumentParser(description="Cell shares and floorplan figures of both levels")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of one corner, every flavor used")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and memory LEFs")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    arguments = parser.parse_args()

    checks = Checks()
    try:
        areas = liberty_areas(arguments.libs)
        sizes = lef_sizes(arguments.lefs)
        partition = read_def(arguments.partition_def)
        shares("partition", partition, areas, checks)
        utilization(partition, sizes, checks)
        top = read_def(arguments.top_def)
        shares("top", top, areas, checks)
        channels(top, partition, checks)
    except (OSError, ValueError, KeyError) as error:
        checks.check(False, f"stopped: {error}")
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
