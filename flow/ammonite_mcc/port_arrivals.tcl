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

# Return a generated clock's early and late rising arrival at its source
# pin past its own edge
proc source_latency {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set name [get_name $clock]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "port_arrivals.tcl: $name has no rising arrival at its source [get_full_name $pin]"
    }
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    list [expr {$early - $edge}] [expr {$late - $edge}]
}

# Return the mean early and late rising arrival of a clock's registers past
# the clock's edge. Macros and clock gates are no sinks of the tree.
proc register_arrivals {clock} {
    set name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
            continue
        }
        with_output_to_variable text [list report_arrival -digits 4 $pin]
        if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> first last]} {
            lappend early [expr {$first - $edge}]
            lappend late [expr {$last - $edge}]
        }
    }
    if {![llength $early]} {
        return {0.0 0.0}
    }
    list [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}

# Write one line a clock: mode, corner, clock, and the mean early and late
# arrival of its registers past the clock's own source. A hold check counts
# from the early arrival and a setup check from the late one, as sign-off
# counts from its reference register. The layout tool starts a port on a
# generated clock at the arrival at that clock's source pins, the column
# muxes' outputs, so their mean arrival there is taken off.
set out [open $env(ARRIVALS_FILE) w]
foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    lassign [register_arrivals $clock] early late
    set source_early 0.0
    set source_late 0.0
    if {[$clock is_generated]} {
        set times [lmap pin [$clock sources] { source_latency $pin $clock }]
        set source_early [expr {[tcl::mathop::+ {*}[lmap time $times { lindex $time 0 }]] / [llength $times]}]
        set source_late [expr {[tcl::mathop::+ {*}[lmap time $times { lindex $time 1 }]] / [llength $times]}]
    }
    puts $out [list $env(ARRIVALS_MODE) $env(ARRIVALS_CORNER) $name \
        [format %.1f [expr {$early - $source_early}]] [format %.1f [expr {$late - $source_late}]]]
    puts [format "port_arrivals.tcl: %s %s %s registers %.1f to %.1f ps, source %.1f to %.1f ps" \
        $env(ARRIVALS_MODE) $env(ARRIVALS_CORNER) $name $early $late $source_early $source_late]
}
close $out
