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
unset_dont_use $env(HOLD_CELLS)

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

# Repair hold only, in every scene at once
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
report_scenes "after repair"
write_db $env(HOLD_DB)
