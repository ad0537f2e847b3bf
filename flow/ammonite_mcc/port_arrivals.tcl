# Mean register arrival of each clock, in one mode at one corner

foreach lib $env(ARRIVALS_LIBS) {
    read_liberty $lib
}
read_db $env(ARRIVALS_DB)
if {$env(ARRIVALS_SPEF) ne ""} {
    read_spef $env(ARRIVALS_SPEF)
} else {
    source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Read the constraints as before the tree, which leaves the port delays on
# the clocks alone, then time the built tree
set ::clock_tree_built 0
read_sdc constraints/ammonite_mcc.$env(ARRIVALS_MODE).sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Return a generated clock's rising arrival at its source pin past its own
# edge, midway between early and late
proc source_latency {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set name [get_name $clock]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "port_arrivals.tcl: $name has no rising arrival at its source [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0 - [sta::time_sta_ui [lindex [$clock waveform] 0]]}
}

# Write one line a clock: mode, corner, clock and the mean arrival of its
# registers past the clock's own source. The layout tool starts a port on a
# generated clock at the arrival at that clock's source pins, the column
# muxes' outputs, so their mean arrival there is taken off.
set out [open $env(ARRIVALS_FILE) w]
foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    set source 0.0
    if {[$clock is_generated]} {
        set times [lmap pin [$clock sources] { source_latency $pin $clock }]
        set source [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    puts $out [list $env(ARRIVALS_MODE) $env(ARRIVALS_CORNER) $name [format %.1f [expr {$mean - $source}]]]
    puts [format "port_arrivals.tcl: %s %s %s registers %.1f ps, source %.1f ps" \
        $env(ARRIVALS_MODE) $env(ARRIVALS_CORNER) $name $mean $source]
}
close $out
