#!/usr/bin/env python3
# Static IR drop of the top with partition current on its supply pins

import argparse
import json
import math
import os
import re
import sys
import time
import tomllib

import numpy as np

# Sheet resistance of each metal (ohm per square) and resistance of one cut
# of each via layer (ohm), the kit's figures
SHEET_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
              "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
            "V6": 8.2, "V7": 8.2, "V8": 6.3, "V9": 6.3}

SUPPLY_VOLTS = {"VDD": 0.7, "VSS": 0.0}
BUCKET = 8000


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def progress(message):
    print("ir_spread: " + message, flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--cell-lef", nargs="+", required=True)
parser.add_argument("--part-lef", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--part-def", required=True)
parser.add_argument("--top-power", required=True, help="top run's power/instances.tsv")
parser.add_argument("--part-power", required=True, help="partition run's power/instances.tsv")
parser.add_argument("--part-report", required=True, help="partition run's report.json")
parser.add_argument("--bumps", required=True)
parser.add_argument("--limits", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--workload", default="burst")
parser.add_argument("--partition-current", choices=["spread", "centres", "single"], default="spread",
                    help="spread: each instance's current at the nearest point of its rail's pins; centres: the copy's "
                    "current at the middle of every pin, all tied together, as sign-off's grid run has it; single: "
                    "at one node in the middle of the copy")
parser.add_argument("--unplaced", choices=["fail", "even"], default="fail",
                    help="standard cells of the power table missing from the partition's DEF")
parser.add_argument("--scale", type=float, default=1.0, help="factor on every current")
parser.add_argument("--node-pitch", type=float, default=0.27, help="node pitch along the cell rails and across large vias, um")
parser.add_argument("--pin-pitch", type=float, default=0.69, help="node pitch along the partition pins, um")
parser.add_argument("--tolerance", type=float, default=1e-9, help="relative residual of the solver")
parser.add_argument("--max-iterations", type=int, default=200000)
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
args = parser.parse_args()


# LEF readers

def read_tech_lef(path):
    layers = []
    vias = {}
    block = None
    kind = None
    rects = []
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA") and len(words) > 1:
                    block = (words[0], words[1])
                    kind = None
                    rects = []
                    layer = None
                elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACINGTABLE"):
                    block = ("SKIP", words[0])
                elif words[0] in ("VIARULE", "SITE", "NONDEFAULTRULE", "MACRO") and len(words) > 1:
                    block = ("SKIP", words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == block[1]:
                if block[0] == "LAYER" and kind in ("ROUTING", "CUT"):
                    layers.append((block[1], kind))
                elif block[0] == "VIA":
                    vias[block[1]] = rects
                block = None
                continue
            if block[0] == "LAYER" and words[0] == "TYPE":
                kind = words[1]
            elif block[0] == "VIA" and words[0] == "LAYER":
                layer = words[1]
            elif block[0] == "VIA" and words[0] == "RECT":
                rects.append((layer, [int(round(float(v) * 1000)) for v in words[1:5]]))
            elif block[0] == "VIA" and words[0] == "POLYGON":
                fail("%s: via %s has a polygon, which is not read" % (path, block[1]))
    if block is not None:
        fail("%s: %s %s has no END" % (path, block[0], block[1]))
    return layers, vias


def read_cell_lefs(paths):
    cells = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": None, "block": False}
                elif name and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                    cells[name]["block"] = True
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (int(round(float(words[1]) * 1000)), int(round(float(words[3]) * 1000)))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def read_block_lef(path, nets):
    macro = None
    size = None
    pins = {net: [] for net in nets}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (int(round(float(words[1]) * 1000)), int(round(float(words[3]) * 1000)))
            elif words[0] == "PIN":
                pin = words[1] if words[1] in pins else None
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                box = [int(round(float(v) * 1000)) for v in words[1:5]]
                pins[pin].append((layer, box))
            elif pin and words[0] in ("POLYGON", "VIA"):
                fail("%s: supply pin %s has a %s, which is not read" % (path, pin, words[0]))
    if macro is None or size is None:
        fail("%s: no MACRO with a SIZE" % path)
    for net, rects in pins.items():
        if not rects:
            fail("%s: no %s pin shapes" % (path, net))
    return macro, size, pins


# DEF readers

def read_def_components(path, wanted_sections=("VIAS", "COMPONENTS", "SPECIALNETS"), nets=()):
    units = None
    vias = {}
    components = {}
    special = {net: [] for net in nets}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                else:
                    for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                        if stripped.startswith(name + " ") and stripped.endswith(";"):
                            section = name
                            statement = []
                            break
                continue
            if stripped.startswith("END " + section):
                if statement:
                    fail("%s: unterminated statement in %s" % (path, section))
                if section == "COMPONENTS" and wanted_sections == ("COMPONENTS",):
                    break
                section = None
                continue
            if section not in wanted_sections:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "VIAS":
                parse_def_via(text, vias, path)
            elif section == "COMPONENTS":
                parse_component(text, components, path)
            elif section == "SPECIALNETS":
                name = text.split()[1]
                if name in special:
                    special[name] = parse_special_net(text, path)
    if units is None:
        fail("%s: no UNITS line" % path)
    if units != 1000:
        fail("%s: %d database units a micron, 1000 expected" % (path, units))
    for net in nets:
        if not special[net]:
            fail("%s: no special wiring for %s" % (path, net))
    return vias, components, special


def parse_def_via(text, vias, path):
    words = text.replace(";", " ").split()
    name = words[1]
    if "VIARULE" in words:
        def numbers(key, count):
            if key not in words:
                return [0] * count
            start = words.index(key) + 1
            return [int(v) for v in words[start:start + count]]
        layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
        rows, columns = numbers("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
        for key in ("ORIGIN", "OFFSET", "PATTERN"):
            if key in words:
                fail("%s: via %s uses %s, which is not read" % (path, name, key))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        cut_box = [-width // 2, -height // 2, width - width // 2, height - height // 2]
        rects = [(layers[0], [cut_box[0] - bottom_x, cut_box[1] - bottom_y, cut_box[2] + bottom_x, cut_box[3] + bottom_y]),
                 (layers[2], [cut_box[0] - top_x, cut_box[1] - top_y, cut_box[2] + top_x, cut_box[3] + top_y])]
        vias[name] = {"rects": rects, "cut": layers[1], "cuts": rows * columns, "cut_box": cut_box}
        return
    rects = []
    for found in re.finditer(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        layer = found.group(1)
        box = [int(v) for v in found.group(2, 3, 4, 5)]
        rects.append((layer, [min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])]))
    if not rects or "POLYGON" in text:
        fail("%s: via %s cannot be read" % (path, name))
    vias[name] = {"raw": rects}


def parse_component(text, components, path):
    found = re.match(r"-\s+(\S+)\s+(\S+)\s.*\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if found is None:
        if re.search(r"\+\s*(PLACED|FIXED|COVER)", text):
            fail("%s: cannot read component line %s" % (path, text[:120]))
        return
    name = found.group(1).replace("\\", "")
    components[name] = (found.group(2), int(found.group(4)), int(found.group(5)), found.group(6))


def parse_special_net(text, path):
    items = []
    for part in re.split(r"\s(?=\+\s*(?:ROUTED|FIXED|COVER|SHIELD)\b)|\sNEW\s", text):
        part = part.strip()
        found = re.match(r"(?:\+\s*(?:ROUTED|FIXED|COVER)\s+)?([A-Za-z]\w*)\s+(\d+)\s+(.*)", part)
        if found is None:
            if re.match(r"\+\s*SHIELD", part):
                fail("%s: shield wiring is not read" % path)
            if re.search(r"\+\s*(POLYGON|RECT|VIA)\b", part):
                fail("%s: special net shape not read: %s" % (path, part[:100]))
            continue
        layer, width, rest = found.group(1), int(found.group(2)), found.group(3)
        rest = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", "", rest)
        rest = rest.replace(";", "").strip()
        points = []
        via = None
        for token in re.finditer(r"\(([^)]*)\)|(\S+)", rest):
            if token.group(1) is not None:
                values = token.group(1).split()
                if len(values) not in (2, 3):
                    fail("%s: cannot read point (%s)" % (path, token.group(1)))
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            else:
                word = token.group(2)
                if word.startswith("+"):
                    fail("%s: cannot read special net item %s" % (path, part[:100]))
                if not points:
                    fail("%s: via %s before any point" % (path, word))
                items.append(("via", word, points[-1]))
                via = word
        segments = list(zip(points, points[1:]))
        if via is not None and len(points) > 1:
            fail("%s: wire and via in one item: %s" % (path, part[:100]))
        for start, end in segments:
            if start[0] != end[0] and start[1] != end[1]:
                fail("%s: diagonal special wire %s" % (path, part[:100]))
            if width <= 0:
                fail("%s: special wire of no width %s" % (path, part[:100]))
            items.append(("wire", layer, width, start, end))
        if via is None and len(points) < 2:
            fail("%s: cannot read special net item %s" % (path, part[:100]))
    return items


# Grid of one rail

class Wire:
    __slots__ = ("layer", "horizontal", "centre", "low", "high", "width", "stations", "tag")

    def __init__(self, layer, horizontal, centre, low, high, width, tag=None):
        self.layer = layer
        self.horizontal = horizontal
        self.centre = centre
        self.low = low
        self.high = high
        self.width = width
        self.stations = {}
        self.tag = tag

    def box(self):
        half = self.width // 2
        if self.horizontal:
            return (self.low - half, self.centre - half, self.high + half, self.centre + half)
        return (self.centre - half, self.low - half, self.centre + half, self.high + half)

    def contains(self, x, y):
        along, across = (x, y) if self.horizontal else (y, x)
        half = self.width / 2
        return abs(across - self.centre) <= half and self.low - half <= along <= self.high + half

    def along(self, x, y):
        return min(max(x if self.horizontal else y, self.low), self.high)


class Grid:
    def __init__(self, net):
        self.net = net
        self.parent = []
        self.node_layer = []
        self.node_x = []
        self.node_y = []
        self.wires = []
        self.buckets = {}
        self.pads = {}
        self.edges_a = []
        self.edges_b = []
        self.edges_g = []
        self.loads = {}
        self.fixed = set()

    def new_node(self, layer, x, y):
        self.parent.append(len(self.parent))
        self.node_layer.append(layer)
        self.node_x.append(x)
        self.node_y.append(y)
        return len(self.parent) - 1

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def merge(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def add_wire(self, wire):
        index = len(self.wires)
        self.wires.append(wire)
        x1, y1, x2, y2 = wire.box()
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                self.buckets.setdefault((wire.layer, bx, by), []).append(index)
        return wire

    def wires_at(self, layer, x, y):
        found = []
        for index in self.buckets.get((layer, int(x) // BUCKET, int(y) // BUCKET), ()):
            if self.wires[index].contains(x, y):
                found.append(self.wires[index])
        return found

    def wires_in(self, layer, box):
        seen = set()
        x1, y1, x2, y2 = box
        for bx in range(int(x1) // BUCKET, int(x2) // BUCKET + 1):
            for by in range(int(y1) // BUCKET, int(y2) // BUCKET + 1):
                for index in self.buckets.get((layer, bx, by), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    wx1, wy1, wx2, wy2 = self.wires[index].box()
                    if wx1 <= x2 and x1 <= wx2 and wy1 <= y2 and y1 <= wy2:
                        yield index

    def station(self, wire, position):
        position = int(round(min(max(position, wire.low), wire.high)))
        node = wire.stations.get(position)
        if node is None:
            if wire.horizontal:
                node = self.new_node(wire.layer, position, wire.centre)
            else:
                node = self.new_node(wire.layer, wire.centre, position)
            wire.stations[position] = node
        return node

    def attach(self, layer, x, y):
        # Land on every wire under the point, else on the pad of the vias there
        wires = self.wires_at(layer, x, y)
        node = None
        for wire in wires:
            other = self.station(wire, wire.along(x, y))
            if node is None:
                node = other
            else:
                self.merge(node, other)
        if node is not None:
            return node, True
        key = (layer, int(round(x)), int(round(y)))
        if key not in self.pads:
            self.pads[key] = self.new_node(layer, key[1], key[2])
        return self.pads[key], False

    def add_load(self, node, amps):
        self.loads[node] = self.loads.get(node, 0.0) + amps

    def pitch_stations(self, wire, pitch):
        for position in range(int(math.ceil(wire.low / pitch)) * pitch, wire.high, pitch):
            self.station(wire, position)
        self.station(wire, wire.low)
        self.station(wire, wire.high)

    def load_on_wire(self, wire, position, amps, pitch):
        # Split the current between the stations on the pitch either side
        position = min(max(position, wire.low), wire.high)
        below = max(math.floor(position / pitch) * pitch, wire.low)
        above = min(math.floor(position / pitch) * pitch + pitch, wire.high)
        if above <= below or position <= below:
            self.add_load(self.station(wire, below), amps)
            return
        share = (position - below) / (above - below)
        self.add_load(self.station(wire, below), amps * (1.0 - share))
        self.add_load(self.station(wire, above), amps * share)


def build_grid(net, layer_order, special, def_vias, tech_vias, partitions, part_pins, node_pitch, pin_pitch):
    grid = Grid(net)
    counts = {"wires": 0, "vias": 0, "cuts": 0, "pin_wires": 0, "pad_ends": {}}

    # Collect the special wires of the net
    for item in special:
        if item[0] != "wire":
            continue
        _, layer, width, start, end = item
        if layer not in SHEET_OHMS:
            fail("%s: wire on layer %s, which has no sheet resistance" % (net, layer))
        if start[1] == end[1]:
            wire = Wire(layer, True, start[1], min(start[0], end[0]), max(start[0], end[0]), width)
        else:
            wire = Wire(layer, False, start[0], min(start[1], end[1]), max(start[1], end[1]), width)
        grid.add_wire(wire)
        counts["wires"] += 1

    # Add each partition copy's supply pins as wires
    for name, (origin_x, origin_y, orient, size) in partitions.items():
        for layer, box in part_pins[net]:
            if layer not in SHEET_OHMS:
                fail("%s pin on layer %s, which has no sheet resistance" % (net, layer))
            x1, y1, x2, y2 = transform_box(box, origin_x, origin_y, orient, size)
            if x2 - x1 >= y2 - y1:
                wire = Wire(layer, True, (y1 + y2) // 2, x1 + (y2 - y1) // 2, x2 - (y2 - y1) // 2, y2 - y1, tag=name)
            else:
                wire = Wire(layer, False, (x1 + x2) // 2, y1 + (x2 - x1) // 2, y2 - (x2 - x1) // 2, x2 - x1, tag=name)
            grid.add_wire(wire)
            counts["pin_wires"] += 1

    # Place the vias, a large cut array as one via at each point of the node
    # pitch that it covers, so that its current enters the wires spread out
    step = int(round(node_pitch * 1000))

    def spread(low, high):
        if high - low <= step:
            return [(low + high) / 2]
        return list(range(int(math.ceil(low / step)) * step, high + 1, step)) or [(low + high) / 2]

    for item in special:
        if item[0] != "via":
            continue
        _, name, (x, y) = item
        via = describe_via(name, def_vias, tech_vias, layer_order)
        bottom, cut, top, cuts, cut_box = via
        if cut not in CUT_OHMS:
            fail("%s: via %s on cut layer %s, which has no resistance" % (net, name, cut))
        xs = spread(x + cut_box[0], x + cut_box[2])
        ys = spread(y + cut_box[1], y + cut_box[3])
        points = [((px, py), cuts / (len(xs) * len(ys))) for px in xs for py in ys]
        for (px, py), share in points:
            low_node, on_wire = grid.attach(bottom, px, py)
            if not on_wire:
                counts["pad_ends"][bottom] = counts["pad_ends"].get(bottom, 0) + 1
            high_node, on_wire = grid.attach(top, px, py)
            if not on_wire:
                counts["pad_ends"][top] = counts["pad_ends"].get(top, 0) + 1
            grid.edges_a.append(low_node)
            grid.edges_b.append(high_node)
            grid.edges_g.append(share / CUT_OHMS[cut])
        counts["vias"] += 1
        counts["cuts"] += cuts

    # Join wires of one layer where they overlap
    joins = 0
    for index, wire in enumerate(grid.wires):
        for other_index in grid.wires_in(wire.layer, wire.box()):
            if other_index <= index:
                continue
            other = grid.wires[other_index]
            x1, y1, x2, y2 = wire.box()
            u1, v1, u2, v2 = other.box()
            mid_x = (max(x1, u1) + min(x2, u2)) / 2
            mid_y = (max(y1, v1) + min(y2, v2)) / 2
            grid.merge(grid.station(wire, wire.along(mid_x, mid_y)), grid.station(other, other.along(mid_x, mid_y)))
            joins += 1
    counts["joins"] = joins

    # Give the cell rails and the partition pins stations at a fixed pitch
    pin_step = int(round(pin_pitch * 1000))
    for wire in grid.wires:
        if wire.tag is not None:
            pitch = pin_step
        elif wire.layer in ("M1", "M2"):
            pitch = step
        else:
            continue
        grid.pitch_stations(wire, pitch)
    return grid, counts


def describe_via(name, def_vias, tech_vias, layer_order):
    if name in def_vias:
        via = def_vias[name]
        if "raw" not in via:
            return via["rects"][0][0], via["cut"], via["rects"][1][0], via["cuts"], via["cut_box"]
        rects = via["raw"]
    elif name in tech_vias:
        rects = tech_vias[name]
    else:
        fail("via %s is in neither the DEF nor the technology LEF" % name)
    kinds = dict(layer_order)
    cuts = [box for layer, box in rects if kinds.get(layer) == "CUT"]
    cut_layers = {layer for layer, _ in rects if kinds.get(layer) == "CUT"}
    metals = sorted({layer for layer, _ in rects if kinds.get(layer) == "ROUTING"},
                    key=lambda layer: [n for n, _ in layer_order].index(layer))
    if len(cut_layers) != 1 or len(metals) != 2:
        fail("via %s: %d cut layers and %d metals" % (name, len(cut_layers), len(metals)))
    box = [min(b[0] for b in cuts), min(b[1] for b in cuts), max(b[2] for b in cuts), max(b[3] for b in cuts)]
    return metals[0], cut_layers.pop(), metals[1], len(cuts), box


def transform_box(box, origin_x, origin_y, orient, size):
    width, height = size
    x1, y1, x2, y2 = box
    if orient == "N":
        corners = [(x1, y1), (x2, y2)]
    elif orient == "FS":
        corners = [(x1, height - y1), (x2, height - y2)]
    elif orient == "FN":
        corners = [(width - x1, y1), (width - x2, y2)]
    elif orient == "S":
        corners = [(width - x1, height - y1), (width - x2, height - y2)]
    else:
        fail("orientation %s is not read" % orient)
    xs = [origin_x + c[0] for c in corners]
    ys = [origin_y + c[1] for c in corners]
    return min(xs), min(ys), max(xs), max(ys)


def transform_point(x, y, origin_x, origin_y, orient, size):
    box = transform_box((x, y, x, y), origin_x, origin_y, orient, size)
    return box[0], box[1]


def transform_points(xs, ys, origin_x, origin_y, orient, size):
    width, height = size
    if orient in ("FN", "S"):
        xs = width - xs
    if orient in ("FS", "S"):
        ys = height - ys
    if orient not in ("N", "FS", "FN", "S"):
        fail("orientation %s is not read" % orient)
    return origin_x + xs, origin_y + ys


# Readers of power and sources

def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            fail("%s: header %s, not the instance power table" % (path, header))
        column = header.index("total_w")
        cell_column = header.index("cell")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s line %d: %d fields, %d expected" % (path, number, len(fields), len(header)))
            try:
                watts = float(fields[column])
            except ValueError:
                fail("%s line %d: power %r" % (path, number, fields[column]))
            if not math.isfinite(watts) or watts < 0:
                fail("%s line %d: power %r" % (path, number, fields[column]))
            power[fields[0].replace("\\", "")] = (fields[cell_column], watts)
    if not power:
        fail("%s: no instances" % path)
    return power


def read_sources(path, nets):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    try:
        table = data["power"]["sources"]
    except KeyError:
        fail("%s: no [power] sources" % path)
    sources = {}
    for net in nets:
        entries = table.get(net)
        if not entries:
            fail("%s: no sources for %s" % (path, net))
        sources[net] = []
        for entry in entries:
            if len(entry) == 3:
                sources[net].append((entry[0], [int(round(v * 1000)) for v in entry[1:]] * 2, True))
            elif len(entry) == 5:
                sources[net].append((entry[0], [int(round(v * 1000)) for v in entry[1:]], False))
            else:
                fail("%s: source %r is neither a point nor a rectangle" % (path, entry))
    return sources


def fix_sources(grid, sources):
    # Hold every node of the source's layer inside its rectangle, and a point
    # source across the width of the strap under it
    fixed_points = 0
    for layer, (x1, y1, x2, y2), point in sources:
        held = 0
        if point:
            wires = grid.wires_at(layer, x1, y1)
            if not wires:
                fail("%s source on %s at (%.3f, %.3f) touches no shape" % (grid.net, layer, x1 / 1000, y1 / 1000))
            half = max(wire.width for wire in wires) // 2
            x1, y1, x2, y2 = x1 - half, y1 - half, x2 + half, y2 + half
            for wire in wires:
                grid.station(wire, wire.along((x1 + x2) / 2, (y1 + y2) / 2))
        for index in grid.wires_in(layer, (x1, y1, x2, y2)):
            wire = grid.wires[index]
            if not point:
                grid.station(wire, wire.along((x1 + x2) / 2, (y1 + y2) / 2))
            for position, node in wire.stations.items():
                x, y = (position, wire.centre) if wire.horizontal else (wire.centre, position)
                if x1 <= x <= x2 and y1 <= y <= y2:
                    grid.fixed.add(node)
                    held += 1
        if held == 0:
            fail("%s source on %s at (%.3f, %.3f) holds no node" % (grid.net, layer, x1 / 1000, y1 / 1000))
        fixed_points += 1
    return fixed_points


# Solver

def solve(grid, tolerance, max_iterations):
    # Number the merged nodes and lay out the wires' segments
    count = len(grid.parent)
    roots = np.array([grid.find(node) for node in range(count)], dtype=np.int64)
    heads, tails, values = list(grid.edges_a), list(grid.edges_b), list(grid.edges_g)
    for wire in grid.wires:
        if len(wire.stations) < 2:
            continue
        positions = sorted(wire.stations)
        ohms = SHEET_OHMS[wire.layer] / wire.width
        for low, high in zip(positions, positions[1:]):
            heads.append(wire.stations[low])
            tails.append(wire.stations[high])
            values.append(1.0 / (ohms * (high - low)))
    heads = roots[np.array(heads, dtype=np.int64)]
    tails = roots[np.array(tails, dtype=np.int64)]
    values = np.array(values)
    keep = heads != tails
    heads, tails, values = heads[keep], tails[keep], values[keep]
    unique = np.unique(roots)
    size = len(unique)
    heads = np.searchsorted(unique, heads)
    tails = np.searchsorted(unique, tails)
    loads = np.zeros(size)
    for node, amps in grid.loads.items():
        loads[np.searchsorted(unique, roots[node])] += amps
    fixed = np.zeros(size, dtype=bool)
    for node in grid.fixed:
        fixed[np.searchsorted(unique, roots[node])] = True

    # Find islands and refuse any that carry current but reach no source
    parent = list(range(size))
    for head, tail in zip(heads.tolist(), tails.tolist()):
        while parent[head] != head:
            parent[head] = parent[parent[head]]
            head = parent[head]
        while parent[tail] != tail:
            parent[tail] = parent[parent[tail]]
            tail = parent[tail]
        if head != tail:
            parent[max(head, tail)] = min(head, tail)
    label = np.array(parent)
    while True:
        jumped = label[label]
        if np.array_equal(jumped, label):
            break
        label = jumped
    fed = np.zeros(size, dtype=bool)
    fed[np.unique(label[fixed])] = True
    live = fed[label]
    stranded = loads[~live].sum()
    if stranded > 0:
        fail("%s: %.3g A of load sits on %d nodes that reach no source" % (grid.net, stranded, int((~live & (loads > 0)).sum())))

    # Solve G v = I for the drop, the sources held at zero
    free = live & ~fixed
    number = np.full(size, -1)
    number[free] = np.arange(int(free.sum()))
    unknowns = int(free.sum())
    diagonal = np.zeros(unknowns)
    both = free[heads] & free[tails]
    np.add.at(diagonal, number[heads[free[heads]]], values[free[heads]])
    np.add.at(diagonal, number[tails[free[tails]]], values[free[tails]])
    rows = np.concatenate([number[heads[both]], number[tails[both]]])
    columns = np.concatenate([number[tails[both]], number[heads[both]]])
    weights = np.concatenate([values[both], values[both]])
    order = np.argsort(rows, kind="stable")
    rows, columns, weights = rows[order], columns[order], weights[order]

    def multiply(vector):
        return diagonal * vector - np.bincount(rows, weights=weights * vector[columns], minlength=unknowns)

    right = loads[free]
    inverse = 1.0 / diagonal
    solution = np.zeros(unknowns)
    residual = right.copy()
    direction = inverse * residual
    rho = residual @ direction
    target = tolerance * np.linalg.norm(right)
    iterations = 0
    while np.linalg.norm(residual) > target:
        if iterations >= max_iterations:
            fail("%s: solver did not converge in %d iterations (residual %.3g of %.3g)"
                 % (grid.net, iterations, np.linalg.norm(residual), target))
        product = multiply(direction)
        alpha = rho / (direction @ product)
        solution += alpha * direction
        residual -= alpha * product
        adjusted = inverse * residual
        rho_next = residual @ adjusted
        direction = adjusted + (rho_next / rho) * direction
        rho = rho_next
        iterations += 1
        if iterations % 2000 == 0:
            progress("%s: iteration %d, residual %.3g of %.3g" % (grid.net, iterations, np.linalg.norm(residual), target))
    check = np.linalg.norm(multiply(solution) - right)
    if not np.isfinite(solution).all() or check > 10 * target:
        fail("%s: solution does not satisfy the grid (residual %.3g)" % (grid.net, check))
    drop = np.zeros(size)
    drop[free] = solution

    # Check that the sources deliver the load
    into_heads = fixed[heads] & free[tails]
    into_tails = fixed[tails] & free[heads]
    source_amps = (values[into_heads] * drop[tails[into_heads]]).sum() + (values[into_tails] * drop[heads[into_tails]]).sum()
    source_amps += loads[fixed].sum()
    if abs(source_amps - loads.sum()) > 1e-6 * max(loads.sum(), 1e-12):
        fail("%s: sources deliver %.6g A for a load of %.6g A" % (grid.net, source_amps, loads.sum()))
    drop[~live] = np.nan
    return {"roots": roots, "unique": unique, "drop": drop, "live": live, "iterations": iterations,
            "unknowns": unknowns, "resistors": len(values), "islands": int((~live).sum()), "amps": source_amps}


def node_drop(grid, result, node):
    return result["drop"][np.searchsorted(result["unique"], result["roots"][node])]


# Main flow

def main():
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    with open(args.limits, "rb") as handle:
        limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if limit is None:
        fail("%s: no [limits] ir_drop_pct" % args.limits)

    # Read the technology, cells and partition views
    progress("reading " + args.tech_lef)
    layer_order, tech_vias = read_tech_lef(args.tech_lef)
    for layer in SHEET_OHMS:
        if layer not in dict(layer_order):
            fail("%s: no layer %s" % (args.tech_lef, layer))
    cells = read_cell_lefs(args.cell_lef)
    part_macro, part_size, part_pins = read_block_lef(args.part_lef, args.nets)
    progress("%d cells, partition %s %.3f x %.3f um" % (len(cells), part_macro, part_size[0] / 1000, part_size[1] / 1000))

    # Read the top and the partition layouts
    progress("reading " + args.top_def)
    def_vias, top_components, special = read_def_components(args.top_def, nets=args.nets)
    partitions = {name: (x, y, orient, part_size) for name, (cell, x, y, orient) in top_components.items()
                  if cell == part_macro}
    if not partitions:
        fail("%s: no instance of %s" % (args.top_def, part_macro))
    progress("reading " + args.part_def)
    _, part_components, _ = read_def_components(args.part_def, wanted_sections=("COMPONENTS",))

    # Read the power of both levels
    top_power = read_power(args.top_power)
    part_power = read_power(args.part_power)
    with open(args.part_report) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        fail("%s: no power_mw and macro_power_mw figures" % args.part_report)
    part_watts = figures["power_mw"] / 1000
    part_macro_watts = figures["macro_power_mw"] / 1000

    # Weigh the partition's instances so that they add up to its run's figures.
    # The run's macro figure is larger than the sum of its table's macro rows,
    # so the macros are scaled up to it. The standard cells must match the
    # rest of the run's power within 1%.
    placed = []
    missing_watts = 0.0
    missing = 0
    sums = {True: 0.0, False: 0.0}
    for name, (cell, watts) in part_power.items():
        if watts == 0.0:
            continue
        if cell not in cells or cells[cell]["size"] is None:
            fail("cell %s of %s has no size in the cell LEFs" % (cell, name))
        block = cells[cell]["block"]
        sums[block] += watts
        if name not in part_components:
            if block:
                fail("macro %s of %s is not in %s" % (name, args.part_power, args.part_def))
            missing_watts += watts
            missing += 1
            continue
        placed.append((name, cell, watts, block))
    if missing and args.unplaced == "fail":
        fail("%d instances of %s (%.3f mW) are not in %s" % (missing, args.part_power, missing_watts * 1000, args.part_def))
    if sums[True] <= 0 and part_macro_watts > 0:
        fail("%s: the macros have no power but the run reports %.3f mW" % (args.part_power, part_macro_watts * 1000))
    standard_watts = part_watts - part_macro_watts
    if abs(sums[False] - standard_watts) > 0.01 * max(standard_watts, 1e-9):
        fail("%s: standard cells add up to %.3f mW, the run reports %.3f mW"
             % (args.part_power, sums[False] * 1000, standard_watts * 1000))
    factors = {True: part_macro_watts / sums[True] if sums[True] else 0.0, False: standard_watts / sums[False]}
    progress("partition %.3f mW: instances %.3f mW, macros scaled by %.4f to %.3f mW"
             % (part_watts * 1000, (sums[True] + sums[False]) * 1000, factors[True], part_macro_watts * 1000))

    # Spread each instance over its area in points at most 1.35 um apart
    part_points = []
    for name, cell, watts, block in placed:
        _, x, y, orient = part_components[name]
        width, height = cells[cell]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        across = max(1, int(math.ceil(width / 1350)))
        up = max(1, int(math.ceil(height / 1350)))
        amps = watts * factors[block] / SUPPLY_VOLTS["VDD"] / (across * up)
        for i in range(across):
            for j in range(up):
                part_points.append((x + (i + 0.5) * width / across, y + (j + 0.5) * height / up, amps))
    if missing:
        progress("%d instances (%.3f mW) are not in %s: spread evenly over the partition"
                 % (missing, missing_watts * 1000, args.part_def))
        across = int(math.ceil(part_size[0] / 1350))
        up = int(math.ceil(part_size[1] / 1350))
        amps = missing_watts * factors[False] / SUPPLY_VOLTS["VDD"] / (across * up)
        for i in range(across):
            for j in range(up):
                part_points.append(((i + 0.5) * part_size[0] / across, (j + 0.5) * part_size[1] / up, amps))
    part_points = np.array(part_points)
    part_amps = part_watts / SUPPLY_VOLTS["VDD"] * args.scale

    # Place the top's own cells on their rails
    top_cells = []
    for name, (cell, x, y, orient) in top_components.items():
        if cell == part_macro:
            continue
        watts = top_power.get(name, (cell, None))[1]
        if watts is None:
            fail("%s: instance %s has no power in %s" % (args.top_def, name, args.top_power))
        if cell not in cells or cells[cell]["size"] is None:
            fail("cell %s of %s has no size in the cell LEFs" % (cell, name))
        width, height = cells[cell]["size"]
        top_cells.append((name, x + width / 2, y, y + height, watts / SUPPLY_VOLTS["VDD"] * args.scale))
    extra = set(top_power) - set(top_components)
    if extra:
        fail("%d instances of %s are not in %s, first %s" % (len(extra), args.top_power, args.top_def, sorted(extra)[0]))
    sources = read_sources(args.bumps, args.nets)

    lines = ["Static IR drop of %s, workload %s" % (os.path.basename(args.top_def), args.workload), ""]
    lines.append("Partition current: %s, %.3f mW a copy (%s), scale %.2f" % (
        args.partition_current, part_watts * 1000, args.part_report, args.scale))
    if missing:
        lines.append("Unplaced: %d standard cells of the partition's table (%.3f mW) are not in %s and are spread evenly"
                     % (missing, missing_watts * 1000, args.part_def))
    lines.append("Top cells: %.3f mW from %s" % (sum(c[4] for c in top_cells) * SUPPLY_VOLTS["VDD"] / args.scale * 1000, args.top_power))
    lines.append("Limit: %.2f%% of %.2f V" % (limit, SUPPLY_VOLTS["VDD"]))
    lines.append("")
    verdicts = []
    summary = []
    for net in args.nets:
        grid, counts = build_grid(net, layer_order, special[net], def_vias, tech_vias, partitions, part_pins,
                                  args.node_pitch, args.pin_pitch)
        pad_ends = ", ".join("%s %d" % item for item in sorted(counts["pad_ends"].items())) or "none"
        progress("%s: %d wires, %d partition pin wires, %d vias (%d cuts), %d same-layer joins, "
                 "via ends on no wire: %s" % (net, counts["wires"], counts["pin_wires"], counts["vias"], counts["cuts"],
                                              counts["joins"], pad_ends))

        # Load the top's cells on the rail of this net at either edge
        cell_nodes = []
        without_rail = []
        for name, x, bottom, top, amps in top_cells:
            rail = None
            for y in (bottom, top):
                wires = [wire for wire in grid.wires_at("M1", x, y) if wire.horizontal and wire.centre == y]
                if wires:
                    rail = (wires[0], y)
                    break
            if rail is None:
                if amps > 0:
                    fail("%s: cell %s at (%.3f, %.3f) has %.3g A and no M1 rail" % (net, name, x / 1000, bottom / 1000, amps))
                without_rail.append(name)
                continue
            wire, y = rail
            if amps > 0:
                grid.load_on_wire(wire, x, amps, int(round(args.node_pitch * 1000)))
            cell_nodes.append((name, wire, x))

        # Load each partition copy on its pins
        pin_wires = {}
        for wire in grid.wires:
            if wire.tag is not None:
                pin_wires.setdefault(wire.tag, []).append(wire)
        pin_step = int(round(args.pin_pitch * 1000))
        centres = {}
        for name, (origin_x, origin_y, orient, size) in partitions.items():
            wires = pin_wires[name]
            if args.partition_current == "spread":
                ys = np.array([w.centre for w in wires])
                tx, ty = transform_points(part_points[:, 0], part_points[:, 1], origin_x, origin_y, orient, size)
                nearest = np.abs(ty[:, None] - ys[None, :]).argmin(axis=1)
                for wire_index, x, amps in zip(nearest.tolist(), tx.tolist(), (part_points[:, 2] * args.scale).tolist()):
                    grid.load_on_wire(wires[wire_index], x, amps, pin_step)
                total = part_points[:, 2].sum() * args.scale
                if abs(total - part_amps) > 1e-6 * part_amps:
                    fail("%s: spread current %.6f A, %.6f A expected" % (name, total, part_amps))
            elif args.partition_current == "centres":
                nodes = [grid.station(w, (w.low + w.high) // 2) for w in wires]
                for node in nodes[1:]:
                    grid.merge(nodes[0], node)
                grid.add_load(nodes[0], part_amps)
                centres[name] = nodes[0]
            else:
                middle_x, middle_y = transform_point(size[0] // 2, size[1] // 2, origin_x, origin_y, orient, size)
                wire = min(wires, key=lambda w: (abs(w.centre - middle_y), w.centre))
                node = grid.station(wire, wire.along(middle_x, middle_y))
                grid.add_load(node, part_amps)
                centres[name] = node

        held = fix_sources(grid, sources[net])
        progress("%s: %d nodes, %d sources, solving" % (net, len(grid.parent), held))
        solve_start = time.time()
        result = solve(grid, args.tolerance, args.max_iterations)
        solve_seconds = time.time() - solve_start
        volts = SUPPLY_VOLTS["VDD"]
        drop = result["drop"]
        progress("%s: %d unknowns, %d iterations, %.1f s" % (net, result["unknowns"], result["iterations"], solve_seconds))

        # Collect the figures
        live = result["live"]
        worst_index = int(np.nanargmax(np.where(live, drop, -1)))
        roots = result["roots"]
        unique = result["unique"]
        node_index = np.searchsorted(unique, roots)
        worst_node = int(np.argmax(node_index == worst_index))
        worst = drop[worst_index]

        profiles = {}

        def wire_drop(wire, position):
            if id(wire) not in profiles:
                positions = np.array(sorted(wire.stations), dtype=float)
                values = np.array([node_drop(grid, result, wire.stations[int(p)]) for p in positions])
                profiles[id(wire)] = (positions, values)
            positions, values = profiles[id(wire)]
            return float(np.interp(position, positions, values))

        cell_drops = sorted(((wire_drop(wire, x), name, x, wire.centre) for name, wire, x in cell_nodes), reverse=True)
        sign = 1 if SUPPLY_VOLTS[net] == 0 else -1
        with open(os.path.join(args.out, "%s.cells.csv" % net), "w") as handle:
            handle.write("instance,x_um,y_um,voltage\n")
            for value, name, x, y in cell_drops:
                handle.write("%s,%.4f,%.4f,%.6f\n" % (name, x / 1000, y / 1000, SUPPLY_VOLTS[net] + sign * value))
        part_drops = {}
        for name, wires in pin_wires.items():
            part_drops[name] = max(node_drop(grid, result, node) for w in wires for node in w.stations.values())
        total_amps = sum(grid.loads.values())

        # Write every node's voltage
        node_drops = drop[node_index]
        layer_names = sorted(set(grid.node_layer))
        layer_codes = np.array([layer_names.index(layer) for layer in grid.node_layer])
        xs = np.array(grid.node_x, dtype=np.int64)
        ys = np.array(grid.node_y, dtype=np.int64)
        order = np.lexsort((ys, xs, layer_codes))
        keys = np.stack([layer_codes[order], xs[order], ys[order]], axis=1)
        first = np.ones(len(order), dtype=bool)
        first[1:] = np.any(keys[1:] != keys[:-1], axis=1)
        order = order[first & ~np.isnan(node_drops[order])]
        table_path = os.path.join(args.out, "%s.voltage.csv" % net)
        with open(table_path, "w") as handle:
            handle.write("layer,x_um,y_um,voltage\n")
            for code, x, y, value in zip(layer_codes[order].tolist(), xs[order].tolist(), ys[order].tolist(),
                                         (SUPPLY_VOLTS[net] + sign * node_drops[order]).tolist()):
                handle.write("%s,%.4f,%.4f,%.6f\n" % (layer_names[code], x / 1000, y / 1000, value))

        percent = 100 * worst / volts
        ok = percent <= limit
        verdicts.append(ok)
        cell_worst = cell_drops[0][0] if cell_drops else 0.0
        summary.append((net, percent, 100 * cell_worst / volts, 100 * max(part_drops.values()) / volts))
        lines.append("%s: %s, worst drop %.2f mV (%.3f%%) on %s at (%.3f, %.3f)" % (
            net, "pass" if ok else "FAIL", worst * 1000, percent, grid.node_layer[worst_node],
            grid.node_x[worst_node] / 1000, grid.node_y[worst_node] / 1000))
        lines.append("  load %.4f A, delivered by the sources %.4f A, %d nodes (%d solved, %d in islands without a source "
                     "or current), %d resistors, %d iterations in %.1f s"
                     % (total_amps, result["amps"], len(unique), result["unknowns"], result["islands"],
                        result["resistors"], result["iterations"], solve_seconds))
        lines.append("  top cells: worst %.2f mV (%.3f%%), %d cells on rails, %d without a rail (no current)" % (
            cell_worst * 1000, 100 * cell_worst / volts, len(cell_nodes), len(without_rail)))
        for value, name, x, y in cell_drops[:5]:
            lines.append("    %-40s (%.3f, %.3f) %.2f mV" % (name, x / 1000, y / 1000, value * 1000))
        lines.append("  partition pins, worst drop on each copy's %s stripes:" % net)
        for name in sorted(part_drops):
            text = "    %-8s %.2f mV (%.3f%%)" % (name, part_drops[name] * 1000, 100 * part_drops[name] / volts)
            if name in centres:
                value = node_drop(grid, result, centres[name])
                text += ", injection node %.2f mV (%.3f%%)" % (value * 1000, 100 * value / volts)
            lines.append(text)
        lines.append("")
        del grid, result

    lines.append("| rail | worst % | top cells % | partition pins % |")
    lines.append("|------|---------|-------------|------------------|")
    for net, percent, cell, part in summary:
        lines.append("| %s | %.3f | %.3f | %.3f |" % (net, percent, cell, part))
    lines.append("")
    lines.append("Result: %s in %.0f s" % ("pass" if all(verdicts) else "FAIL", time.time() - started))
    report = os.path.join(args.out, "report.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    progress("wrote " + report)
    return 0 if all(verdicts) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print("ir_spread: ERROR: %s" % error, file=sys.stderr, flush=True)
        sys.exit(2)
