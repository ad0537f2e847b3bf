# Repair behind the clock tree

# Time the ports against the tree from here on, with the tree's wires priced
# as M5, as cts_pre.tcl prices them
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Read a pin's rising clk_core arrival at the slow corner, midway between
# early and late, or nothing where clk_core does not reach it
proc core_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Collect the register clock pins below a net, through buffers, inverters
# and clock gates
proc tree_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend sinks [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $sinks
}

# Read the partition view's clock tree delay at an edge rate, midway between
# its shortest and longest path to the registers
proc view_tree_delay {slew} {
    set handle [open $::env(PART_LIB_SLOW)]
    set text [read $handle]
    close $handle
    set pin [string first {pin("clk_core")} $text]
    if {$pin < 0} {
        error "cts_post.tcl: the partition view has no clk_core pin"
    }
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $pin]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
            error "cts_post.tcl: the partition view has no $kind table"
        }
        set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
        if {![regexp $pattern $text -> index]} {
            error "cts_post.tcl: the partition view has no template $template"
        }
        set slews [split $index ,]
        set times [split $values ,]
        set upper 1
        while {$upper < [llength $slews] - 1 && [lindex $slews $upper] < $slew} {
            incr upper
        }
        set s0 [lindex $slews [expr {$upper - 1}]]
        set s1 [lindex $slews $upper]
        set t0 [lindex $times [expr {$upper - 1}]]
        set t1 [lindex $times $upper]
        lappend delays [expr {$t0 + ($t1 - $t0) * ($slew - $s0) / ($s1 - $s0)}]
    }
    mean $delays
}

# The partitions' mean register arrival at the slow corner: their pins' time
# and edge rate, and the tree inside from their view
set block [ord::get_db_block]
set part_times {}
foreach column {0 1 2 3 4 5 6 7} {
    set pin [get_pins u_part$column/clk_core]
    set time [core_arrival $pin]
    if {$time eq ""} {
        error "cts_post.tcl: u_part$column/clk_core has no clk_core arrival"
    }
    lappend part_times [expr {$time + [view_tree_delay [get_property $pin slew_max_rise]]}]
}
set target [mean $part_times]
puts [format "cts_post.tcl: partitions' mean register arrival %.1f ps" $target]

# Delay a tree, one buffer at a time ahead of its driver, until its
# registers' mean arrival lies within a step of the target. Buffers behind
# the driver had to drive the whole first level and gave it a 120 ps edge.
proc delay_tree {net_name target} {
    set block [ord::get_db_block]
    set sinks [tree_sinks [$block findNet $net_name]]
    if {![llength $sinks]} {
        puts "cts_post.tcl: $net_name clocks no flip-flop, left as built"
        return
    }
    set driver [[[$block findNet $net_name] getFirstOutput] getInst]
    set input [get_pins [$driver getName]/A]
    set added 0
    while {1} {
        set times {}
        foreach pin $sinks {
            set time [core_arrival $pin]
            if {$time eq ""} {
                error "cts_post.tcl: [get_full_name $pin] has no clk_core arrival"
            }
            lappend times $time
        }
        set gap [expr {$target - [mean $times]}]
        if {$gap < 12.0 || $added >= 24} {
            break
        }
        set master [expr {$gap > 40.0 ? "BUFx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_L"}]
        $driver setDoNotTouch 0
        set buffer [insert_buffer -buffer_cell $master -load_pins $input \
            -buffer_name ${net_name}_delay -net_name ${net_name}_delay]
        $driver setDoNotTouch 1
        $buffer setDoNotTouch 1
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getNet] setSigType CLOCK
            }
        }
        incr added
        estimate_parasitics -placement
    }
    puts [format "cts_post.tcl: %s %d registers %.1f ps from the target after %d delay buffers" \
        $net_name [llength $sinks] $gap $added]
}

# Delay each group of the top's registers, and each column's scan heads and
# tails, to the partitions' mean register arrival. Without it the scan heads
# and tails were clocked 200 ps early, past the port skew limit.
set groups {}
foreach net [$block getNets] {
    if {[regexp {^clock_group_[a-z]+_[0-9_]+$} [$net getName]]} {
        lappend groups [$net getName]
    }
}
# The strips along the north and east edges hold the port registers, and
# their far groups come late on the long roads, later still at FF, where
# the ingress registers spread past the port skew limit. Bring the strips'
# groups to within a step of the latest of them, so that the port registers
# keep together at every corner.
set strip_latest $target
foreach name $groups {
    if {![regexp {^clock_group_(north|east)_} $name]} {
        continue
    }
    set times [lmap pin [tree_sinks [$block findNet $name]] {core_arrival $pin}]
    set times [lsearch -all -inline -not $times {}]
    if {[llength $times] && [mean $times] > $strip_latest} {
        set strip_latest [mean $times]
    }
}
set strip_target [expr {max($target, $strip_latest - 12.0)}]
puts [format "cts_post.tcl: strip groups aimed at %.1f ps, %.1f ps after the partitions" \
    $strip_target [expr {$strip_target - $target}]]
foreach name [lsort $groups] {
    if {[regexp {^clock_group_(north|east)_} $name]} {
        delay_tree $name $strip_target
    } else {
        delay_tree $name $target
    }
}
foreach column {0 1 2 3} {
    if {[$block findNet clock_scan$column] ne "NULL"} {
        delay_tree clock_scan$column $target
    }
}

# The functional constraints hold scan_en low and the TAP's test mode flop
# high, and repair leaves a net under case analysis unbuffered, so the trees
# of both, and of the shift enable that the column muxes form from them, are
# built here with both freed for the while, with a margin for the wires that
# routing adds, since no later repair sees them. Left alone, the test mode
# net into the partitions and the shift enable into the column muxes broke the
# slew limit by up to 0.3 ns, and without the margin the scan enable's pins
# by up to 0.1 ns.
set test_mode_pin [get_pins {u_tap.test_mode$*/QN}]
set apb_gate_pin [get_pins {u_test_control.u_apb_clock_mux.u_gate1.u_icg/GCLK}]
set scan_en_port [get_ports scan_en]
unset_case_analysis $test_mode_pin
unset_case_analysis $apb_gate_pin
unset_case_analysis $scan_en_port
repair_design -case_ports -slew_margin 30
set_case_analysis 1 $test_mode_pin
set_case_analysis 0 $apb_gate_pin
set_case_analysis 0 $scan_en_port

# Repair setup. Hold is repaired next by test_hold.tcl in every mode at both
# corners, with the port delays as numbers that this timer reads correctly.
estimate_parasitics -placement
repair_timing_helper -setup

# Legalise the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
