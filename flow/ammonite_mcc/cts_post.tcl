# Repair behind the clock tree

# Time the ports against the tree from here on
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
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

# Collect the register clock pins below a net, through buffers and inverters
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
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[string match SDF* $master]} {
                lappend sinks [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $sinks
}

# Delay each column's scan tree to the mean arrival of the top's other
# registers, where the partitions' registers also stand, one buffer at a
# time ahead of the tree's root. Without it the scan heads and tails were
# clocked 200 ps early, past the port skew limit.
set block [ord::get_db_block]
set scan_sinks {}
foreach column {0 1 2 3} {
    set net [$block findNet clock_scan$column]
    if {$net ne "NULL"} {
        dict set scan_sinks $column [tree_sinks $net]
    }
}
set skipped [concat {*}[dict values $scan_sinks]]
set others {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    if {[lsearch -exact $skipped $pin] < 0} {
        set time [core_arrival $pin]
        if {$time ne ""} {
            lappend others $time
        }
    }
}
if {![llength $others]} {
    error "cts_post.tcl: no register of the top's tree has a clk_core arrival"
}
set target [mean $others]
puts [format "cts_post.tcl: mean arrival of %d top registers %.1f ps" [llength $others] $target]
dict for {column sinks} $scan_sinks {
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
        set driver [[[$block findNet clock_scan$column] getFirstOutput] getInst]
        $driver setDoNotTouch 0
        set buffer [insert_buffer -buffer_cell $master -net clock_scan$column \
            -buffer_name clock_scan${column}_delay -net_name clock_scan${column}_delay]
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
    puts [format "cts_post.tcl: column %s scan tree %.1f ps from the mean after %d delay buffers" \
        $column $gap $added]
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

# Record the hold misses that repair is about to pad
report_checks -path_delay min -scene fast -group_path_count 40 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS_DIR)/4_cts_hold_before_repair.rpt

# Repair setup, then hold at both corners with the flow's margin, with the
# delay cells allowed for hold alone
estimate_parasitics -placement
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)

# Legalise the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
