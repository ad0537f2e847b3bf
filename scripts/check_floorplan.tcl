# Floorplan and scan targets of a placed partition

# Report one check
set failures 0
proc check {ok message} {
    global failures
    if {$ok} {
        puts "check_floorplan: pass  $message"
    } else {
        puts "check_floorplan: FAIL  $message"
        incr failures
    }
}

# Load the placed partition
foreach lef $env(CHECK_LEFS) {
    read_lef $lef
}
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $env(CHECK_DEF) with $env(CHECK_CONFIG)"

# Read the flow's settings
set settings [dict create]
set stream [open $env(CHECK_CONFIG)]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $stream

# Check the utilization, cells, taps and macros over the core. The target of
# 53% holds for the finished layout, and the clock tree and hold repair still
# add cells after placement, so a placed design may lie up to 5 points below.
set target 53.0
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] * $to_um * $to_um}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] * $to_um * $to_um}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check [expr {$utilization >= $target - 5.0 && $utilization <= $target + 2.0}] \
    "utilization [format %.1f $utilization]% within 5 points under and 2 over $target% (core [format %.1f [expr {[$core dx] * $to_um}]] x [format %.1f [expr {[$core dy] * $to_um}]] um)"

# Find a memory's pin side, left in R0 and MX and right in MY and R180
proc pin_side {inst} {
    expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}
proc box_um {inst} {
    global to_um
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value * $to_um} }
}
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value * $to_um} }]
lassign $core_box core_left core_bottom core_right core_top
set core_middle [expr {($core_bottom + $core_top) / 2}]
set banks {}
set results {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend banks $inst }
        fakeram_256x64 { lappend results $inst }
    }
}
check [expr {[llength $banks] == 8 && [llength $results] == 1}] "8 banks and 1 result memory"

# Check that the banks face each other in pairs toward the north, across channels of 25 um or more
set paired 0
set north 0
foreach bank $banks {
    lassign [box_um $bank] left bottom right top
    if {$bottom + ($top - $bottom) / 2 > $core_middle} {
        incr north
    }
    if {[pin_side $bank] ne "east"} {
        continue
    }
    foreach other $banks {
        lassign [box_um $other] other_left other_bottom
        if {[pin_side $other] eq "west" && abs($other_bottom - $bottom) < 0.01 &&
            $other_left - $right >= 25.0 && $other_left - $right <= 40.0} {
            incr paired
        }
    }
}
check [expr {$paired == 4}] "$paired of 4 bank pairs face each other across a channel of 25 um or more"
check [expr {$north == 8}] "$north of 8 banks lie in the north half"
foreach result $results {
    lassign [box_um $result] left bottom right top
    check [expr {[pin_side $result] eq "east" && $bottom < $core_middle}] \
        "result memory in the south half with its pins toward the logic"
}

# Check that no row comes within 2 um of a macro and no row piece is under 14 um
set near 0
set short 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value * $to_um} }]
    lassign $row_box row_left row_bottom row_right row_top
    if {$row_right - $row_left < 14.0} {
        incr short
    }
    foreach macro $macros {
        lassign [box_um $macro] left bottom right top
        if {$row_left < $right + 1.99 && $left - 1.99 < $row_right &&
            $row_bottom < $top + 1.99 && $bottom - 1.99 < $row_top} {
            incr near
        }
    }
}
check [expr {$near == 0}] "$near rows within 2 um of a macro"
check [expr {$short == 0}] "$short row pieces under 14 um"

# Check that signal pins lie on the south edge and supply pins on M6
set off_edge 0
set signals 0
set supplies_off 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "M6"} {
                    incr supplies_off
                }
            } elseif {[$box yMin] != [$die yMin] || $layer ne "M5"} {
                incr off_edge
            }
        }
    }
    if {!$supply} {
        incr signals
    }
}
check [expr {$off_edge == 0}] "$signals signal pins, $off_edge not on the south edge on M5"
check [expr {$supplies_off == 0}] "supply pins on M6 ($supplies_off elsewhere)"

# Check the routing layers, M1 to M6, in the flow's settings and in the grid
set lowest [dict get $settings MIN_ROUTING_LAYER]
set highest [dict get $settings MAX_ROUTING_LAYER]
check [expr {$lowest eq "M2" && $highest eq "M6"}] "signal routing from $lowest to $highest"
set high_grid 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getRoutingLevel] > 6} {
                incr high_grid
            }
        }
    }
}
check [expr {$high_grid == 0}] "$high_grid supply shapes above M6"

# Follow each scan_in through buffers and inverters to SI pins and on to a lockup latch
proc next_stops {net {with_ports 0}} {
    set stops {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI") ||
                ([string match DLL* $master] && $pin eq "D")} {
                lappend stops [list cell $inst]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {$with_ports && [$bterm getIoType] eq "OUTPUT"} {
                lappend stops [list port [$bterm getName]]
            }
        }
    }
    return $stops
}

# Spare flip-flops, whose clock and scan enable sit on their cluster's
# tie-low cell, join no chain
set scan_flops {}
set plain_flops {}
set spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [regexp {^(spare_\d+)_flop\d+$} [$inst getName] -> cluster]} {
        set held 1
        foreach pin {CLK SE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [$net getName] ne "${cluster}_lo"} {
                set held 0
            }
        }
        if {$held} {
            incr spares
            continue
        }
    }
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $master]} {
        lappend plain_flops $inst
    }
}
check [expr {[llength $plain_flops] == 0}] \
    "[llength $scan_flops] scan flip-flops, [llength $plain_flops] plain ones, $spares held spares"
set chained [dict create]
set lengths {}
set chains 0
set broken 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    incr chains
    set stops [next_stops [$bterm getNet]]
    set length 0
    set last ""
    set ending ""
    while {[llength $stops] == 1} {
        set inst [lindex $stops 0 1]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set ending $inst
            break
        }
        if {[dict exists $chained [$inst getName]]} {
            break
        }
        dict set chained [$inst getName] $chain
        incr length
        set last $inst
        set stops [next_stops [[$inst findITerm QN] getNet]]
    }

    # Check that the lockup latch shares the last flip-flop's clock and drives this chain's scan_out
    set closed 0
    if {$ending ne "" && $last ne ""} {
        set outs [next_stops [[$ending findITerm Q] getNet] 1]
        set same_clock [expr {[[$ending findITerm CLK] getNet] eq [[$last findITerm CLK] getNet]}]
        set closed [expr {$same_clock && $outs eq [list [list port scan_out\[$chain\]]]}]
    }
    if {!$closed} {
        incr broken
        puts "check_floorplan: chain $chain breaks after $length flip-flops, at [expr {$last eq "" ? "scan_in" : [$last getName]}]"
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check [expr {$chains == 8 && $broken == 0}] "$chains chains from scan_in to scan_out, each ending in a lockup latch ($broken broken)"
check [expr {[dict size $chained] == [llength $scan_flops]}] "[dict size $chained] of [llength $scan_flops] scan flip-flops on a chain"
check [expr {$longest - $shortest <= 1}] "chains balanced, $shortest to $longest flip-flops"

# Check that every scan flip-flop's SE comes from scan_en through buffers and
# an even number of inverters
set upright [dict create]
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {$net eq "NULL" || [dict exists $upright [$net getName]]} {
        continue
    }
    dict set upright [$net getName] [expr {!$inverted}]
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[regexp {^(BUF|HB)} $master]} {
            lappend queue [list [[[$iterm getInst] findITerm Y] getNet] $inverted]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
}
set stray 0
foreach inst $scan_flops {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $upright [$net getName]] || ![dict get $upright [$net getName]]} {
        incr stray
    }
}
check [expr {$stray == 0}] "$stray scan flip-flops whose SE is not scan_en"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
