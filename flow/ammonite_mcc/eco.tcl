# Timing repair on the routed top in every mode at once

# Load both corners and the routed layout
foreach lib [concat $env(ECO_SLOW_LIBS) $env(ECO_FAST_LIBS)] {
    read_liberty $lib
}
read_db $env(ECO_DB)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
source flow/ammonite_mcc/grt_pre.tcl
set_dont_use $env(ECO_DONT_USE)

# Read every mode's constraints against the built tree, each at both corners
set ::clock_tree_built 1
foreach mode $env(ECO_MODES) {
    read_sdc -mode $mode constraints/ammonite_mcc.$mode.sdc
}
foreach mode $env(ECO_MODES) {
    define_scene ${mode}_slow -mode $mode -liberty $env(ECO_SLOW_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $env(ECO_FAST_LIBS)
}
foreach mode $env(ECO_MODES) {
    set_mode $mode
    set_propagated_clock [all_clocks]

    # Leave the scan inputs of the test modes to sign-off, as behind the tree
    if {$mode ne "func"} {
        set_false_path -hold -from [get_ports {scan_in[*]}]
    }
}
set rules $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -ext_model_file $rules

# Report each scene's worst slacks
proc report_scenes {label} {
    foreach name [concat {*}[lmap mode $::env(ECO_MODES) { list ${mode}_slow ${mode}_fast }]] {
        puts [format "eco.tcl: %s %s setup %.1f hold %.1f" $label $name \
            [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
    }
}
report_scenes "before repair"

# Repair on extracted wires, route the changes and extract again
remove_fillers
repair_routed_timing -rounds 3 -hold_margin $env(ECO_HOLD_MARGIN) -extract_args [list -ext_model_file $rules]
report_scenes "after repair"

# Fill the rows again
filler_placement $env(ECO_FILL_CELLS)
global_connect
check_placement
write_db $env(ECO_DB)
