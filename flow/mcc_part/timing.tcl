# Slow-corner timing of a placed stage

foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $env(TIMING_DB)
read_sdc $env(TIMING_SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Write the summary
set report $env(TIMING_REPORT)
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set summary [open $report w]
puts $summary "stage $env(TIMING_DB)"
puts $summary "corner slow, estimated parasitics after placement"
puts $summary "wns_ps [format %.1f [expr {min(0.0, $worst)}]]"
puts $summary "tns_ps [format %.1f $total]"
puts $summary "worst_slack_ps [format %.1f $worst]"

# List failing endpoints by unit with each unit's worst path, then the worst
# paths overall, with the logic depth in cells between the two registers
proc path_row {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL"} {
            lappend cells [get_full_name $inst]
        }
    }
    set depth [expr {max(0, [llength [lsort -unique $cells]] - 2)}]
    set slack [sta::time_sta_ui [$path_end slack]]
    format "%8.1f %5d  %s -> %s" $slack $depth [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]
}

set counts [dict create]
set unit_worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0 -sort_by_slack] {
    set unit [lindex [split [get_full_name [$path_end endpoint]] ./] 0]
    dict incr counts $unit
    if {![dict exists $unit_worst $unit]} {
        dict set unit_worst $unit [path_row $path_end]
    }
}
set rows [lmap path_end [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack] { path_row $path_end }]
set failing [tcl::mathop::+ 0 {*}[dict values $counts]]
puts $summary "failing_endpoints $failing"
puts $summary "\nFailing endpoints by unit, with the unit's worst path (slack in ps, depth in cells)"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $summary [format "%6d  %-12s %s" $count $unit [dict get $unit_worst $unit]]
}
puts $summary "\nWorst paths: slack in ps, depth in cells, start -> end"
puts $summary [join $rows \n]
puts $summary ""
close $summary

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
puts "timing.tcl: worst slack [format %.1f $worst] ps, total negative [format %.1f $total] ps, $failing failing endpoints"
