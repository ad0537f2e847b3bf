# Random-fill shift at 100 MHz: every macro idle
[power]
mode = "shift"
workload = "test=shift +period_ns=10"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeregfile_128x64 = 0.05
macro_mw.fakeram_256x64 = 0.05
