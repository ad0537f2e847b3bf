# Random-fill shift at 100 MHz
[power]
mode = "shift"
workload = "test=shift +period_ns=10"

# Each partition's power in the same workload, from its own sign-off run
# (power_mw of mcc_part with signoff/workloads/shift.toml)
macro_mw.mcc_part = 8.76
