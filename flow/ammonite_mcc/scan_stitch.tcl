# Chip scan chains by group and location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set to_um [expr {1.0 / $dbu}]
set groups 4
set chains 8

# Read the partition's chain lengths, chain 0 first
if {![info exists ::env(PART_CHAIN_LENGTHS)] || [llength $::env(PART_CHAIN_LENGTHS)] != $chains} {
    error "scan_stitch.tcl: PART_CHAIN_LENGTHS must give the partition's $chains chain lengths"
}
set part_lengths $::env(PART_CHAIN_LENGTHS)

# Place once, to learn where the flip-flops go
global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Collect the top's scan flip-flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {[$box xCenter] * $to_um}] [expr {[$box yCenter] * $to_um}] $inst]
    }
}
set count [llength $flops]

# Find each group's clock on the clock pins of its two partitions
set group_clocks {}
for {set group 0} {$group < $groups} {incr group} {
    set upper [$block findInst u_part$group]
    set lower [$block findInst u_part[expr {$group + $groups}]]
    set clock [[$upper findITerm clk_core] getNet]
    if {$clock eq "NULL" || $clock ne [[$lower findITerm clk_core] getNet]} {
        error "scan_stitch.tcl: partitions of group $group are not on one clock net"
    }
    lappend group_clocks $clock
}

# Find the middle of the spine between the two rows of partitions
set spine_y [expr {([[[$block findInst u_part$groups] getBBox] yMax] + [[[$block findInst u_part0] getBBox] yMin]) / 2.0 * $to_um}]

# Order a strip's flip-flops up its west half and back down its east half
proc strip_order {members} {
    set members [lsort -real -index 0 $members]
    set half [expr {[llength $members] / 2}]
    set up [lrange $members 0 [expr {$half - 1}]]
    set down [lrange $members $half end]
    concat [serpentine $up increasing] [serpentine $down decreasing]
}

# Walk a half strip in bands of 5.4 um, turning at the end of each band
proc serpentine {members direction} {
    set bands [dict create]
    foreach member $members {
        dict lappend bands [expr {int(floor([lindex $member 1] / 5.4))}] $member
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "decreasing"} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastward 1
    foreach key $keys {
        set band [lsort -real -index 0 [dict get $bands $key]]
        if {!$eastward} {
            set band [lreverse $band]
        }
        lappend order {*}$band
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Remove a net that drives nothing, with the tie and buffers before it
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne "" && [regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    if {$driver eq "" || [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
    foreach input $inputs {
        remove_unloaded $input
    }
}

# Place a new cell near a point in microns and hang it on a clock
proc add_cell {master name clock x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm CLK] connect $clock
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Add a spine flip-flop with its D tied low, fed from a net
# The flow sources this script inside a procedure, so the cells and nets
# that the procedures share are global by name
set ::flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set ::tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set ::enable [[$block findBTerm scan_en] getNet]
proc add_flop {name clock x y from} {
    global flop_master tie_master enable
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flop [add_cell $flop_master $name $clock $x $y]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $low
    [$flop findITerm D] connect $low
    $tie setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $tie setPlacementStatus PLACED
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $from
    [$flop findITerm QN] connect [odb::dbNet_create $block ${name}_scan]
    return $flop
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

# Return the net on a flip-flop's scan output, made if it has none
proc scan_output {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        [$inst findITerm QN] connect $net
    }
    return $net
}

# Add a lockup latch, open while its clock is low, and return its output net
set ::lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
proc add_lockup {name clock x y from} {
    global lockup_master
    set latch [add_cell $lockup_master $name $clock $x $y]
    [$latch findITerm D] connect $from
    set out [odb::dbNet_create [ord::get_db_block] ${name}_scan]
    [$latch findITerm Q] connect $out
    return $out
}

# Pass a chain through one partition chain and return the net on its scan_out
set ::tied {}
proc through_partition {inst chain from} {
    global tied
    set block [ord::get_db_block]
    set in_pin [$inst findITerm scan_in\[$chain\]]
    lappend tied [$in_pin getNet]
    $in_pin disconnect
    $in_pin connect $from
    set out_pin [$inst findITerm scan_out\[$chain\]]
    set to [$out_pin getNet]
    if {$to eq "NULL"} {
        set to [odb::dbNet_create $block [$inst getName]_scan_out_$chain]
        $out_pin connect $to
    }
    return $to
}

# Find a partition scan pin's position in microns
proc pin_x {inst pin} {
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    if {!$found} {
        error "scan_stitch.tcl: [$inst getName] has no placed pin $pin"
    }
    expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Size group 0's top segments so that its chains differ by one flip-flop at
# most, each chain carrying a head, a tail and two partition chains
set fixed {}
foreach length $part_lengths {
    lappend fixed [expr {2 * $length + 2}]
}
set total [expr {[tcl::mathop::+ {*}$fixed] + $count}]
set segments {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0) - [lindex $fixed $chain]}]
    if {$size < 0} {
        error "scan_stitch.tcl: $count top flip-flops cannot balance group 0"
    }
    lappend segments $size
}

# The other groups have no segment, so a chain whose partition chains are
# short carries extra spine flip-flops until it is within one of the longest
set longest [tcl::mathfunc::max {*}$fixed]
set extras [lmap length $fixed { expr {max(0, $longest - $length - 1)} }]

# Cut the top's flip-flops into upright strips, one segment a strip. A strip
# takes the flip-flops of each clock tree in turn, so that it needs a lockup
# latch only where the tree changes, and not wherever the two mix.
set flops [lsort -real -index 0 $flops]
set start 0
set ordered {}
foreach size $segments {
    set trees [dict create]
    foreach member [lrange $flops $start [expr {$start + $size - 1}]] {
        dict lappend trees [[clock_root [lindex $member 2]] getName] $member
    }
    set order {}
    foreach root [lsort [dict keys $trees]] {
        lappend order {*}[strip_order [dict get $trees $root]]
    }
    lappend ordered $order
    incr start $size
}

# Stitch each group's chains
for {set group 0} {$group < $groups} {incr group} {
    set clock [lindex $group_clocks $group]
    set upper [$block findInst u_part$group]
    set lower [$block findInst u_part[expr {$group + $groups}]]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set number [expr {$chains * $group + $chain}]
        set head_x [pin_x $upper scan_in\[$chain\]]
        set tail_x [pin_x $lower scan_out\[$chain\]]
        set length 2

        # Start at a head flip-flop on the group's clock, and in the other
        # groups pad the short chains beside it
        set from [[$block findBTerm scan_in\[$number\]] getNet]
        if {$from eq "NULL"} {
            error "scan_stitch.tcl: scan_in\[$number\] has no net"
        }
        set last [add_flop scan_head_$number $clock $head_x $spine_y $from]
        if {$group > 0} {
            for {set extra 0} {$extra < [lindex $extras $chain]} {incr extra} {
                set last [add_flop scan_pad_${number}_$extra $clock $head_x $spine_y [scan_output $last]]
                incr length
            }
        }
        set from [scan_output $last]

        # Run group 0's chains through a segment of the top's flip-flops,
        # latching wherever the clock tree changes
        set lockups 0
        if {$group == 0} {
            foreach member [lindex $ordered $chain] {
                set inst [lindex $member 2]
                if {[clock_root $inst] ne [clock_root $last]} {
                    set from [add_lockup scan_lockup_${number}_[incr lockups] [[$last findITerm CLK] getNet] \
                        {*}[lmap value [$last getLocation] { expr {$value * $to_um} }] $from]
                }
                [$inst findITerm SI] connect $from
                set from [scan_output $inst]
                set last $inst
                incr length
            }
        }

        # Latch the last flip-flop's output before the partition's clock
        set from [add_lockup scan_lockup_${number}_[incr lockups] [[$last findITerm CLK] getNet] \
            {*}[lmap value [$last getLocation] { expr {$value * $to_um} }] $from]

        # Pass both partitions' chains. Each ends in a lockup latch of its
        # own, so the next partition and the tail need none.
        set from [through_partition $upper $chain $from]
        set from [through_partition $lower $chain $from]
        incr length [expr {2 * [lindex $part_lengths $chain]}]

        # End at a tail flip-flop on the group's clock, which drives scan_out
        # in place of the tie that the netlist had
        set from [scan_output [add_flop scan_tail_$number $clock $tail_x $spine_y $from]]
        set out_port [$block findBTerm scan_out\[$number\]]
        set stale [$out_port getNet]
        $out_port disconnect
        $out_port connect $from
        remove_unloaded $stale
        puts "scan_stitch.tcl: chain $number has $length flip-flops and $lockups lockup latches"
    }
}

# Remove the ties that held the partitions' scan inputs
foreach net [lsort -unique $::tied] {
    remove_unloaded $net
}

global_connect
