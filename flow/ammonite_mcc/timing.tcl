# Slow-corner timing of a placed stage

foreach lib $env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $env(TIMING_DB)
read_sdc $env(TIMING_SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Summary first, then the worst paths of each group
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set summary [open $env(TIMING_REPORT) w]
puts $summary "stage $env(TIMING_DB)"
puts $summary "constraints $env(TIMING_SDC)"
puts $summary "corner slow, parasitics estimated from placement"
puts $summary "wns_ps [format %.1f [expr {min(0.0, $worst)}]]"
puts $summary "tns_ps [format %.1f $total]"
puts $summary "worst_slack_ps [format %.1f $worst]"
close $summary
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 200 -format end -digits 1 >> $env(TIMING_REPORT)
puts "timing.tcl: worst slack [format %.1f $worst] ps, total negative [format %.1f $total] ps"

# Worst path of each interface, for the floorplan's share of the slack
set partition_pins [get_pins -of_objects [get_cells u_part*]]
set interfaces [list \
    "from input ports" [list -from [all_inputs]] \
    "to output ports" [list -to [all_outputs]] \
    "into the partitions" [list -to $partition_pins] \
    "out of the partitions" [list -from $partition_pins]]
foreach {label options} $interfaces {
    set stream [open $env(TIMING_REPORT) a]
    puts $stream "\nWorst path $label"
    close $stream
    report_checks -path_delay max {*}$options -fields {fanout cap slew} -digits 1 >> $env(TIMING_REPORT)
}
