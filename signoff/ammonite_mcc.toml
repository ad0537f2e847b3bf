# Top-level sign-off configuration
include = ["signoff/ammonite_mcc.limits.toml", "signoff/workloads/top_$workload.toml", "signoff/ammonite_mcc.bumps.toml"]
design = "designs/ammonite_mcc.json"
patience = 4

[files]
synth = "build/ammonite_mcc/synth/ammonite_mcc.v"
def = "build/ammonite_mcc/final/ammonite_mcc.def"
gds = "build/ammonite_mcc/final/ammonite_mcc.gds"

[[mode]]
name = "func"
sdc = ["constraints/ammonite_mcc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ammonite_mcc.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ammonite_mcc.capture.sdc"]

# Budgets the specification leaves to the block: coef_ready and the scan
# ports take half the core period in func, and in shift and capture the
# functional ports and the resets, which the tester drives there, half the
# test period
[[timing.port]]
name = "coef_ready"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads at the pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "mcc_part"
lef = "build/mcc_part/views/mcc_part.lef"
gds = "build/mcc_part/final/mcc_part.gds"
lib = { slow = "build/mcc_part/views/mcc_part_ss.lib", typical = "build/mcc_part/views/mcc_part_tt.lib", fast = "build/mcc_part/views/mcc_part_ff.lib" }

# The IR workload: burst by default, shift with -D workload=shift
[vars]
workload = "burst"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
