#!/usr/bin/env python3
# Bump feed points of the top's grid
import argparse
import re
import sys

# Feed each bump's strap at three points, since its 16 um pad covers that
# much of the strap and one point alone overstates the drop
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

# Keep the straps that stand on a rail's bump pitch, counted from the first
# rail's first strap, each further rail half a pitch on. A strap pitch that
# divides the bump pitch only to the nanometre drifts by a few nanometres
# over the die, which the tolerance takes up.
TOLERANCE_UM = 0.05


def on_pitch(straps, axis, origin):
    step = int(round(args.pitch * units))
    tolerance = TOLERANCE_UM * units
    return [s for s in straps if abs((s[axis] - origin + step // 2) % step - step // 2) <= tolerance]

# Centre the bump array on the die along an axis: of the first rail's straps
# within one pitch of its first, take the one from which the bumps of both
# rails, half a pitch apart, leave the most even margins at the two edges,
# each bump's 16 um pad inside the die
PAD_HALF_UM = 8.0


def centred_origin(positions, low, high):
    step = int(round(args.pitch * units))
    half = step // 2
    pad = int(PAD_HALF_UM * units)
    best = None
    for candidate in sorted(p for p in positions if p < min(positions) + step):
        first = candidate - ((candidate - low - pad) // half) * half
        last = first + ((high - pad - first) // half) * half
        margin = max(first - low, high - last)
        if best is None or margin < best[0]:
            best = (margin, candidate)
    return best[1]


# Put a bump at each crossing of a rail's M8 and M9 straps on its pitch
lines = ["# Bump feed points of the top's grid, written by scripts/bump_sources.py",
         "# from the final layout; do not edit", "[power]"]
if die is None:
    sys.exit("bump_sources: no DIEAREA line in " + args.def_file)
first = args.nets[0]
origin_y = centred_origin([s[1] for s in straps[first]["M8"] if s[1] == s[3]], die[1], die[3])
origin_x = centred_origin([s[0] for s in straps[first]["M9"] if s[0] == s[2]], die[0], die[2])
print("bump_sources: first rail's bumps from x %.3f y %.3f um" % (origin_x / units, origin_y / units), flush=True)
for index, net in enumerate(args.nets):
    shift = int(round(index * args.pitch / 2 * units))
    rows = on_pitch([s for s in straps[net]["M8"] if s[1] == s[3]], 1, origin_y + shift)
    columns = on_pitch([s for s in straps[net]["M9"] if s[0] == s[2]], 0, origin_x + shift)
    if not rows or not columns:
        sys.exit("bump_sources: %s has %d M8 and %d M9 straps" % (net, len(rows), len(columns)))
    points = []
    for x1, y, x2, _ in sorted(rows, key=lambda s: s[1]):
        for x, y1, _, y2 in sorted(columns, key=lambda s: s[0]):
            if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
                for step in PAD_POINTS:
                    point = y / units + step
                    if min(y1, y2) / units <= point <= max(y1, y2) / units:
                        points.append((x / units, point))
    print("bump_sources: %s %d bumps, %d points" % (net, len(rows) * len(columns), len(points)), flush=True)
    lines.append("sources.%s = [" % net)
    lines += ['    ["M9", %.3f, %.3f],' % point for point in points]
    lines.append("]")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("bump_sources: wrote " + args.out, flush=True)
