# Test controls as ordinary inputs

# Free test_mode and scan_en, which the functional constraints hold low, so
# that repair buffers the scan enable's thousands of loads and the shift paths
# into SI stay timed. Sign-off still holds each mode by its own file. Like the
# other ports they count from the mean clock arrival once the tree stands, or
# hold repair pads every scan enable pin by the whole insertion delay.
set controls [get_ports {test_mode scan_en}]
unset_case_analysis $controls
set period [get_property [get_clocks clk_core] period]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $controls
set_input_delay {*}$outside -min 0 $controls
set_input_transition 20 $controls
