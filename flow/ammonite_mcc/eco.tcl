# Timing repair on the routed top in every mode at once

# Load both corners and the routed layout
source tools/layout_options.tcl
foreach lib [concat $env(ECO_SLOW_LIBS) $env(ECO_FAST_LIBS)] {
    read_liberty $lib
}
read_db $env(ECO_DB)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
source flow/ammonite_mcc/grt_pre.tcl
set_dont_use $env(ECO_DONT_USE)

# Free the hold cells kept since the tree, and pad with the same
# super-low-threshold delay cells as test_hold.tcl, whose buffers alone serve
# this session's setup and slew repair
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_SL */BUF*_ASAP7_75t_SL}]
set_dont_use [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# Read every mode's constraints against the built tree, each at both
# corners, with the port delays as numbers
source flow/ammonite_mcc/port_numbers.tcl
::port_numbers::load $env(ECO_ARRIVALS)
::port_numbers::read_modes $env(ECO_MODES) $env(ECO_SLOW_LIBS) $env(ECO_FAST_LIBS)
foreach mode $env(ECO_MODES) {
    foreach corner {slow fast} {
        set_mode ${mode}_$corner

        # Leave the scan inputs of the test modes to sign-off, as behind the tree
        if {$mode ne "func"} {
            set_false_path -hold -from [get_ports {scan_in[*]}]
        }
    }
}
# Add a scene at the slow corner in which the enables move: the functional
# constraints with scan_en, the TAP's test mode flop and the APB clock mux's
# core-side gate freed, and no clock, so that it adds only the slew and load
# limits of their trees. Every mode holds these nets constant, and four pins
# of the scan enable's tree reached 0.43 ns against 0.32 ns after routing.
set_mode enables
define_scene enables -mode enables -liberty $env(ECO_SLOW_LIBS)
set ::port_numbers::scene func_slow
set ::clock_tree_built 0
read_sdc -mode enables constraints/ammonite_mcc.func.sdc
set ::clock_tree_built 1
set_mode enables
unset_case_analysis [get_pins {u_tap.test_mode$*/QN}]
unset_case_analysis [get_pins {u_test_control.u_apb_clock_mux.u_gate1.u_icg/GCLK}]
unset_case_analysis [get_ports scan_en]
delete_clock -all

set rules $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -ext_model_file $rules

# Time the wires as the route step extracted them, since this session's own
# extraction reaches the timer only inside the repair
read_spef $env(ECO_SPEF)

# Report each scene's worst slacks
proc report_scenes {label} {
    foreach name [concat {*}[lmap mode $::env(ECO_MODES) { list ${mode}_slow ${mode}_fast }]] {
        puts [format "eco.tcl: %s %s setup %.1f hold %.1f" $label $name \
            [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
    }
}
report_scenes "before repair"

# Repair on extracted wires, route the changes and extract again
# Only the ends that miss the hold margin get pads. By default the hold
# repair also keeps slack in hand at ends that meet it narrowly: in run r23c
# it found 42 ends under the margin and put in 3,797 pads, at whose ends
# sign-off then read 20 to 40 ps of hold slack.
remove_fillers
source flow/ammonite_mcc/port_branches.tcl
::port_branches::split $env(ECO_HOLD_MARGIN) $env(ECO_PAD_CELL)
repair_routed_timing -rounds 3 -setup_margin $env(ECO_SETUP_MARGIN) -hold_margin $env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $rules] -hold_args $::layout_options::hold_missed_only

# Pad the logic ports' ends that the setup repair left under the hold
# margin, and route the pads. A second repair round routed them but was
# taken back as a whole for the setup that they cost, wires and all.
global_route -start_incremental
::port_branches::pad $env(ECO_HOLD_MARGIN) $env(ECO_SETUP_MARGIN) $env(ECO_PAD_CELL)

# Give an end that is still under zero hold, where a delay cell cost too much
# setup, a light buffer on its own branch, kept while setup without the
# port's allowance stays zero or more. In a trial layout coef_ready reached
# skid_valid with -0.5 ps of hold at FF and 28 ps of setup at SS in
# sign-off, where this session read 20 ps before the allowance, and a delay
# cell took the reading under its margin. The new branch is timed on
# estimated wires until it is routed, which read it 16 ps worse again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict for {port ends} $::port_branches::port_ends {
    foreach name $ends {
        set pin [get_pins $name]
        set hold [::port_branches::port_hold $port $pin]
        if {$hold eq "" || $hold >= 0.0} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        insert_buffer -buffer_cell $env(ECO_LIGHT_PAD_CELL) -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name hold_light -net_name hold_light
        $inst setDoNotTouch $kept
        set setup [get_property $pin slack_max]
        set allowance [expr {$port eq "coef_ready" ? $env(PORT_COEF_SETUP_ALLOWANCE) : 0.0}]
        if {$setup + $allowance < 0.0} {
            set pad [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
            remove_buffers [get_cells [[$pad getInst] getName]]
            puts [format "eco.tcl: %s, hold %.1f ps at %s, no light pad for its setup (%.1f ps)" $port $hold $name $setup]
        } else {
            puts [format "eco.tcl: %s, hold %.1f ps at %s, light pad, setup %.1f ps, hold %.1f ps" \
                $port $hold $name $setup [::port_branches::port_hold $port $pin]]
        }
    }
}
detailed_placement
global_route -end_incremental
detailed_route
::port_branches::release
report_scenes "after repair"

# Fill the rows again
filler_placement $env(ECO_FILL_CELLS)
global_connect
check_placement
write_db $env(ECO_DB)
