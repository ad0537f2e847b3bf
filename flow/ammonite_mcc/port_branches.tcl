# Hold pads behind the forks of the logic ports

# An input that meets logic before its registers forks to ends of different
# needs. Behind the tree only the latest of the output clock gate's four
# copies missed hold on coef_ready, by 14 ps, and hold repair padded the
# gate that drives all four, which took setup from the other copies and left
# the late one short. The routed repair then padded the stem again and the
# late copy's branch (run r24b). Here the nets of such a port that lead to an
# end meeting the margin and to other ends are kept from hold repair, and
# each end on them that misses gets a pad of its own first.
namespace eval ::port_branches {
    variable stems {}
    variable ends_of [dict create]
    variable slacks [dict create]
    variable port_ends [dict create]
}

# Return true for a register, a latch, a clock gate or a partition
proc ::port_branches::is_end {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

# Return the end pins that a net reaches through logic
proc ::port_branches::ends {net} {
    variable ends_of
    set key [$net getName]
    if {[dict exists $ends_of $key]} {
        return [dict get $ends_of $key]
    }
    dict set ends_of $key {}
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_end $inst]} {
            lappend found [$iterm getName]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[ends [$output getNet]]
            }
        }
    }
    set found [lsort -unique $found]
    dict set ends_of $key $found
    return $found
}

# Return the nets of a port's cone, from its pin up to its ends
proc ::port_branches::cone_nets {net} {
    set nets [list $net]
    set todo [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [is_end [$iterm getInst]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                set next [$output getNet]
                if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} {
                    continue
                }
                dict set seen [$next getName] 1
                lappend nets $next
                lappend todo $next
            }
        }
    }
    return $nets
}

# Return true where a cone holds a cell other than a buffer or an inverter
proc ::port_branches::has_logic {nets} {
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Return the worst hold slack at an end pin over every scene
proc ::port_branches::hold_slack {pin_name} {
    variable slacks
    if {![dict exists $slacks $pin_name]} {
        dict set slacks $pin_name [get_property [get_pins $pin_name] slack_min]
    }
    dict get $slacks $pin_name
}

# Split off the ends that miss the margin and keep the shared nets. A net
# whose ends all miss may still take a pad that they share. Clock ports and
# ports without a hold check (constant, or free of hold) are left out.
proc ::port_branches::split {margin pad_cell} {
    variable stems
    variable ends_of
    variable slacks
    variable port_ends
    set ends_of [dict create]
    set slacks [dict create]
    set port_ends [dict create]
    set stems {}
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ports 0
    set pads 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set slack [get_property [get_ports [$bterm getName]] slack_min]
        if {![string is double -strict $slack] || $slack > 1e20} {
            continue
        }
        set nets [cone_nets $net]
        if {![has_logic $nets]} {
            continue
        }
        incr ports
        dict set port_ends [$bterm getName] [ends $net]
        foreach cone_net $nets {
            set ends [ends $cone_net]
            if {[llength $ends] < 2} {
                continue
            }
            set missed {}
            foreach pin $ends {
                if {[hold_slack $pin] < $margin} {
                    lappend missed $pin
                }
            }
            if {[llength $missed] == [llength $ends]} {
                continue
            }
            lappend stems $cone_net

            foreach iterm [$cone_net getITerms] {
                if {![$iterm isInputSignal] || [$iterm getName] ni $missed} {
                    continue
                }

                # Stand the pad at its end. The clock gates' copies are
                # dont_touch since the tree, which keeps their pins from a new
                # net too.
                lassign [$iterm getAvgXY] found x y
                set inst [$iterm getInst]
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [$iterm getName]] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name hold_branch -net_name hold_branch
                $inst setDoNotTouch $kept
                incr pads
                puts [format "port_branches.tcl: %s, hold %.1f ps at %s, padded on its own" \
                    [$bterm getName] [hold_slack [$iterm getName]] [$iterm getName]]
            }
        }
    }
    set stems [lsort -unique $stems]
    foreach net $stems {
        set_dont_touch [get_nets [$net getName]]
    }
    puts "port_branches.tcl: $ports logic ports, $pads ends padded on their own, [llength $stems] shared nets kept from hold repair"
}

# Free the shared nets again
proc ::port_branches::release {} {
    variable stems
    foreach net $stems {
        unset_dont_touch [get_nets [$net getName]]
    }
    set stems {}
}

# Return the least hold slack of a port's own paths to an end pin over
# every scene, or nothing
proc ::port_branches::port_hold {port pin} {
    set least {}
    foreach scene [sta::scenes] {
        with_output_to_variable text [list report_checks -from [get_ports $port] -to $pin -path_delay min \
            -scene [$scene name] -format end -digits 3]
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack] && ($least eq "" || $slack < $least)} {
            set least $slack
        }
    }
    return $least
}

# Pad each end that a logic port's own path reaches under the hold margin,
# on its own branch, while its setup keeps the setup margin. The routed
# repair pads only ends that miss hold, so an end that its setup repair left
# under the margin stays there.
proc ::port_branches::pad {margin setup_margin pad_cell} {
    variable port_ends
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pads 0
    dict for {port ends} $port_ends {
        foreach name $ends {
            set pin [get_pins $name]
            for {set count 0} {$count < 4} {incr count} {
                set hold [port_hold $port $pin]
                if {$hold eq "" || $hold >= $margin} {
                    break
                }
                set setup [get_property $pin slack_max]
                set iterm [sta::sta_to_db_pin $pin]
                lassign [$iterm getAvgXY] found x y
                set inst [$iterm getInst]
                set net [$iterm getNet]
                set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
                $inst setDoNotTouch 0
                $net setDoNotTouch 0
                insert_buffer -buffer_cell $pad_cell -load_pins $pin \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name hold_branch -net_name hold_branch
                $inst setDoNotTouch [lindex $kept 0]
                $net setDoNotTouch [lindex $kept 1]
                if {[get_property $pin slack_max] < $setup_margin} {
                    set pad [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
                    remove_buffers [get_cells [[$pad getInst] getName]]
                    puts [format "port_branches.tcl: %s, hold %.1f ps at %s, left for its setup (%.1f ps)" \
                        $port $hold $name $setup]
                    break
                }
                incr pads
                puts [format "port_branches.tcl: %s, hold %.1f ps at %s, padded (setup %.1f ps)" $port $hold $name $setup]
            }
        }
    }
    puts "port_branches.tcl: $pads pads on the logic ports' branches"
}
