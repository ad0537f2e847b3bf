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
# delay dominates each stage there. At 75 um apart on M5 the pins were reached
# in about 440 ps against 330, so the trunk nets keep to M6 and M7 at twice
# the width and spacing, and a repeater drives up to 230 um.
set trunk_master [$db findMaster INVx13_ASAP7_75t_L]
set trunk_step 230.0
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

# The top's own branch has as many stages as a tap's path, over the short way
# from the root to the die's middle, where its mux feeds the top's tree
set net $root_net
for {set stage 1} {$stage <= $tap_stages} {incr stage} {
    set x [expr {$root_x + ($channel_x - $root_x) * $stage / $tap_stages}]
    set net [add_buffer $trunk_master clock_top_$stage $net $x $spine_y]
}
dict set tap_nets top $net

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

# Route the trunk and H-tree wide on M6 and M7. The top's short branch in
# the crowded middle of the spine keeps the usual rule: routed wide there, its
# wires left the detailed router 20 to 40 violations that it did not clear.
create_ndr -name clock_trunk_rule -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_routed {}
foreach name $::trunk_nets {
    if {[regexp {^clock_(scan|lockup|top)} $name]} {
        continue
    }
    assign_ndr -ndr clock_trunk_rule -net $name
    lappend trunk_routed [$block findNet $name]
}
set_net_routing -layers M6-M7 $trunk_routed
puts "cts_pre.tcl: [llength $trunk_routed] trunk nets on M6 and M7 at twice the width"

# Build trees only below the top's mux and on the APB and TAP clocks: on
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
        # script and renames the nets behind them, which keep their inverters
        set driver [$net getFirstOutput]
        set inverted [expr {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]}]
        if {$sinks && !$inverted} {
            dict set found [$net getName] $depth
        }
    }
    return $found
}
set roots [list [$block findNet u_clock_top.clk_out] [[$block findBTerm pclk] getNet] [[$block findBTerm tck] getNet]]
set roots [concat $roots $::scan_clock_nets]

# Free test mode while the trees are built. The functional constraints hold
# the test clock mux's core-side gate off, which hid the APB tree behind it:
# the gate then sat at a leaf of the top's tree, and in test mode the APB
# registers were clocked 250 ps after the top's.
unset_case_analysis [get_pins {u_tap.test_mode$*/QN}]
unset_case_analysis [get_pins {u_test_control.u_apb_clock_mux.u_gate1.u_icg/GCLK}]
set depths [tree_nets $roots]

# Build the trees behind clock gates first, the deepest first, so that each
# tree above waits for the time behind its gates. Built all at once, the
# branches behind the gates came up to 280 ps later than the rest.
set deepest [tcl::mathfunc::max {*}[dict values $depths]]
for {set depth $deepest} {$depth > 0} {incr depth -1} {
    set nets [dict keys [dict filter $depths value $depth]]
    puts "cts_pre.tcl: trees on [llength $nets] nets behind $depth clock gates"
    clock_tree_synthesis -clk_nets $nets {*}$::env(CTS_ARGS)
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
puts "cts_pre.tcl: trees on [llength $nets] nets ahead of the clock gates: $nets"
set ::env(CTS_ARGS) [concat [list -clk_nets $nets] $::env(CTS_ARGS)]
