# Clock trunk, H-tree and column muxes

# Price the tree's wires as M5, where it is routed, rather than by the
# platform's clock wire, which is nearly three times as resistive
set_wire_rc -clock -layer M5

# Keep repair from buffering long wires over the partitions against noise
# that no limit asks for, which floods the channels with buffers
set_signoff_parts -noise_cures 0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Repeaters of the trunk and the H-tree. Inverters in pairs came out 40 ps
# faster at the slow corner than buffers at any spacing, since a buffer's own
# delay dominates each stage there. The router draws the trunk at the default
# width (13 ohm/um extracted), and scripts/trunk_stage.py gives the fastest
# spacing for it from the inverter's tables: 34 ps per 100 um from 80 to
# 120 um apart, against 36 at 160 and 41 at 240.
set trunk_master [$db findMaster INVx13_ASAP7_75t_L]
set trunk_step 120.0
set pin_master [$db findMaster BUFx16f_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]

# Return the net on an instance's output
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Return the instance that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "cts_pre.tcl: net [$net getName] has no driver"
}

# Place an instance with its lower left corner near a point in microns
proc put {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    $inst setLocation [expr {int($x * $dbu) - [$master getWidth] / 2}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Add a kept clock buffer at a point, from a net, and return its output net
set ::clock_buffers 0
set ::trunk_nets {}
proc add_buffer {master name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    lappend ::trunk_nets $name
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    put $buffer $x $y
    $buffer setDoNotTouch 1
    incr ::clock_buffers
    return $net
}

# Lay a chain of repeaters along a path of points, one every step and the
# last at the path's end, and return the net of the last. Inverters come in
# pairs, so that each chain keeps the clock's phase.
proc lay_chain {input points step master prefix} {
    set length 0.0
    set legs {}
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend legs [list $x0 $y0 $x1 $y1 $length $leg]
        set length [expr {$length + $leg}]
    }
    set count [expr {max(1, int(ceil($length / $step - 0.01)))}]
    if {[string match INV* [$master getName]]} {
        set count [expr {$count + $count % 2}]
    }
    set net $input
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$length * $index / $count}]
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1 start span
            if {$distance <= $start + $span + 1e-6} {
                set share [expr {$span > 0 ? ($distance - $start) / $span : 0.0}]
                set x [expr {$x0 + $share * ($x1 - $x0)}]
                set y [expr {$y0 + $share * ($y1 - $y0)}]
                break
            }
        }
        set net [add_buffer $master ${prefix}_$index $net $x $y]
    }
    set ::chain_stages $count
    return $net
}

# Find the geometry: the partitions' clock pins face the spine, so each column
# tap sits in the spine right between its two pins
set spine_bottom [expr {double([[[$block findInst u_part4] getBBox] yMax]) / $dbu}]
set spine_top [expr {double([[[$block findInst u_part0] getBBox] yMin]) / $dbu}]
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set taps {}
foreach column {0 1 2 3} {
    lassign [[[$block findInst u_part$column] findITerm clk_core] getAvgXY] found x y
    if {!$found} {
        error "cts_pre.tcl: u_part$column has no placed clock pin"
    }
    lappend taps [expr {double($x) / $dbu}]
}
set west_middle [expr {([lindex $taps 0] + [lindex $taps 1]) / 2}]
set east_middle [expr {([lindex $taps 2] + [lindex $taps 3]) / 2}]
set root_x [expr {($west_middle + $east_middle) / 2}]
set channel_x [expr {double([[[$block findInst u_part1] getBBox] xMax] + [[[$block findInst u_part2] getBBox] xMin]) / 2 / $dbu}]
set south_y [expr {double([[[$block findInst u_part4] getBBox] yMin]) / 2 / $dbu}]
puts [format "cts_pre.tcl: spine at %.2f um, taps at %s um, root at %.2f um" $spine_y \
    [lmap tap $taps { format %.2f $tap }] $root_x]

# Collect each mux's cells, the hand-made ones by name and the gates that
# synthesis made by the nets they drive
proc mux_cells {mux} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match "$mux.*" [$inst getName]]} {
            lappend cells $inst
        }
    }
    # Give the gates low threshold and twice the drive. The regular-threshold
    # single-drive gates took 46 ps of the trunk's budget at the slow corner.
    foreach cell $cells {
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set kept [$cell isDoNotTouch]
            $cell setDoNotTouch 0
            $cell swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
            $cell setDoNotTouch $kept
        }
    }
    foreach name [list $mux.clk_out $mux.g_inverted_phase.inverted_tap $mux.g_inverted_phase.masked_inverted] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            set driver [net_driver $net]
            # Give the mux's output OR the drive of a clock buffer
            if {$name eq "$mux.clk_out"} {
                $driver swapMaster [[ord::get_db] findMaster OR2x6_ASAP7_75t_L]
            }
            $driver setDoNotTouch 1
            lappend cells $driver
        }
    }
    return $cells
}

# Take the muxes' inputs off the clock port
set cells_of [dict create]
set muxes {u_clock_col0 u_clock_col1 u_clock_col2 u_clock_col3 u_clock_top}
set owners [dict create]
foreach mux $muxes {
    dict set cells_of $mux [mux_cells $mux]
    foreach cell [dict get $cells_of $mux] {
        dict set owners [$cell getName] $mux
    }
}
set clock_net [[$block findBTerm clk_core] getNet]
set mux_inputs [dict create]
foreach iterm [$clock_net getITerms] {
    set name [[$iterm getInst] getName]
    set owner [expr {[dict exists $owners $name] ? [dict get $owners $name] : ""}]
    if {$owner eq ""} {
        error "cts_pre.tcl: $name on clk_core belongs to no clock mux"
    }
    dict lappend mux_inputs $owner $iterm
}
foreach mux [dict keys $mux_inputs] {
    foreach iterm [dict get $mux_inputs $mux] {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $inst setDoNotTouch $kept
    }
}

# Trunk from the southwest pin along the south strip, up the middle channel
# and along the spine to the root of the H-tree
set pin_x [expr {double([[[$block findBTerm clk_core] getBBox] xCenter]) / $dbu}]
set trunk_points [list [list $pin_x 0.0] [list $pin_x $south_y] [list $channel_x $south_y] \
    [list $channel_x $spine_y] [list $root_x $spine_y]]
set pin_net [add_buffer $pin_master clock_pin $clock_net $pin_x 1.2]
set root_net [lay_chain $pin_net $trunk_points $trunk_step $trunk_master clock_trunk]

# H-tree along the spine: root to the middle of each half, whose last
# repeater drives both taps of its half 75 um to either side. A pair of
# repeaters of its own for each tap cost 30 ps.
set tap_nets {}
foreach {half middle} [list west $west_middle east $east_middle] {
    set half_net [lay_chain $root_net [list [list $root_x $spine_y] [list $middle $spine_y]] \
        $trunk_step $trunk_master clock_${half}]
    set tap_stages $::chain_stages
    foreach column {0 1 2 3} {
        set tap [lindex $taps $column]
        if {($half eq "west") == ($tap < $root_x)} {
            dict set tap_nets $column $half_net
        }
    }
}

# The top's mux hangs on the root itself. Its groups are delayed to the
# partitions one by one, so a branch as deep as a tap's path only made the
# far groups late.
dict set tap_nets top $root_net

# Move each mux to its tap and hang its inputs on the tap. The mux's output
# OR drives its two partition pins itself: a leaf buffer there cost 40 ps of
# the trunk's 330 ps budget.
set ::scan_clock_nets {}
dict for {mux iterms} $mux_inputs {
    if {$mux eq "u_clock_top"} {
        set column top
        set x $channel_x
    } else {
        set column [string index $mux end]
        set x [lindex $taps $column]
    }
    foreach cell [dict get $cells_of $mux] {
        put $cell $x $spine_y
    }
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect [dict get $tap_nets $column]
        $inst setDoNotTouch $kept
    }
    if {$column ne "top"} {
        set mux_net [$block findNet $mux.clk_out]

        # Drive the lower partition's pin from a copy of the output OR. One OR
        # on both pins took 62 ps at the slow corner and gave the pins a
        # 94 ps edge.
        set or_driver [net_driver $mux_net]
        set copy [odb::dbInst_create $block [$or_driver getMaster] $mux.clk_out_copy_or]
        set copy_net [odb::dbNet_create $block $mux.clk_out_copy]
        $copy_net setSigType CLOCK
        foreach pin {A B} {
            [$copy findITerm $pin] connect [[$or_driver findITerm $pin] getNet]
        }
        [$copy findITerm Y] connect $copy_net
        set lower [$block findInst u_part[expr {$column + 4}]]
        set kept [$lower isDoNotTouch]
        $lower setDoNotTouch 0
        [$lower findITerm clk_core] connect $copy_net
        $lower setDoNotTouch $kept
        put $or_driver $x [expr {$spine_y + 2.0}]
        put $copy $x [expr {$spine_y - 2.0}]
        $copy setDoNotTouch 1
        set scan_pins {}
        set lockup_pins {}
        foreach iterm [$mux_net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master getName] eq "mcc_part"} {
                continue
            }
            if {[string match DLL* [$master getName]]} {
                lappend lockup_pins $iterm
            } else {
                lappend scan_pins $iterm
            }
        }

        # Hang the top's scan heads and tails on a tree of their own behind
        # the mux, which cts_post.tcl delays to the time of the top's other
        # registers, and the lockups on another that keeps the partition
        # pins' time, since a lockup's half cycle into a partition's chain
        # missed setup by 180 ps when it was delayed as well
        foreach {kind loads} [list scan $scan_pins lockup $lockup_pins] {
            if {![llength $loads]} {
                continue
            }
            set net [add_buffer $leaf_master clock_$kind$column $mux_net $x $spine_y]
            foreach iterm $loads {
                $iterm connect $net
            }
            lappend ::scan_clock_nets $net
            puts "cts_pre.tcl: [llength $loads] $kind cells of column $column on [$net getName]"
        }
    }
    puts "cts_pre.tcl: $mux at [format %.2f $x] um on [[dict get $tap_nets $column] getName]"
}

# Split the top's registers into local groups, each behind a buffer of its
# own at its middle: by 50 um along the strips, and by 75 um along the spine
# and up each channel. On one tree from the die's middle the top's registers were
# clocked 630 to 770 ps after the pin at the slow corner, 13 buffers deep, and
# 90 to 160 ps after the partitions' registers. cts_post.tcl delays each
# group to the partitions' mean register arrival.
set ::group_bounds [dict create \
    row0_bottom $spine_top row1_top $spine_bottom \
    col0_left [expr {double([[[$block findInst u_part0] getBBox] xMin]) / $dbu}] \
    col3_right [expr {double([[[$block findInst u_part3] getBBox] xMax]) / $dbu}] \
    row0_top [expr {double([[[$block findInst u_part0] getBBox] yMax]) / $dbu}] \
    row1_bottom [expr {double([[[$block findInst u_part4] getBBox] yMin]) / $dbu}] \
    span 75.0 edge_span 50.0]
proc group_of {x y} {
    dict with ::group_bounds {}
    if {$y < $row1_bottom} {
        return south_[expr {int($x / $edge_span)}]
    } elseif {$y > $row0_top} {
        return north_[expr {int($x / $edge_span)}]
    } elseif {$x > $col3_right} {
        return east_[expr {int($y / $edge_span)}]
    } elseif {$x < $col0_left} {
        return west_[expr {int($y / $edge_span)}]
    } elseif {$y >= $row1_top && $y <= $row0_bottom} {
        return spine_[expr {int($x / $span)}]
    }
    return channel_[expr {int($x / ($col3_right / 4.0))}]_[expr {int($y / $span)}]
}
set top_net [$block findNet u_clock_top.clk_out]

# Stand the APB registers' test clock mux at the middle of its loads, with
# its core-side gate fed from a buffer beside the top's mux. On a group of its
# own by a road, the gate took clk_core 437 ps after the pin at SS in run r19,
# and the APB registers behind it 750 ps in capture. Beside the top's mux, its
# tree crowded the middle channel's mouth, and global routing overflowed
# there. Hung on the top's clock itself, its 100 um of wire loaded the mux's
# output OR by 15 fF, and every group behind the roads came 14 ps later.
set apb_mux u_test_control.u_apb_clock_mux
set apb_cells [mux_cells $apb_mux]
set apb_net [$block findNet $apb_mux.clk_out]
if {$apb_net eq "NULL" || [llength $apb_cells] < 3} {
    error "cts_pre.tcl: $apb_mux has no output OR and two gates"
}
set apb_x {}
set apb_y {}
foreach iterm [$apb_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend apb_x [expr {double([[[$iterm getInst] getBBox] xCenter]) / $dbu}]
        lappend apb_y [expr {double([[[$iterm getInst] getBBox] yCenter]) / $dbu}]
    }
}

# Take the load nearest the middle, since the middle may lie over a partition
set middle_x [expr {[tcl::mathop::+ {*}$apb_x] / [llength $apb_x]}]
set middle_y [expr {[tcl::mathop::+ {*}$apb_y] / [llength $apb_y]}]
set nearest {}
foreach x $apb_x y $apb_y {
    set gap [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap $x $y]
    }
}
lassign $nearest - apb_x apb_y
set offset 0.0
foreach cell $apb_cells {
    put $cell [expr {$apb_x + $offset}] $apb_y
    set offset [expr {$offset + 2.0}]
}
set apb_feed [add_buffer $leaf_master clock_apb $top_net [expr {$channel_x + 4.0}] $spine_y]
foreach iterm [$top_net getITerms] {
    if {[$iterm isInputSignal] && [string match $apb_mux.* [[$iterm getInst] getName]]} {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $apb_feed
        $inst setDoNotTouch $kept
    }
}
puts [format "cts_pre.tcl: %s at %.1f %.1f um, fed from the top's mux by %s" $apb_mux $apb_x $apb_y \
    [$apb_feed getName]]

# Copy each of the top's clock gates whose registers lie in more than one
# group, so that each group's tree stays local. The ingress column gates each
# clocked 128 registers from the spine to the north edge, and their trees were
# 250 ps deep. Every gate but those of the clock muxes gets low threshold
# and twice the drive.
set gate_master [$db findMaster ICGx2_ASAP7_75t_L]
set copies 0
foreach iterm [$top_net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]
        || [string match *clock_mux* [$gate getName]]} {
        continue
    }
    $gate setDoNotTouch 0
    $gate swapMaster $gate_master
    $gate setDoNotTouch 1
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [dict create]
    foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
            set x [expr {double([[[$load getInst] getBBox] xCenter]) / $dbu}]
            set y [expr {double([[[$load getInst] getBBox] yCenter]) / $dbu}]
            dict lappend sinks [group_of $x $y] [list $load $x $y]
        }
    }
    if {![dict size $sinks]} {
        continue
    }
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
        [concat {*}[lmap {group loads} $sinks { list $group [llength $loads] }]]] 0]
    # Stand the gate itself among the registers that it keeps. Left where
    # it stood, a gate in the spine with its registers at the north edge
    # made its spine group's tree 13 buffers deep.
    set kept_loads [dict get $sinks $largest]
    put $gate [expr {[tcl::mathop::+ {*}[lmap load $kept_loads { lindex $load 1 }]] / [llength $kept_loads]}] \
        [expr {[tcl::mathop::+ {*}[lmap load $kept_loads { lindex $load 2 }]] / [llength $kept_loads]}]
    dict for {group loads} $sinks {
        if {$group eq $largest} {
            continue
        }
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$group"]
        set copy_net [odb::dbNet_create $block "[$gated getName]_copy_$group"]
        $copy_net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$copy findITerm $pin] connect $net
            }
        }
        [$copy findITerm GCLK] connect $copy_net
        $copy setDoNotTouch 1
        foreach load $loads {
            [lindex $load 0] connect $copy_net
        }
        put $copy [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}] \
            [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / [llength $loads]}]
        incr copies
    }
}
puts "cts_pre.tcl: $copies copies of the top's clock gates"

set group_loads [dict create]
foreach iterm [$top_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set x [expr {double([[[$iterm getInst] getBBox] xCenter]) / $dbu}]
    set y [expr {double([[[$iterm getInst] getBBox] yCenter]) / $dbu}]

    # Leave the APB clock mux's feed on the top's clock. Behind it lies the
    # APB tree, and in a group with other registers it delayed them all to
    # that depth: in run r20 the group around the top's mux took it and was
    # built ten buffers deep.
    if {[[$iterm getInst] getName] eq "clock_apb_buffer" || [string match $apb_mux.* [[$iterm getInst] getName]]} {
        continue
    }
    dict lappend group_loads [group_of $x $y] [list $iterm $x $y]
}
# Roads from the top's mux to the groups: repeaters on the spine, up and
# down each channel and along the strips, like the trunk. The tree builder's
# own way there took 300 ps to the north corners, ten buffers deep.
dict with ::group_bounds {}
set die_right [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set north_y [expr {($row0_top + $die_top) / 2}]
set east_x [expr {($col3_right + $die_right) / 2}]
set west_x [expr {$col0_left / 2}]
set channel0_x [expr {double([[[$block findInst u_part0] getBBox] xMax] + [[[$block findInst u_part1] getBBox] xMin]) / 2 / $dbu}]
set channel2_x [expr {double([[[$block findInst u_part2] getBBox] xMax] + [[[$block findInst u_part3] getBBox] xMin]) / 2 / $dbu}]
set mux_x $channel_x
set roads [list \
    spine_west {} [list [list $mux_x $spine_y] [list $west_x $spine_y]] \
    spine_east {} [list [list $mux_x $spine_y] [list $east_x $spine_y]] \
    middle_up {} [list [list $mux_x $spine_y] [list $mux_x $north_y]] \
    middle_down {} [list [list $mux_x $spine_y] [list $mux_x $south_y]] \
    west_up spine_west [list [list $channel0_x $spine_y] [list $channel0_x $north_y]] \
    west_down spine_west [list [list $channel0_x $spine_y] [list $channel0_x $south_y]] \
    east_up spine_east [list [list $channel2_x $spine_y] [list $channel2_x $north_y]] \
    east_down spine_east [list [list $channel2_x $spine_y] [list $channel2_x $south_y]] \
    edge_up spine_east [list [list $east_x $spine_y] [list $east_x $north_y]] \
    edge_down spine_east [list [list $east_x $spine_y] [list $east_x $south_y]] \
    north_0 west_up [list [list $channel0_x $north_y] [list $west_x $north_y]] \
    north_1 west_up [list [list $channel0_x $north_y] [list [expr {($channel0_x + $mux_x) / 2}] $north_y]] \
    north_2 middle_up [list [list $mux_x $north_y] [list [expr {($channel0_x + $mux_x) / 2}] $north_y]] \
    north_3 middle_up [list [list $mux_x $north_y] [list [expr {($channel2_x + $mux_x) / 2}] $north_y]] \
    north_4 east_up [list [list $channel2_x $north_y] [list [expr {($channel2_x + $mux_x) / 2}] $north_y]] \
    north_5 east_up [list [list $channel2_x $north_y] [list $east_x $north_y]] \
    south_0 west_down [list [list $channel0_x $south_y] [list $west_x $south_y]] \
    south_1 west_down [list [list $channel0_x $south_y] [list [expr {($channel0_x + $mux_x) / 2}] $south_y]] \
    south_2 middle_down [list [list $mux_x $south_y] [list [expr {($channel0_x + $mux_x) / 2}] $south_y]] \
    south_3 middle_down [list [list $mux_x $south_y] [list [expr {($channel2_x + $mux_x) / 2}] $south_y]] \
    south_4 east_down [list [list $channel2_x $south_y] [list [expr {($channel2_x + $mux_x) / 2}] $south_y]] \
    south_5 east_down [list [list $channel2_x $south_y] [list $east_x $south_y]]]

# Lay each road's repeaters from its start, one every road_step, each
# driving the stretch up to the next. Each stretch keeps its net, its place
# along the road and the number of inverters from the mux.
set road_step 100.0
set ::road_stretches [dict create]
proc road_point {points distance} {
    lassign $points from to
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
    list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]
}
proc road_length {points} {
    lassign $points from to
    expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}
proc stretch_at {road x y} {
    set best {}
    foreach stretch [dict get $::road_stretches $road] {
        lassign $stretch net start stop parity
        lassign $start x0 y0
        lassign $stop x1 y1
        set gap [expr {max(min($x0, $x1) - $x, 0, $x - max($x0, $x1)) + max(min($y0, $y1) - $y, 0, $y - max($y0, $y1))}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $net $parity]
        }
    }
    lrange $best 1 2
}
set road_master [$db findMaster INVx13_ASAP7_75t_L]
set road_count 0
foreach {road parent points} $roads {
    if {$parent eq ""} {
        set net $top_net
        set parity 0
    } else {
        lassign [stretch_at $parent {*}[lindex $points 0]] net parity
    }
    set length [road_length $points]
    set stretches {}
    for {set distance 0.0} {$distance < $length - 1.0} {set distance [expr {$distance + $road_step}]} {
        set start [road_point $points $distance]
        set stop [road_point $points [expr {$distance + $road_step}]]
        set net [add_buffer $road_master clock_road_${road}_[llength $stretches] $net {*}$start]
        set parity [expr {1 - $parity}]
        lappend stretches [list $net $start $stop $parity]
        incr road_count
    }
    dict set ::road_stretches $road $stretches
}
puts "cts_pre.tcl: $road_count road repeaters"

# Hang each group's driver on the road stretch nearest its middle: a buffer
# where the stretch has the clock's phase, an inverter where it is inverted
set group_masters [list [$db findMaster BUFx12f_ASAP7_75t_L] [$db findMaster INVx8_ASAP7_75t_L]]
set ::group_nets {}
dict for {group loads} $group_loads {
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / [llength $loads]}]
    set nearest {}
    foreach road [dict keys $::road_stretches] {
        lassign [stretch_at $road $x $y] net parity
        foreach stretch [dict get $::road_stretches $road] {
            if {[lindex $stretch 0] eq $net} {
                lassign $stretch - start stop
            }
        }
        set gap [expr {max(min([lindex $start 0], [lindex $stop 0]) - $x, 0, $x - max([lindex $start 0], [lindex $stop 0]))
            + max(min([lindex $start 1], [lindex $stop 1]) - $y, 0, $y - max([lindex $start 1], [lindex $stop 1]))}]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
            set nearest [list $gap $net $parity $road]
        }
    }
    lassign $nearest gap road_net parity road
    set net [add_buffer [lindex $group_masters $parity] clock_group_$group $road_net $x $y]
    foreach load $loads {
        set iterm [lindex $load 0]
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch $kept
    }
    lappend ::group_nets $net
    puts [format "cts_pre.tcl: group %s of %d loads at %.1f %.1f um on road %s" $group [llength $loads] $x $y $road]
}

# Return the partition pin that a net reaches through buffers and
# inverters, or nothing
proc partition_pin_behind {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set master [[[$load getInst] getMaster] getName]
            if {$master eq "mcc_part"} {
                return $load
            }
            if {[regexp {^(BUF|INV)} $master]} {
                set next [output_net [$load getInst]]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
    return ""
}

# Move the lockups that lead from the top's registers into a partition's
# chain onto column 0's lockup tree, which serves the same group's clock, and
# stand each beside the pin that it feeds. On the top's tree, or on a gated
# branch of it, they opened 350 ps after the partition pins, and their half
# cycle into the partition missed setup; early, they still close before the
# top's registers launch.
set lockup_net [$block findNet clock_lockup0]
if {$lockup_net eq "NULL"} {
    error "cts_pre.tcl: column 0 has no lockup tree"
}
set moved 0
foreach lockup [$block getInsts] {
    if {![string match DLL* [[$lockup getMaster] getName]]} {
        continue
    }
    set clock_pin [$lockup findITerm CLK]
    if {[string match clock_lockup* [[$clock_pin getNet] getName]]} {
        continue
    }
    set pin [partition_pin_behind [[$lockup findITerm Q] getNet]]
    if {$pin eq ""} {
        continue
    }
    $clock_pin connect $lockup_net
    incr moved
}
puts "cts_pre.tcl: $moved lockups moved from the top's tree to [$lockup_net getName]"

# Remove the clock gate copies that the move left with nothing to clock. An
# idle copy of the coefficient output gate stood in the spine, 450 um of
# wire from coef_ready, and its enable check alone missed setup by 59 ps.
set idle 0
foreach inst [$block getInsts] {
    if {![regexp {_copy_[a-z]+(_[0-9]+)+$} [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [lsearch -all -inline -not [lmap iterm [$gated getITerms] {$iterm isInputSignal}] 0]]} {
        continue
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$gated ne "NULL"} {
        odb::dbNet_destroy $gated
    }
    incr idle
}
puts "cts_pre.tcl: $idle idle clock gate copies removed"

# Stand every lockup of column 0 in the spine, beside the partition pin that
# it feeds or the head flip-flop that feeds it. Placed beside the top's
# registers across the die, they spread column 0's lockup tree over 1.5 mm
# of wire and nine levels.
foreach iterm [$lockup_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set lockup [$iterm getInst]
    set pin [partition_pin_behind [[$lockup findITerm Q] getNet]]
    if {$pin ne ""} {
        lassign [$pin getAvgXY] found x y
    } else {
        lassign [[[[$lockup findITerm D] getNet] getFirstOutput] getAvgXY] found x y
    }
    put $lockup [expr {double($x) / $dbu}] $spine_y
}

global_connect
puts "cts_pre.tcl: $::clock_buffers trunk, H-tree and leaf buffers"

# Keep the trunk and H-tree on M6 and M7. A rule of twice the width gained
# nothing: the router drew every segment at the default width (TAPER in the
# DEF), and the extracted trunk had 13 ohm/um.
set trunk_routed {}
foreach name $::trunk_nets {
    if {[regexp {^clock_(scan|lockup|top|group)} $name]} {
        continue
    }
    lappend trunk_routed [$block findNet $name]
}
set_net_routing -layers M6-M7 $trunk_routed
puts "cts_pre.tcl: [llength $trunk_routed] trunk nets on M6 and M7"

# Build trees only below the top's groups and on the APB and TAP clocks: on
# every net there that clocks a register or a clock gate, walking through
# gates and buffers, with each net's depth in clock gates
proc tree_nets {roots} {
    set found [dict create]
    set queue [lmap root $roots { list $root 0 }]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth
        if {[dict exists $found [$net getName]]} {
            continue
        }
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} $master]} {
                incr sinks
            }
            if {[regexp {^(ICG|BUF|INV|OR|AND|HB)} $master]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {[string match ICG* $master] ? $depth + 1 : $depth}]]
                }
            }
        }

        # The stock step copies clock inverters to their loads after this
        # script and renames the nets behind them, which keep their
        # inverters. It leaves the kept inverters of the roads alone.
        set driver [$net getFirstOutput]
        set inverted [expr {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]
            && ![[$driver getInst] isDoNotTouch]}]
        if {$sinks && !$inverted} {
            dict set found [$net getName] $depth
        }
    }
    return $found
}
set roots [list [[$block findBTerm pclk] getNet] [[$block findBTerm tck] getNet]]
set roots [concat $roots $::group_nets $::scan_clock_nets]

# Free test mode while the trees are built. The functional constraints hold
# the test clock mux's core-side gate off, which hid the APB tree behind it:
# the gate then sat at a leaf of the top's tree, and in test mode the APB
# registers were clocked 250 ps after the top's.
unset_case_analysis [get_pins {u_tap.test_mode$*/QN}]
unset_case_analysis [get_pins {u_test_control.u_apb_clock_mux.u_gate1.u_icg/GCLK}]
set depths [tree_nets $roots]

# Spend no skew on timing in any tree. With skew on purpose the tree builder
# delayed whole groups by up to 240 ps for the paths from the partitions.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -useful_skew 0 -may_skew 0]

# Build the trees behind clock gates first, the deepest first, so that each
# tree above waits for the time behind its gates. Built all at once, the
# branches behind the gates came up to 280 ps later than the rest.
set deepest [tcl::mathfunc::max {*}[dict values $depths]]
# The APB mux's tree is built alone: built with the top's gated trees, it was
# balanced against the latest of them and took 280 ps, six buffers deep.
for {set depth $deepest} {$depth > 0} {incr depth -1} {
    set nets [dict keys [dict filter $depths value $depth]]
    set apb_nets [lsearch -all -inline -glob $nets $apb_mux.*]
    set nets [lsearch -all -inline -not -glob $nets $apb_mux.*]
    foreach net $apb_nets {
        puts "cts_pre.tcl: tree on $net alone, behind $depth clock gates"
        clock_tree_synthesis -clk_nets [list $net] {*}$::env(CTS_ARGS)
    }
    if {[llength $nets]} {
        puts "cts_pre.tcl: trees on [llength $nets] nets behind $depth clock gates"
        clock_tree_synthesis -clk_nets $nets {*}$::env(CTS_ARGS)
    }
}

# Build the lockups' trees on their own and early. Left to wait for the
# other trees, they came 280 ps after the partition pins, and a lockup's half
# cycle into a partition's chain missed setup.
set lockup_nets [lsearch -all -inline [dict keys $depths] clock_lockup*]
if {[llength $lockup_nets]} {
    puts "cts_pre.tcl: trees on [llength $lockup_nets] lockup nets, not held back for the others"
    clock_tree_synthesis -clk_nets $lockup_nets -no_tree_balance {*}$::env(CTS_ARGS)
}
set nets [dict keys [dict filter $depths value 0]]
set nets [lmap net $nets { expr {$net in $lockup_nets ? [continue] : $net} }]
puts "cts_pre.tcl: trees on [llength $nets] nets ahead of the clock gates, one at a time: $nets"

# Build each of these trees alone. Built together, each was delayed to the
# latest of them, the column muxes' scan trees, by a string of 7 buffers.
foreach net $nets {
    clock_tree_synthesis -clk_nets [list $net] -no_tree_balance {*}$::env(CTS_ARGS)
}

# The stock step then builds nothing new: it keeps the trees and makes the
# clocks propagated. cts_post.tcl delays each group to the partitions.
set ::env(CTS_ARGS) [concat -keep_tree $::env(CTS_ARGS)]
