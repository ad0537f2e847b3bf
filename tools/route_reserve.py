# Overflow that global routing left on reserved capacity alone
import re
import sys

# The router ends with GRT-9010 when edges exceed their adjusted capacity,
# and says whether every such edge still has free tracks
tracks = 0
free = False
with open(sys.argv[1]) as stream:
    for line in stream:
        if "GRT-9010" in line:
            match = re.search(r"by (\d+) tracks", line)
            if not match:
                sys.exit(f"route_reserve.py: unreadable overflow: {line.strip()}")
            tracks = int(match.group(1))
            free = "all have free tracks" in line
        elif "GRT-0096" in line:
            break
print(f"overflow_on_free_tracks {tracks if free else 0}")
