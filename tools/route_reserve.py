# Overflow that global routing left on reserved capacity alone
import re
import sys

# The router ends with GRT-9010 when edges exceed their adjusted capacity,
# and says whether every such edge still has free tracks. As in
# route_figures.py, the last incremental round after repair counts where
# there is one, and a round without GRT-9010 left no overflow.
tracks = 0
free = False
counted = True
with open(sys.argv[1]) as stream:
    for line in stream:
        if "GRT-0096" in line:
            counted = False
        elif line.startswith("global_route -end_incremental"):
            tracks = 0
            free = False
            counted = True
        elif "GRT-9010" in line and counted:
            match = re.search(r"by (\d+) tracks", line)
            if not match:
                sys.exit(f"route_reserve.py: unreadable overflow: {line.strip()}")
            tracks = int(match.group(1))
            free = "all have free tracks" in line
print(f"overflow_on_free_tracks {tracks if free else 0}")
