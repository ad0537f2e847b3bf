# Shift clock offsets of the four scan groups

set script stagger_offsets
set here [file dirname [info script]]

# Shift period and delay step bounds in ps
set period 10000.0
set step_least [expr {$period / 8}]
set step_most [expr {3 * $period / 8}]

# Group 2 differs from group 0 only by the inverted tap, so its offset is
# held to half a period within the clk_core skew limit.
set half_tolerance 100.0

# Compare the groups at one corner
try {
    source [file join $here flat_design.tcl]
    if {$mode ne "shift"} {
        error "stagger offsets are measured in shift mode, not $mode"
    }

    # Mean arrival of each group's clock at its registers
    set pins [register_clock_pins]
    set means {}
    foreach group {0 1 2 3} {
        set clock shift_clk$group
        puts "$script: reading $clock arrivals"
        set times {}
        foreach pin $pins {
            set arrival [rise_arrival $pin $clock]
            if {![llength $arrival]} {
                continue
            }
            lappend times [expr {[tcl::mathop::+ {*}$arrival] / 2.0}]
        }
        if {![llength $times]} {
            error "$clock reaches no register"
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend means $mean
        figure ${clock}_registers [llength $times]
        figure ${clock}_arrival_min_max_mean_ps \
            [format "%.1f %.1f %.1f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    }

    # Offsets from group 0 and the two delay steps
    set offsets [lmap mean $means { expr {$mean - [lindex $means 0]} }]
    lassign [lrange $offsets 1 end] first half third
    figure offsets_ps [join [lmap offset $offsets { format %.1f $offset }] " "]
    set steps [list $first [expr {$third - $half}]]
    figure steps_ps [join [lmap step $steps { format %.1f $step }] " "]
    check [expr {$first >= $step_least && $first <= $step_most}] \
        "group 1 step [format %.1f $first] ps within [format %.0f $step_least] to [format %.0f $step_most] ps"
    check [expr {abs($half - $period / 2) <= $half_tolerance}] \
        "group 2 offset [format %.1f $half] ps within [format %.0f $half_tolerance] ps of half a period"
    check [expr {[lindex $steps 1] >= $step_least && [lindex $steps 1] <= $step_most}] \
        "group 3 step [format %.1f [lindex $steps 1]] ps within [format %.0f $step_least] to [format %.0f $step_most] ps"
    check [expr {$third < $period}] "group 3 offset [format %.1f $third] ps inside the period"
} on error {message} {
    check 0 "stopped: $message"
}

if {[info exists summary]} {
    close $summary
}
finish
