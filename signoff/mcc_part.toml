# Partition sign-off configuration
include = ["signoff/mcc_part.limits.toml", "signoff/workloads/$workload.toml"]
design = "designs/mcc_part.json"

[files]
synth = "build/mcc_part/synth/mcc_part.v"
def = "build/mcc_part/final/mcc_part.def"
gds = "build/mcc_part/final/mcc_part.gds"


# Committed hand-off views against the ones that make views builds
[[rebuilt]]
committed = "handoff/mcc_part/*.lef"
built = "build/views/mcc_part/*.lef"

[[rebuilt]]
committed = "handoff/mcc_part/*.lib"
built = "build/views/mcc_part/*.lib"

[[rebuilt]]
committed = "handoff/mcc_part/*.sdc"
built = "build/views/mcc_part/*.sdc"

[[mode]]
name = "func"
sdc = ["constraints/mcc_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcc_part.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mcc_part.capture.sdc"]

# Port budgets, half the period on each side of the boundary
[[timing.port]]
name = "clk_core"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2357]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch that opens on the falling edge, so the next segment on another clock cannot miss its hold"

# The IR workload: burst by default, shift with -D workload=shift
[vars]
workload = "burst"
