# Test controls as ordinary inputs

# Free test_mode and scan_en, which the functional constraints hold low, so
# that repair buffers the scan enable's thousands of loads and the shift paths
# into SI stay timed. Sign-off still holds each mode by its own file.
set controls [get_ports {test_mode scan_en}]
unset_case_analysis $controls
set period [get_property [get_clocks clk_core] period]
set_input_delay -clock clk_core -max [expr {0.5 * $period}] $controls
set_input_delay -clock clk_core -min 0 $controls
set_input_transition 20 $controls
