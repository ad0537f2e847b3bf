# ammonite_mcc functional mode

# clk_core
set core_period 943
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# pclk
set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup [expr {0.03 * $apb_period}] [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Mode
# test_mode comes from the TAP's SCAN decode flop, an inner pin. The flop has
# only an inverted output, so test mode 0 is a 1 there.
set_case_analysis 1 [get_pins {u_tap.test_mode$*/QN}]

# scan_en is held low in function.
set_case_analysis 0 [get_ports scan_en]

# Test mode holds the enable of the test clock mux's core-side gate low. Its
# output is held low as well, so that clk_core stays off the APB registers
# even where a timer does not carry the constant through the gate's latch.
set_case_analysis 0 [get_pins {u_test_control.u_apb_clock_mux.u_gate1.u_icg/GCLK}]

source [file join [file dirname [info script]] ammonite_mcc.common.sdc]

# Ingress
set core_outside [at_mean_arrival clk_core]
set ingress_inputs [get_ports {in_valid in_first in_data[*]}]
set_input_delay {*}$core_outside -max 425 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 425 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Coefficient stream
set coef_outputs [get_ports {coef_valid coef_data[*] coef_last}]
set_output_delay {*}$core_outside -max 380 $coef_outputs
set_output_delay {*}$core_outside -min 0 $coef_outputs

# coef_ready comes from the sink's register. Half the period is given to the
# sink, which leaves the pin register over 400 ps.
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports coef_ready]
set_input_delay {*}$core_outside -min 0 [get_ports coef_ready]

# Pilot schedule
set pilot_outputs [get_ports {pilot_strobe pilot_hadamard pilot_index[*]}]
set_output_delay {*}$core_outside -max 470 $pilot_outputs
set_output_delay {*}$core_outside -min 0 $pilot_outputs

# Scan ports are idle in function. They keep the share of the test modes.
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets
# rst_n reaches only the reset synchronizers here. Two of them close in_ready
# and coef_valid with no register on the way, beside the north and the east
# pins, far from rst_n. A unit enters reset at the first or second edge after
# rst_n falls, and the registers behind both ports clear at the second edge,
# so two core periods bound the assertion everywhere.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports rst_n]

# The synchronizers retime the release of rst_n, so it has no removal check.
set_false_path -hold -from [get_ports rst_n]

# presetn only reaches the APB reset synchronizer. Bound it to one pclk period.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]

# The APB synchronizer retimes the release of presetn, so it has no removal check.
set_false_path -hold -from [get_ports presetn]

# Crossings
# The register handshake passes sync_bit pairs in both directions, and its bus
# is stable whenever the other side samples it. Bound each way to a core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]

# Configuration bus and request, pclk to clk_core, have no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Status bus and acknowledge, clk_core to pclk, bounded to a core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]

# Status bus and acknowledge, clk_core to pclk, have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# The MBIST start bit enters clk_core through a sync_bit. Bound it to a core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]

# MBIST start, tck to clk_core, has no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# MBIST done and fail return to tck through sync_bit pairs. Bound to a core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]

# MBIST done and fail, clk_core to tck, have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
