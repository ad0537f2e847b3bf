# Sustained pilot burst at full ingest
[power]
mode = "func"
workload = "test=sustained"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"

# Each partition's power in the same workload, from its own sign-off run
# (power_mw of mcc_part with signoff/workloads/burst.toml)
macro_mw.mcc_part = 69.25
