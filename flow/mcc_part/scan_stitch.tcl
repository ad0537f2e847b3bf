# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set chains 8

# Place once, to learn where the flip-flops go
global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Collect the scan flip-flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {[$box xCenter] * $to_um}] [expr {[$box yCenter] * $to_um}] $inst]
    }
}
set count [llength $flops]
if {$count < $chains} {
    error "scan_stitch.tcl: $count scan flip-flops for $chains chains"
}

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

# Cut the die into upright strips of equal count, one chain a strip
set flops [lsort -real -index 0 $flops]
set base [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [strip_order [lrange $flops $start [expr {$start + $size - 1}]]]
    incr start $size

    # Feed the first flip-flop from scan_in
    set in_port [$block findBTerm scan_in\[$chain\]]
    set from [$in_port getNet]
    if {$from eq "NULL"} {
        set from [odb::dbNet_create $block scan_in\[$chain\]]
        $in_port connect $from
    }

    # Link each flip-flop's QN to the next one's SI
    foreach member $members {
        set inst [lindex $member 2]
        [$inst findITerm SI] connect $from
        set from [[$inst findITerm QN] getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $from
        }
    }

    # End in a lockup latch on the last flip-flop's clock, open while it is low
    set last [lindex $members end 2]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
    [$lockup findITerm D] connect $from
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    $lockup setLocation {*}[$last getLocation]
    $lockup setPlacementStatus PLACED

    # Drive scan_out from the latch, in place of the tie that the netlist had
    set out_port [$block findBTerm scan_out\[$chain\]]
    set tied [$out_port getNet]
    $out_port disconnect
    set to [odb::dbNet_create $block scan_chain_out_$chain]
    $out_port connect $to
    [$lockup findITerm Q] connect $to
    remove_unloaded $tied
    puts "scan_stitch.tcl: chain $chain has $size flip-flops"
}

global_connect
