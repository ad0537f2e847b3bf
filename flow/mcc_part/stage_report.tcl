# Timing, clock and area summary of a stage

# Load both corners and the stage
define_corners slow fast
foreach lib $env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $env(REPORT_DB)
set block [ord::get_db_block]
set mode $env(REPORT_MODE)

# Annotate the wires, extracted after routing and estimated before
if {[info exists env(REPORT_SPEF_SLOW)]} {
    read_spef -corner slow $env(REPORT_SPEF_SLOW)
    read_spef -corner fast $env(REPORT_SPEF_FAST)
    set wires "extracted"
} else {
    source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# Read the mode's constraints, with port budgets from the built tree
set ::clock_tree_built 1
read_sdc $env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Write the timing figures
set report [open $env(REPORT_FILE) w]
proc figure {name value} {
    global report
    puts $report [format "%-24s %s" $name $value]
    puts "stage_report.tcl: $name $value"
}
figure stage $env(REPORT_DB)
figure mode $mode
figure wires $wires
figure setup_wns_ss_ps [format %.1f [expr {min(0.0, [sta::worst_slack -max -scene slow])}]]
figure setup_tns_ss_ps [format %.1f [sta::total_negative_slack -max -scene slow]]
figure setup_slack_ss_ps [format %.1f [sta::worst_slack -max -scene slow]]
figure setup_slack_ff_ps [format %.1f [sta::worst_slack -max -scene fast]]
figure hold_slack_ss_ps [format %.1f [sta::worst_slack -min -scene slow]]
figure hold_slack_ff_ps [format %.1f [sta::worst_slack -min -scene fast]]
figure hold_tns_ff_ps [format %.1f [sta::total_negative_slack -min -scene fast]]

# Count cells by kind, leaving out fill, decap and taps
set cells 0
set cell_area 0.0
set slvt 0
set hold_area 0.0
set macro_area 0.0
set tap_area 0.0
set to_um2 [expr {1.0 / ([$block getDbUnitsPerMicron] ** 2)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] * $to_um2}]
figure cells $cells
figure cell_area_um2 [format %.1f $cell_area]
figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
figure slvt_cells_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
figure hold_buffer_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]

# List the worst paths, setup at the slow corner and hold at the fast one
puts $report ""
with_output_to_variable text [list report_checks -path_delay max -scene slow -group_path_count 5 \
    -fields {fanout cap slew} -digits 1]
puts $report $text
with_output_to_variable text [list report_checks -path_delay min -scene fast -group_path_count 5 \
    -fields {fanout cap slew} -digits 1]
puts $report $text

# Find the clock pins of the memories and of the rising-edge registers
set memory_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memory_masters [[$inst getMaster] getName]
    }
}
set memory_pins {}
foreach master [lsort -unique $memory_masters] {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            lappend memory_pins $pin
        }
    }
}
set register_pins {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    if {$pin ni $memory_pins} {
        lappend register_pins $pin
    }
}
if {![llength $register_pins] || ![llength $memory_pins]} {
    error "stage_report.tcl: found [llength $register_pins] register and [llength $memory_pins] memory clock pins"
}

# Read a pin's mean rising arrival at one corner, early and late averaged
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "stage_report.tcl: no rising arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Report the tree's skew with the derates, then its latencies from the clock
# pin without them
foreach corner {slow fast} {
    puts $report ""
    with_output_to_variable text [list report_clock_skew -scene $corner -digits 1]
    puts $report $text
}
unset_timing_derate
foreach {corner label} {slow ss fast ff} {
    set source [arrival [get_ports clk_core] $corner]
    foreach {kind pins} [list registers $register_pins memories $memory_pins] {
        set times [lsort -real [lmap pin $pins { expr {[arrival $pin $corner] - $source} }]]
        set least [lindex $times 0]
        set most [lindex $times end]
        figure ${kind}_latency_${label}_ps [format "%.1f %.1f" $least $most]
        if {$kind eq "registers"} {
            figure skew_${label}_ps [format %.1f [expr {$most - $least}]]
        }
    }
}

close $report
