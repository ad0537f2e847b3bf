# Random-fill shift at 100 MHz: every macro idle
[power]
mode = "shift"
workload = "test=shift +period_ns=10"
macro_mw.fakeregfile_128x64 = 0.05
macro_mw.fakeram_256x64 = 0.05
