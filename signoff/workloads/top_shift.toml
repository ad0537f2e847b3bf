# Random-fill shift at 100 MHz
[power]
mode = "shift"
workload = "test=shift +period_ns=10"
