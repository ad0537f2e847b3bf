# Random-fill shift at 100 MHz
[power]
mode = "shift"
workload = "test=shift +period_ns=10"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"

# Each partition's power in the same workload, from its own sign-off run
# (power_mw of mcc_part with signoff/workloads/shift.toml, over its shift window)
macro_mw.mcc_part = 9.94
