# Top-level sign-off configuration
include = ["signoff/ammonite_mcc.limits.toml", "signoff/workloads/top_$workload.toml", "signoff/ammonite_mcc.bumps.toml"]
design = "designs/ammonite_mcc.json"
patience = 4

[files]
synth = "build/ammonite_mcc/synth/ammonite_mcc.v"
def = "build/ammonite_mcc/final/ammonite_mcc.def"
gds = "build/ammonite_mcc/final/ammonite_mcc.gds"


# Committed hand-off views against the ones that make views builds
[[rebuilt]]
committed = "handoff/ammonite_mcc/*.lef"
built = "build/views/ammonite_mcc/*.lef"

[[rebuilt]]
committed = "handoff/ammonite_mcc/*.lib"
built = "build/views/ammonite_mcc/*.lib"

[[rebuilt]]
committed = "handoff/ammonite_mcc/*.sdc"
built = "build/views/ammonite_mcc/*.sdc"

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

# Scan chains through the partitions
# The stitched chains drive the partitions' scan inputs, which the RTL ties
# low. Hold them low as well, since a partition ignores them while scan_en is
# low, as its own proof shows.
[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, through the partitions' scan inputs"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands wherever a chain changes clock inside the top and opens on the falling edge, so that the next segment on another clock cannot miss its hold"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the register map holds whole 32-bit words at byte addresses, so address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[19]", "apb_pwdata[23]", "apb_pwdata[27]", "apb_pwdata[31]"]
reason = "only GROUP takes write data above bit 15, and its fields are bits 4j+2:4j, so bit 4j+3 of the upper half is reserved in every register"

# Test mode
[[crossing]]
scheme = "static"
from = ["trst_n"]
modes = ["capture"]
reason = "test mode exists only while trst_n is high, since a low trst_n clears the SCAN decode at once, so trst_n does not change during a capture"

# Handshake and BIST synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request", "u_crossing.acknowledge", "u_tap.mbist_start", "u_test_control.done_seen", "u_test_control.fail_seen"]
reason = "the register handshake's request and acknowledge and the MBIST start, done and fail levels each pass a sync_bit"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_test_control.u_core_reset.stage*", "u_test_control.u_ingress_reset.stage*", "u_test_control.u_coefficient_reset.stage*"]
modes = ["func"]
reason = "rst_n is released through a reset_sync on clk_core"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_test_control.u_apb_reset.stage*"]
modes = ["func"]
reason = "presetn is released through a reset_sync on pclk"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_test_control.u_tck_reset.stage*"]
modes = ["func"]
reason = "trst_n is released through a reset_sync on tck for the result synchronizers"

# TAP
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
modes = ["func"]
reason = "the TAP controller, its instruction register and decoded bits clear on trst_n with no tck, as IEEE 1149.1 has it. The standard asks for tms high while trst_n rises, so the controller stays in Test-Logic-Reset and these flops load their reset values again at every edge"

# Scan lockups
[[crossing]]
scheme = "other"
from = ["u_regfile.*"]
to = ["scan_lockup_*"]
modes = ["func"]
reason = "the register file runs on pclk in func and the lockup latch after its segment on clk_core. The latch feeds only the scan input of the next segment, which scan_en deselects, and in shift both run on clk_core through the test clock mux"

# Configuration bus
[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_mode.value", "u_regfile.u_solver.value", "u_regfile.u_prb_count.value", "u_regfile.u_strobe_interval.value", "u_regfile.g_group[*].u_row.value", "u_regfile.g_position[*].u_point.value"]
to = ["u_sequencer.run_*"]
gated_by = ["u_crossing.u_request_sync.stage2"]
reason = "the sequencer copies the run settings on the synchronized request, and the register file changes them only while the request is low"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.start_wanted", "u_regfile.start_ack_seen", "u_regfile.start_held", "u_regfile.readback_wanted", "u_regfile.readback_ack_seen", "u_regfile.u_holdoff.value", "u_regfile.u_readback_address.value"]
to = ["u_crossing.live_copy"]
gated_by = ["u_crossing.u_request_sync.stage2"]
reason = "the crossing copies the live settings and the START and readback levels on the synchronized request, and the register file changes them only while the request is low"

# Status and readback
[[crossing]]
scheme = "qualified"
from = ["u_crossing.status_hold", "u_engine.readback_data"]
to = ["u_regfile.*"]
gated_by = ["u_crossing.u_acknowledge_sync.stage2"]
reason = "the register file takes the status with the synchronized acknowledge. The status is held from the acknowledge until the next request, and the readback word from its acknowledge until the register file has taken it"
