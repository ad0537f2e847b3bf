# Partition constraints common to all modes

# clk_core
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Variation on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so they carry twice the derate. A
# check grows by it on both sides, since a smaller hold time would help.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -early 1.10 -cell_check $memories
set_timing_derate -late 1.10 -cell_check $memories

# Ports at the boundary, loaded before the budgets count from the registers
set inputs [delete_from_list [all_inputs] [get_ports {clk_core test_mode scan_en}]]
set outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_input_transition 20 $inputs
set_load 2 [all_outputs]

# Drivers of the top's spine and clock tree. The partition's timing views are
# written without them, since the model would count the clock's driver into
# every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk_core]]
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk_core]
}

# Port budgets
#
# Every port is registered on both sides of the boundary, at the top's spine
# register and at the partition's port register, and both registers sit next
# to the pins, so each side spends a clock-to-output or a setup and a short
# wire. The period is therefore split evenly, half for the top's side of each
# path and half for the partition's, counted from the mean clock arrival at
# the partition's registers, which the top aligns its spine to.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# Each chain leaves through a lockup latch that opens at the falling edge, so
# its path to the next group's flip-flop is half a period long. Each side gets
# half of that half period.
set_output_delay {*}$outside -max [expr {0.25 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
