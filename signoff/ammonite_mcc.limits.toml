# ammonite_mcc: the top level, with the eight partitions as hardened blocks
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.010, 1.200]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.0283]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.0283]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# ingress, north edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# coefficients, east edge
[[timing.port]]
name = "coef_*"
modes = ["func"]
output_ns = [0.0, 0.380]

# pilot schedule, east edge
[[timing.port]]
name = "pilot_*"
modes = ["func"]
output_ns = [0.0, 0.470]

# APB, south edge
[[timing.port]]
name = "apb_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# TAP, south edge
[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture"]
output_pct = [0.0, 50.0]

# scan, south edge
[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_pct = [0.0, 50.0]

# sustained pilot-symbol ingest, from the bench's throughput run
[[goal]]
figure = "bench_symbol_cycles"
max = 128

# outline fixed at RTL freeze: about 600.3 x 301.5 um, from the partitions'
# outline, 12 um channels, a 20 um spine and the strips
[[goal]]
figure = "die_area_um2"
max = 181100
