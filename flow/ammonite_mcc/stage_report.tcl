# Timing, clock and area summary of a stage

# Load both corners and the stage
define_corners slow fast
foreach lib $env(REPORT_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $env(REPORT_FAST_LIBS) {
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
    puts $report [format "%-32s %s" $name $value]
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
figure hold_tns_ss_ps [format %.1f [sta::total_negative_slack -min -scene slow]]
figure hold_tns_ff_ps [format %.1f [sta::total_negative_slack -min -scene fast]]

# Count cells by kind, leaving out fill, decap and taps
set cells 0
set cell_area 0.0
set slvt_area 0.0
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
        set slvt_area [expr {$slvt_area + $area}]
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
figure slvt_area_pct [format %.1f [expr {100.0 * $slvt_area / $cell_area}]]
figure hold_buffer_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]

# List the worst paths, setup at the slow corner and hold at the fast one
puts $report ""
with_output_to_variable text [list report_checks -path_delay max -scene slow -group_path_count 5 \
    -fields {fanout cap slew} -digits 1]
puts $report $text
with_output_to_variable text [list report_checks -path_delay min -scene fast -group_path_count 5 \
    -fields {fanout cap slew} -digits 1]
puts $report $text

# Clock insertion is judged in the functional mode only
if {$mode ne "func"} {
    close $report
    exit
}

# Find the partitions' clock pins and the top's rising-edge registers
set partition_pins [get_pins u_part*/clk_core]
set register_pins {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    if {![string match u_part* [get_full_name $pin]]} {
        lappend register_pins $pin
    }
}
if {[llength $partition_pins] != 8 || ![llength $register_pins]} {
    error "stage_report.tcl: found [llength $partition_pins] partition and [llength $register_pins] register clock pins"
}

# Read a pin's rising arrival at one corner, early and late, or nothing
# where clk_core does not reach it, as at the APB registers
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    list $early $late
}

# Report latencies from the clock pin without derates, the partitions' pins
# by their late arrival and the registers by the mean of early and late
unset_timing_derate
foreach {corner label} {slow ss fast ff} {
    set source [lindex [arrival [get_ports clk_core] $corner] 1]
    if {$source eq ""} {
        error "stage_report.tcl: no rising arrival at clk_core"
    }
    set pin_times {}
    foreach pin $partition_pins {
        set found [arrival $pin $corner]
        if {![llength $found]} {
            error "stage_report.tcl: no rising arrival at [get_full_name $pin]"
        }
        lassign $found early late
        lappend pin_times [expr {$late - $source}]
        figure "[get_full_name $pin]_${label}_ps" [format "%.1f %.1f" [expr {$early - $source}] [expr {$late - $source}]]
    }
    set pin_times [lsort -real $pin_times]
    set pin_mean [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pin_times]}]
    figure partition_pin_latency_${label}_ps [format "%.1f %.1f" [lindex $pin_times 0] [lindex $pin_times end]]
    figure partition_pin_skew_${label}_ps [format %.1f [expr {[lindex $pin_times end] - [lindex $pin_times 0]}]]
    set times {}
    set unreached 0
    foreach pin $register_pins {
        set found [arrival $pin $corner]
        if {![llength $found]} {
            incr unreached
            continue
        }
        lassign $found early late
        lappend times [expr {($early + $late) / 2.0 - $source}]
    }
    set times [lsort -real $times]
    figure registers_${label} [llength $times]
    figure registers_off_clk_core_${label} $unreached
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    figure register_latency_${label}_ps [format "%.1f %.1f" [lindex $times 0] [lindex $times end]]
    figure register_mean_${label}_ps [format %.1f $mean]
    figure register_skew_${label}_ps [format %.1f [expr {[lindex $times end] - [lindex $times 0]}]]
    figure register_mean_past_pins_${label}_ps [format %.1f [expr {$mean - $pin_mean}]]
}

close $report
