# Memory clocks and repair behind the clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# Return the net on an instance's output
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Walk the tree from the clock port through its buffers and inverters, but
# not through clock gates, and collect the upright nets that clock registers
set leaves {}
set queue [list [list [[$block findBTerm clk_core] getNet] 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set clocks_registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master -> kind]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend queue [list $next [expr {$kind eq "BUF" ? $inverted : !$inverted}]]
            }
        } elseif {[string match SDFH* $master]} {
            set clocks_registers 1
        }
    }
    if {$clocks_registers && !$inverted} {
        lappend leaves $net
    }
}
if {![llength $leaves]} {
    error "cts_post.tcl: found no leaf of the register tree"
}

# Group the memories' clock pins by instance
set memories [dict create]
foreach pin $::memory_clock_pins {
    lassign $pin inst_name pin_name
    dict lappend memories $inst_name $pin_name
}

# Give each memory a buffer of its own, fed from the net that feeds the
# nearest leaf buffer, so that it sits at a leaf's depth in the tree. One
# memory clock pin loads as much as 40 flip-flops, so no leaf takes it on.
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
set index 0
dict for {inst_name pin_names} $memories {
    set inst [$block findInst $inst_name]
    set iterms [lmap pin_name $pin_names { $inst findITerm $pin_name }]

    # Find the pins' centre
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double([llength $iterms])}]
        set y [expr {$y + $pin_y / double([llength $iterms])}]
    }

    # Keep the buffer 3 um clear of the macro, where the grid's straps stop
    # short of the bank and a memory clock draws more current than any other cell
    set box [$inst getBBox]
    set gap [expr {int(3.0 / $to_um)}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set buffer_x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + $gap}]
    }

    # Pick the nearest leaf buffer
    set nearest ""
    set best Inf
    foreach leaf $leaves {
        set driver [[$leaf getFirstOutput] getInst]
        set driver_box [$driver getBBox]
        set distance [expr {abs([$driver_box xCenter] - $x) + abs([$driver_box yCenter] - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $driver
        }
    }
    set feed NULL
    foreach iterm [$nearest getITerms] {
        if {[$iterm isInputSignal]} {
            set feed [$iterm getNet]
        }
    }

    # Insert the buffer and move the pins onto it
    set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
    set net [odb::dbNet_create $block memory_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation $buffer_x [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts_post.tcl: %s on %s, beside leaf %s %.1f um away" $inst_name [$feed getName] \
        [$nearest getName] [expr {$best * $to_um}]]
    incr index
}
global_connect

# Time the ports against the tree from here on, with the test controls free
set ::clock_tree_built 1
source $::env(PART_FLOW_SDC)
source flow/mcc_part/test_controls.tcl
set_propagated_clock [all_clocks]

# Repair setup, and hold at both corners with the flow's margin
estimate_parasitics -placement
repair_timing_helper

# Legalise the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
