# Flat timing of the top and its eight partitions

set script flat_timing
set here [file dirname [info script]]

# Clock limits in ps
set limits {
    insertion 600
    skew 100
    pin_insertion 360
    partition_insertion 210
    partition_skew 35
    pin_spread 25
}

# Time the mode, one corner per session
try {
    source [file join $here flat_design.tcl]
    puts "$script: timing the flat design"

    # Check setup and hold over both levels
    set setup_wns [sta::worst_slack -max]
    set setup_tns [sta::total_negative_slack -max]
    set hold_wns [sta::worst_slack -min]
    set hold_tns [sta::total_negative_slack -min]
    figure setup_wns_ps [format %.1f $setup_wns]
    figure setup_tns_ps [format %.1f $setup_tns]
    figure hold_wns_ps [format %.1f $hold_wns]
    figure hold_tns_ps [format %.1f $hold_tns]
    check [expr {$setup_wns >= 0.0}] "setup WNS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps"
    check [expr {$hold_wns >= 0.0}] "hold WNS [format %.1f $hold_wns] ps, TNS [format %.1f $hold_tns] ps"

    # Keep the worst paths of each kind
    set paths [open $report_base.paths.txt w]
    foreach delay {max min} {
        with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 5 \
            -fields {fanout cap slew} -digits 1]
        puts $paths $text
    }
    close $paths

    # In shift the column muxes start four clocks of their own, which
    # stagger_offsets.tcl compares. The tree of clk_core is measured in
    # function and capture.
    if {$mode eq "shift"} {
        puts "$script: clk_core tree not measured in shift, group clocks reported without limits"
        set pins [register_clock_pins]
        foreach group {0 1 2 3} {
            set times {}
            foreach pin $pins {
                set arrival [rise_arrival $pin shift_clk$group]
                if {[llength $arrival]} {
                    lappend times [expr {[tcl::mathop::+ {*}$arrival] / 2.0}]
                }
            }
            if {![llength $times]} {
                error "shift_clk$group reaches no register"
            }
            set least [tcl::mathfunc::min {*}$times]
            set most [tcl::mathfunc::max {*}$times]
            figure shift_clk${group}_registers [llength $times]
            figure shift_clk${group}_insertion_min_max_ps [format "%.1f %.1f" $least $most]
            figure shift_clk${group}_skew_ps [format %.1f [expr {$most - $least}]]
        }
    } else {

        # Arrival at the corner pin
        with_output_to_variable text [list report_arrival -digits 3 [get_ports clk_core]]
        if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising clk_core arrival at its pin"
        }
        set source [expr {($early + $late) / 2.0}]

        # Insertion of every register of both levels, midway between early
        # and late. The timer lists registers behind a clock mux whose other
        # input the mode selects, and those see no clk_core edge.
        puts "$script: reading clk_core arrivals"
        set pins [register_clock_pins]
        set arrivals {}
        set late_most 0.0
        set elsewhere 0
        foreach pin $pins {
            set times [rise_arrival $pin clk_core]
            if {![llength $times]} {
                incr elsewhere
                continue
            }
            lassign $times early late
            dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0 - $source}]
            set late_most [expr {max($late_most, $late - $source)}]
        }
        if {![dict size $arrivals]} {
            error "clk_core reaches no register"
        }
        set times [dict values $arrivals]
        set least [tcl::mathfunc::min {*}$times]
        set most [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set skew [expr {$most - $least}]
        figure clk_core_registers [llength $times]
        figure registers_on_other_clocks $elsewhere
        figure insertion_min_max_mean_ps [format "%.1f %.1f %.1f" $least $most $mean]
        figure insertion_late_max_ps [format %.1f $late_most]
        figure skew_ps [format %.1f $skew]
        check [expr {$most <= [dict get $limits insertion]}] \
            "clk_core insertion [format %.1f $most] ps at most [dict get $limits insertion] ps over [llength $times] registers"
        check [expr {$skew <= [dict get $limits skew]}] \
            "clk_core skew [format %.1f $skew] ps at most [dict get $limits skew] ps over both levels"

        # Each partition's clock pin, read at the first cell behind it
        set pin_times {}
        set part_times {}
        foreach partition $partitions {
            set loads [get_pins -quiet -of_objects [get_nets -quiet $partition/clk_core] -filter "direction == input"]
            set at {}
            foreach load $loads {
                set times [rise_arrival $load clk_core]
                if {[llength $times]} {
                    lappend at [expr {[tcl::mathop::+ {*}$times] / 2.0 - $source}]
                }
            }
            if {![llength $at]} {
                error "no clk_core arrival behind $partition/clk_core"
            }
            set pin_time [expr {[tcl::mathop::+ {*}$at] / [llength $at]}]
            lappend pin_times $pin_time

            # The partition's own tree from its pin
            set inner [dict values [dict filter $arrivals key $partition/*]]
            if {![llength $inner]} {
                error "no clk_core register found in $partition"
            }
            lappend part_times {*}$inner
            set inner_most [expr {[tcl::mathfunc::max {*}$inner] - $pin_time}]
            set inner_skew [expr {[tcl::mathfunc::max {*}$inner] - [tcl::mathfunc::min {*}$inner]}]
            figure ${partition}_pin_tree_skew_ps [format "%.1f %.1f %.1f" $pin_time $inner_most $inner_skew]
            check [expr {$pin_time <= [dict get $limits pin_insertion]}] \
                "$partition clock pin at [format %.1f $pin_time] ps, at most [dict get $limits pin_insertion] ps"
            check [expr {$inner_most <= [dict get $limits partition_insertion]}] \
                "$partition tree [format %.1f $inner_most] ps from its pin, at most [dict get $limits partition_insertion] ps"
            check [expr {$inner_skew <= [dict get $limits partition_skew]}] \
                "$partition skew [format %.1f $inner_skew] ps, at most [dict get $limits partition_skew] ps"
        }

        # Spread of the eight partition pins
        set spread [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]
        figure partition_pin_spread_ps [format %.1f $spread]
        check [expr {$spread <= [dict get $limits pin_spread]}] \
            "partition clock pins spread [format %.1f $spread] ps, at most [dict get $limits pin_spread] ps"

        # The top's own registers against the partitions' mean
        set top_times [dict values [dict filter $arrivals script {name time} { expr {![string match u_part*/* $name]} }]]
        if {[llength $top_times] && [llength $part_times]} {
            set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
            set part_mean [expr {[tcl::mathop::+ {*}$part_times] / [llength $part_times]}]
            figure top_minus_partition_mean_ps [format %.1f [expr {$top_mean - $part_mean}]]
        }
    }
} on error {message} {
    check 0 "stopped: $message"
}

if {[info exists summary]} {
    close $summary
}
finish
