# Routing figures from laypnr's logs
import re
import sys


def read(path):
    with open(path) as stream:
        return stream.read().splitlines()


# Overflow left by global routing and by its incremental rounds after repair.
# The full route ends with a congestion table whose Total row ends in the
# overflow; an incremental round warns with GRT-9010 only if overflow is left.
def overflow(lines):
    total = None
    incremental = None
    in_table = False
    for line in lines:
        if "GRT-0096" in line:
            in_table = True
        elif in_table and line.startswith("Total"):
            match = re.search(r"(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
            if not match:
                sys.exit(f"route_figures.py: unreadable congestion total: {line}")
            total = int(match.group(3))
            incremental = None
            in_table = False
        elif line.startswith("global_route -end_incremental"):
            incremental = 0
        elif "GRT-9010" in line and incremental is not None:
            match = re.search(r"by (\d+) tracks", line)
            if not match:
                sys.exit(f"route_figures.py: unreadable overflow: {line}")
            incremental = int(match.group(1))
    if total is None:
        sys.exit("route_figures.py: the global route log has no final congestion report")
    return total if incremental is None else incremental


# Violations that the detailed router's last pass left
def violations(lines):
    counts = [int(match.group(1)) for line in lines
              if (match := re.search(r"DRT-0199\]\s+Number of violations = (\d+)", line))]
    if not counts or not any(line.startswith("Total wire length =") for line in lines):
        sys.exit("route_figures.py: the detailed route log has no finished route")
    return counts[-1]


global_log, detailed_log = sys.argv[1:3]
print(f"overflow_tracks {overflow(read(global_log))}")
print(f"router_violations {violations(read(detailed_log))}")
