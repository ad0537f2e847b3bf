# Sustained pilot burst at full ingest
[power]
mode = "func"
workload = "test=sustained"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"
