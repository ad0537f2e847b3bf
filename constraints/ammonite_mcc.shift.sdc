# ammonite_mcc scan shift mode

# clk_core
set test_period 10000
create_clock -name clk_core -period $test_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $test_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Group clocks
# The gates that drive a column clock mux's output nets. The layout gives
# each column mux a copy of its output gate for the lower partition's pin, on
# the net clk_out_copy.
proc mux_output {mux} {
    get_pins -of_objects [get_nets $mux.clk_out*] -filter "direction == output"
}

# Each column clock mux gives its group a shift clock at its output, an inner
# pin. Groups 0 and 1 follow the tap, groups 2 and 3 its inverse, and groups 1
# and 3 come one delay step later. The top's own mux belongs to group 0.
create_generated_clock -name shift_clk0 -source [get_ports clk_core] -divide_by 1 [concat [mux_output u_clock_col0] [mux_output u_clock_top]]

# Group 1 shift clock, the column 1 mux output
create_generated_clock -name shift_clk1 -source [get_ports clk_core] -divide_by 1 [mux_output u_clock_col1]

# Group 2 shift clock, the column 2 mux output, inverted
create_generated_clock -name shift_clk2 -source [get_ports clk_core] -divide_by 1 -invert [mux_output u_clock_col2]

# Group 3 shift clock, the column 3 mux output, inverted
create_generated_clock -name shift_clk3 -source [get_ports clk_core] -divide_by 1 -invert [mux_output u_clock_col3]

set shift_clocks [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
set_clock_uncertainty -setup [expr {0.03 * $test_period}] $shift_clocks
set_clock_uncertainty -hold 10 $shift_clocks

# pclk
# pclk may still run. The test clock mux holds it off, since test mode selects
# clk_core there.
set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup [expr {0.03 * $apb_period}] [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Mode
# test_mode comes from the TAP's SCAN decode flop, an inner pin. The flop has
# only an inverted output, so test mode 1 is a 0 there.
set_case_analysis 0 [get_pins {u_tap.test_mode$*/QN}]

# scan_en is held high through the shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ammonite_mcc.common.sdc]

# Scan ports
foreach group {0 1 2 3} {
    set group_outside [at_mean_arrival shift_clk$group]
    set first [expr {8 * $group}]
    set group_inputs [get_ports [lmap bit {0 1 2 3 4 5 6 7} { format {scan_in[%d]} [expr {$first + $bit}] }]]
    set group_outputs [get_ports [lmap bit {0 1 2 3 4 5 6 7} { format {scan_out[%d]} [expr {$first + $bit}] }]]
    set_input_delay {*}$group_outside -max [expr {0.5 * $test_period}] $group_inputs
    set_input_delay {*}$group_outside -min 0 $group_inputs
    set_output_delay {*}$group_outside -max [expr {0.5 * $test_period}] $group_outputs
    set_output_delay {*}$group_outside -min 0 $group_outputs
}

# Functional ports
# The top's registers shift on group 0. Its functional ports take half the
# test period, as the scan ports.
set top_outside [at_mean_arrival shift_clk0]
set core_inputs [get_ports {in_valid in_first in_data[*] coef_ready}]
set core_outputs [get_ports {in_ready coef_valid coef_data[*] coef_last pilot_strobe pilot_hadamard pilot_index[*]}]
set_input_delay {*}$top_outside -max [expr {0.5 * $test_period}] $core_inputs
set_input_delay {*}$top_outside -min 0 $core_inputs
set_output_delay {*}$top_outside -max [expr {0.5 * $test_period}] $core_outputs
set_output_delay {*}$top_outside -min 0 $core_outputs

# APB
# The APB registers run on the top's clock through the test clock mux.
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$top_outside -max 4000 $apb_inputs
set_input_delay {*}$top_outside -min 0 $apb_inputs
set_output_delay {*}$top_outside -max 4000 $apb_outputs
set_output_delay {*}$top_outside -min 0 $apb_outputs

# Resets
# Test mode bypasses the reset synchronizers, so the tester drives rst_n and
# presetn as data, as it drives its other inputs. The registers that take
# the core reset from the pin have no other input, so a bound alone would
# leave them untimed.
set reset_inputs [get_ports {rst_n presetn}]
set_input_delay {*}$top_outside -max [expr {0.5 * $test_period}] $reset_inputs
set_input_delay {*}$top_outside -min 0 $reset_inputs

# Group crossings
# scan_en selects the scan input of every flop and no chain crosses a group,
# so a functional path between groups carries nothing in shift. Each is bounded
# to one shift period and left out of hold repair.
set_max_delay $test_period -ignore_clock_latency -from [get_clocks shift_clk0] -to [get_clocks {shift_clk1 shift_clk2 shift_clk3}]

# Functional paths from group 0 to the other groups carry nothing in shift.
set_false_path -hold -from [get_clocks shift_clk0] -to [get_clocks {shift_clk1 shift_clk2 shift_clk3}]

# Functional paths from group 1 to the other groups, bounded to one shift period.
set_max_delay $test_period -ignore_clock_latency -from [get_clocks shift_clk1] -to [get_clocks {shift_clk0 shift_clk2 shift_clk3}]

# Functional paths from group 1 to the other groups carry nothing in shift.
set_false_path -hold -from [get_clocks shift_clk1] -to [get_clocks {shift_clk0 shift_clk2 shift_clk3}]

# Functional paths from group 2 to the other groups, bounded to one shift period.
set_max_delay $test_period -ignore_clock_latency -from [get_clocks shift_clk2] -to [get_clocks {shift_clk0 shift_clk1 shift_clk3}]

# Functional paths from group 2 to the other groups carry nothing in shift.
set_false_path -hold -from [get_clocks shift_clk2] -to [get_clocks {shift_clk0 shift_clk1 shift_clk3}]

# Functional paths from group 3 to the other groups, bounded to one shift period.
set_max_delay $test_period -ignore_clock_latency -from [get_clocks shift_clk3] -to [get_clocks {shift_clk0 shift_clk1 shift_clk2}]

# Functional paths from group 3 to the other groups carry nothing in shift.
set_false_path -hold -from [get_clocks shift_clk3] -to [get_clocks {shift_clk0 shift_clk1 shift_clk2}]

# TAP crossings
# The MBIST start bit enters group 0 through a sync_bit. Bound it to a shift period.
set_max_delay $test_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks shift_clk0]

# MBIST start, tck to group 0, has no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks shift_clk0]

# MBIST done and fail return to tck through sync_bit pairs. Bound to a shift period.
set_max_delay $test_period -ignore_clock_latency -from [get_clocks shift_clk0] -to [get_clocks tck]

# MBIST done and fail, group 0 to tck, have no hold relation.
set_false_path -hold -from [get_clocks shift_clk0] -to [get_clocks tck]
