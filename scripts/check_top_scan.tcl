# Chip scan chains of a stitched top

# Report one check
set failures 0
proc check {ok message} {
    global failures
    if {$ok} {
        puts "check_top_scan: pass  $message"
    } else {
        puts "check_top_scan: FAIL  $message"
        incr failures
    }
}

# Load the stitched top and the partition's chain lengths
read_db $env(CHECK_DB)
set block [ord::get_db_block]
set part_lengths $env(CHECK_PART_LENGTHS)
if {[llength $part_lengths] != 8} {
    error "check_top_scan: CHECK_PART_LENGTHS must give 8 chain lengths"
}
puts "check_top_scan: $env(CHECK_DB) with partition chains of $part_lengths"

# Return the net on a cell's output pin
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Collect the clock nets below a root, through clock gates, buffers and muxes
proc clock_nets {root} {
    set found [dict create]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(ICG|BUF|HB|INV|CKINV|OR|AND)} [[$inst getMaster] getName]]} {
                lappend queue [output_net $inst]
            }
        }
    }
    return $found
}

# Find each group's clock on its partitions' clock pins, and the nets that
# each group's cells may be clocked from. The top's own tree belongs to group 0.
set group_clocks {}
set group_nets {}
for {set group 0} {$group < 4} {incr group} {
    set clock [[[$block findInst u_part$group] findITerm clk_core] getNet]
    set lower [[[$block findInst u_part[expr {$group + 4}]] findITerm clk_core] getNet]
    check [expr {$clock ne "NULL" && $clock eq $lower}] "group $group partitions on one clock net"
    lappend group_clocks $clock
    set nets [clock_nets $clock]
    if {$group == 0} {
        set nets [dict merge $nets [clock_nets [$block findNet u_clock_top.clk_out]]]
    }
    lappend group_nets $nets
}

# Find the net at the root of a cell's clock, behind buffers, inverters and
# clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return $net
}

# Check that only flip-flops on tck, asynchronous reset synchronizers and
# spares whose clock and scan enable sit on their cluster's tie-low cell stay
# out of the scan
set tck [[$block findBTerm tck] getNet]
set scan_flops {}
set plain 0
set stray_plain {}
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
        } else {
            lappend stray_plain [$inst getName]
        }
    } elseif {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $master]} {
        incr plain
        if {[clock_root $inst] ne $tck && ![string match DFFASR* $master]} {
            lappend stray_plain [$inst getName]
        }
    }
}
check [expr {[llength $stray_plain] == 0}] \
    "[llength $scan_flops] scan flip-flops, $plain plain ones on tck or with asynchronous reset, $spares held spares,\
    [llength $stray_plain] others"
foreach name [lrange $stray_plain 0 4] {
    puts "check_top_scan: plain flip-flop $name"
}

# Find the scan stops after a net, through buffers and inverters: scan inputs
# of flip-flops, latch inputs, partition scan inputs and scan outputs
proc next_stops {net} {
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
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                lappend stops [list cell $inst]
            } elseif {$master eq "mcc_part" && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                lappend stops [list part $inst $chain]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                lappend queue [output_net $inst]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend stops [list port [$bterm getName]]
            }
        }
    }
    return $stops
}

# Walk each chip chain from scan_in to a scan_out port
set chained [dict create]
set lengths {}
set broken 0
set unlatched 0
set foreign 0
set misplaced 0
set latches 0
for {set number 0} {$number < 32} {incr number} {
    set group [expr {$number / 8}]
    set chain [expr {$number % 8}]
    set clock [lindex $group_clocks $group]
    set nets [lindex $group_nets $group]
    set steps {}
    set stops [next_stops [[$block findBTerm scan_in\[$number\]] getNet]]
    set ending ""
    while {[llength $stops] == 1} {
        set stop [lindex $stops 0]
        if {[lindex $stop 0] eq "port"} {
            set ending [lindex $stop 1]
            break
        }
        set inst [lindex $stop 1]
        if {[dict exists $chained [$inst getName]/[lindex $stop 2]]} {
            break
        }
        dict set chained [$inst getName]/[lindex $stop 2] $number
        lappend steps $stop
        if {[lindex $stop 0] eq "part"} {
            set stops [next_stops [[$inst findITerm scan_out\[[lindex $stop 2]\]] getNet]]
        } elseif {[string match DLL* [[$inst getMaster] getName]]} {
            set stops [next_stops [[$inst findITerm Q] getNet]]
        } else {
            set stops [next_stops [[$inst findITerm QN] getNet]]
        }
    }
    if {$ending ne "scan_out\[$number\]"} {
        incr broken
        puts "check_top_scan: chain $number breaks after [llength $steps] steps with [llength $stops] ways on"
        lappend lengths 0
        continue
    }

    # Count the flip-flops and check the order of head, partitions and tail
    set length 0
    set parts {}
    set top_cells 0
    foreach step $steps {
        lassign $step kind inst part_chain
        if {$kind eq "part"} {
            lappend parts [$inst getName]/$part_chain
            incr length [lindex $part_lengths $part_chain]
        } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
            incr length
            incr top_cells
        } else {
            incr latches
        }
    }
    lappend lengths $length
    puts "check_top_scan: chain $number has $length flip-flops, [llength $parts] partition chains and [expr {[llength $steps] - $top_cells - [llength $parts]}] lockup latches"
    set head [lindex $steps 0 1]
    set tail [lindex $steps end 1]
    set before_tail [lindex $steps end-1]
    set expected [list u_part$group/$chain u_part[expr {$group + 4}]/$chain]
    if {$parts ne $expected || [lindex $steps 0 0] ne "cell" || [lindex $steps end 0] ne "cell" ||
        ![string match SDFH* [[$head getMaster] getName]] || ![string match SDFH* [[$tail getMaster] getName]] ||
        [[$head findITerm CLK] getNet] ne $clock || [[$tail findITerm CLK] getNet] ne $clock ||
        [lindex $before_tail 0] ne "part"} {
        incr misplaced
        puts "check_top_scan: chain $number passes $parts, not head, $expected and tail on its group clock"
    }

    # Check that every cell is on its group's clocks, and that a lockup latch
    # on the flip-flop's own clock follows it wherever the chain goes on to a
    # partition or to another clock tree. A partition's chain ends in a latch
    # of its own.
    foreach step $steps next [lrange $steps 1 end] {
        lassign $step kind inst
        if {$kind ne "cell"} {
            continue
        }
        if {![dict exists $nets [[[$inst findITerm CLK] getNet] getName]]} {
            incr foreign
            puts "check_top_scan: chain $number has [$inst getName] off group $group's clocks"
        }
        if {![string match SDFH* [[$inst getMaster] getName]] || $next eq ""} {
            continue
        }
        lassign $next next_kind next_inst
        set latched [expr {$next_kind eq "cell" && [string match DLL* [[$next_inst getMaster] getName]] &&
                           [[$next_inst findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
        set changes [expr {$next_kind eq "part" || [clock_root $next_inst] ne [clock_root $inst]}]
        if {$changes && !$latched} {
            incr unlatched
            puts "check_top_scan: chain $number goes from [$inst getName] to another clock without a lockup latch"
        }
    }
}
check [expr {$broken == 0}] "32 chains from scan_in to their own scan_out ($broken broken)"
check [expr {$misplaced == 0}] "$misplaced chains out of the order head, both partitions of the column and tail"
check [expr {$foreign == 0}] "$foreign chain cells on another group's clock"
check [expr {$unlatched == 0}] "$unlatched clock changes without a lockup latch, $latches latches in all"

# Check that every top scan flip-flop and every partition chain is on one chip chain
set flops_on 0
set parts_on 0
dict for {key number} $chained {
    if {[string match u_part* $key]} {
        incr parts_on
        continue
    }
    set inst [$block findInst [lindex [split $key /] 0]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops_on
    }
}
check [expr {$flops_on == [llength $scan_flops]}] "$flops_on of [llength $scan_flops] scan flip-flops on a chain"
check [expr {$parts_on == 64}] "$parts_on of 64 partition chains on a chip chain"

# Check the balance within each group
for {set group 0} {$group < 4} {incr group} {
    set group_lengths [lrange $lengths [expr {8 * $group}] [expr {8 * $group + 7}]]
    set shortest [tcl::mathfunc::min {*}$group_lengths]
    set longest [tcl::mathfunc::max {*}$group_lengths]
    check [expr {$longest - $shortest <= 1}] "group $group chains balanced, $shortest to $longest flip-flops"
}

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
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend queue [list [output_net $inst] $inverted]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            lappend queue [list [output_net $inst] [expr {!$inverted}]]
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
    puts "check_top_scan: $failures checks failed"
    exit 1
}
puts "check_top_scan: all checks passed"
