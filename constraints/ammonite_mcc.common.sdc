# ammonite_mcc shared constraints

source /opt/signoff/sdc.tcl

# tck
set tap_period 40000
create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * $tap_period}] [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

# Port drivers and loads. The timing views are written without the drivers,
# because a timing model can count the clock's driver into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only. They are seen only where the
# partitions are timed flat, so the wider derate is set where they are loaded.
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x64}]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# TAP
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max [expr {0.5 * $tap_period}] [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]

# tdo leaves a register on the falling edge of tck, so its budget counts from
# that edge. Counted from the rising edge, half a period outside would leave
# no time inside.
set_output_delay {*}$tap_outside -clock_fall -max [expr {0.5 * $tap_period}] [get_ports tdo]
set_output_delay {*}$tap_outside -clock_fall -min 0 [get_ports tdo]

# trst_n clears the TAP's flops directly and is held for at least a tck
# period. Bound it to half a period, as the TAP's data inputs.
set_max_delay [expr {0.5 * $tap_period}] -ignore_clock_latency -from [get_ports trst_n]

# The TAP stays in Test-Logic-Reset while tms is high, so the release of
# trst_n needs no removal check.
set_false_path -hold -from [get_ports trst_n]
