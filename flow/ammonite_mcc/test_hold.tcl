# Hold repair in the test modes, with the functional mode's setup kept

# Load both corners and the tree
foreach lib [concat $env(HOLD_SLOW_LIBS) $env(HOLD_FAST_LIBS)] {
    read_liberty $lib
}
read_db $env(HOLD_DB)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_signoff_parts -noise_cures 0
set_dont_use $env(HOLD_DONT_USE)

# Pad with super-low-threshold delay cells alone. A regular-threshold delay
# cell took about three times as long at SS as at FF on a port path, and the
# ingress inputs' windows, about 245 ps at SS for 85 to 135 ps of hold delay at
# FF, fit only cells that slow down less: a low-threshold buffer about twice,
# a super-low-threshold delay cell about 1.7 times, for half the buffer's area.
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use $env(HOLD_CELLS)
set_dont_use [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L */HB*_ASAP7_75t_R */HB*_ASAP7_75t_L}]

# Read every mode's constraints against the built tree, each mode timed at
# both corners. With the functional mode loaded too, the delay cells that the
# test modes ask for cannot take its setup slack, as they did, by 760 ps, when
# each test mode was repaired alone.
estimate_parasitics -placement
source flow/ammonite_mcc/port_numbers.tcl
::port_numbers::load $env(HOLD_ARRIVALS)
::port_numbers::read_modes $env(HOLD_MODES) $env(HOLD_SLOW_LIBS) $env(HOLD_FAST_LIBS)
foreach mode $env(HOLD_MODES) {
    foreach corner {slow fast} {
        set_mode ${mode}_$corner

        # Leave the scan inputs of the test modes out. Their delays count
        # from a register of the group behind the 2.7 ns delay step of groups
        # 1 and 3, whose derates this timer would still charge to hold with
        # the delay as a number. Sign-off's timer credits the common path
        # and judges them.
        if {$mode ne "func"} {
            set_false_path -hold -from [get_ports {scan_in[*]}]
        }
    }
}
estimate_parasitics -placement

# Report each scene's worst slacks
proc report_scenes {label} {
    foreach name [concat {*}[lmap mode $::env(HOLD_MODES) { list ${mode}_slow ${mode}_fast }]] {
        puts [format "test_hold.tcl: %s %s setup %.1f hold %.1f" $label $name \
            [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
    }
}
report_scenes "before repair"

# Repair hold only, in every scene at once, the logic ports' pads on their branches
source flow/ammonite_mcc/port_branches.tcl
::port_branches::split $env(HOLD_MARGIN) [lindex $env(HOLD_CELLS) 0]
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
::port_branches::release
detailed_placement
check_placement
estimate_parasitics -placement
report_scenes "after repair"

# Keep the pads through the setup repair after global routing, which runs
# with no hold margin and sized them down for area and slack, leaving the
# ingress inputs 83 ps short of hold at FF
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "test_hold.tcl: $kept hold cells kept"
write_db $env(HOLD_DB)
