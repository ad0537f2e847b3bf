# Sustained pilot burst at full ingest: banks and result memories active
[power]
mode = "func"
workload = "test=sustained"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram_256x64 = 1.5
