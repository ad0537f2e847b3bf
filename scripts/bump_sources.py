#!/usr/bin/env python3
# Bump feed points of the top's grid
import argparse
import re
import sys

# Feed each strap under a bump's pad at three points, since its 16 um pad
# covers that much of the strap and one point alone overstates the drop
PAD_POINTS = (-6.0, 0.0, 6.0)

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--pitch", type=float, default=50.0)
args = parser.parse_args()

# Read the straps of each supply net
print("bump_sources: reading " + args.def_file, flush=True)
units = None
die = None
straps = {net: {"M8": [], "M9": []} for net in args.nets}
net = None
in_special = False
stripe = re.compile(r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(v) for v in re.findall(r"-?\d+", line)[:4]]
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special:
            name = re.match(r"\s*- (\S+)", line)
            if name:
                net = name.group(1)
            if net not in straps:
                continue
            found = stripe.search(line)
            if found:
                layer, _, x1, y1, x2, y2 = found.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                straps[net][layer].append(tuple(int(v) for v in (x1, y1, x2, y2)))
if units is None:
    sys.exit("bump_sources: no UNITS line in " + args.def_file)

# One bump array over the die at the bump pitch, the rails alternating in
# x and in y. A bump's pad reaches every strap of its rail that lies wholly
# under it, and the array's phase is chosen so that each bump, of either
# rail, covers the same number of its rail's straps.
PAD_HALF_UM = 8.0
STEP_UM = 0.001

if die is None:
    sys.exit("bump_sources: no DIEAREA line in " + args.def_file)
low_x, low_y, high_x, high_y = (v / units for v in die)
columns = int((high_x - low_x - 2 * PAD_HALF_UM) // args.pitch) + 1
rows = int((high_y - low_y - 2 * PAD_HALF_UM) // args.pitch) + 1
centre_x = (low_x + high_x - (columns - 1) * args.pitch) / 2
centre_y = (low_y + high_y - (rows - 1) * args.pitch) / 2
upright = {net: [(s[0] / units, min(s[1], s[3]) / units, max(s[1], s[3]) / units)
                 for s in straps[net]["M9"] if s[0] == s[2]] for net in args.nets}
for net in args.nets:
    if not upright[net]:
        sys.exit("bump_sources: %s has no upright M9 straps" % net)
half_width = {}
widths = {}
net = None
in_special = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special:
            name = re.match(r"\s*- (\S+)", line)
            if name:
                net = name.group(1)
            found = stripe.search(line)
            if found and net in straps and found.group(1) == "M9":
                widths.setdefault(net, set()).add(int(found.group(2)) / units)
for net in args.nets:
    if len(widths.get(net, ())) != 1:
        sys.exit("bump_sources: %s M9 straps of widths %s" % (net, sorted(widths.get(net, ()))))
    half_width[net] = widths[net].pop() / 2


def rail(column, row):
    return args.nets[(column + row) % len(args.nets)]


def covered(net, x, y):
    return [s for s in upright[net]
            if abs(s[0] - x) + half_width[net] <= PAD_HALF_UM and s[1] <= y - PAD_HALF_UM and y + PAD_HALF_UM <= s[2]]


def fewest(offset):
    return min(len(covered(rail(c, r), centre_x + offset + c * args.pitch, centre_y + r * args.pitch))
               for c in range(columns) for r in range(rows))

# Try phases within half a strap pitch of the centred array, most straps
# under the worst bump first, then nearest the centre
pitch_um = min(b[0] - a[0] for a, b in zip(sorted(upright[args.nets[0]]), sorted(upright[args.nets[0]])[1:]))
offsets = [k * STEP_UM for k in range(-int(pitch_um / 2 / STEP_UM), int(pitch_um / 2 / STEP_UM) + 1)]
best = max(offsets, key=lambda offset: (fewest(offset), -abs(offset)))
origin_x = centre_x + best
print("bump_sources: %d x %d bumps from x %.3f y %.3f um, at least %d straps a pad"
      % (columns, rows, origin_x, centre_y, fewest(best)), flush=True)

# Feed each covered strap at three points along the pad
lines = ["# Bump feed points of the top's grid, written by scripts/bump_sources.py",
         "# from the final layout; do not edit", "[power]"]
for net in args.nets:
    points = []
    bumps = 0
    for column in range(columns):
        for row in range(rows):
            if rail(column, row) != net:
                continue
            bumps += 1
            x = origin_x + column * args.pitch
            y = centre_y + row * args.pitch
            for strap in sorted(covered(net, x, y)):
                points += [(strap[0], y + step) for step in PAD_POINTS]
    print("bump_sources: %s %d bumps, %d points" % (net, bumps, len(points)), flush=True)
    lines.append("sources.%s = [" % net)
    lines += ['    ["M9", %.3f, %.3f],' % point for point in points]
    lines.append("]")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("bump_sources: wrote " + args.out, flush=True)
