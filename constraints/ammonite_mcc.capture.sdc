# ammonite_mcc scan capture mode

# clk_core
set test_period 10000
create_clock -name clk_core -period $test_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $test_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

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

# scan_en is held low for the capture pulse.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ammonite_mcc.common.sdc]

# Scan ports
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max [expr {0.5 * $test_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max [expr {0.5 * $test_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# Functional ports take half the test period, as the scan ports.
set core_inputs [get_ports {in_valid in_first in_data[*] coef_ready}]
set core_outputs [get_ports {in_ready coef_valid coef_data[*] coef_last pilot_strobe pilot_hadamard pilot_index[*]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $test_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $test_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB
# The APB registers run on clk_core through the test clock mux.
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$core_outside -max 4000 $apb_inputs
set_input_delay {*}$core_outside -min 0 $apb_inputs
set_output_delay {*}$core_outside -max 4000 $apb_outputs
set_output_delay {*}$core_outside -min 0 $apb_outputs

# Resets
# Test mode bypasses the reset synchronizers, so the tester drives rst_n and
# presetn as data, as it drives its other inputs. The registers that take
# the core reset from the pin have no other input, so a bound alone would
# leave them untimed.
set reset_inputs [get_ports {rst_n presetn}]
set_input_delay {*}$core_outside -max [expr {0.5 * $test_period}] $reset_inputs
set_input_delay {*}$core_outside -min 0 $reset_inputs

# TAP crossings
# The MBIST start bit enters clk_core through a sync_bit. Bound it to a test period.
set_max_delay $test_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]

# MBIST start, tck to clk_core, has no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# MBIST done and fail return to tck through sync_bit pairs. Bound to a test period.
set_max_delay $test_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]

# MBIST done and fail, clk_core to tck, have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
