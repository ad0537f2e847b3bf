# Partition pins on the south edge

# Index of a bus bit
proc bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return 0
}

# Order the ports as the data flow reaches the spine, west to east
set order {}
foreach name {
    bist_start bist_done bist_fail
    rd_req rd_sel rd_addr rd_ready rd_valid rd_data
    ctl_clear ctl_solve ctl_iterations ctl_shift sts_idle sts_solving sts_overflow
    clk_core rst_n test_mode scan_en
    smp_ready smp_valid smp_first smp_half smp_chain smp_data
    ctx_tx_mask ctx_sign_mask
} {
    set bits [lmap port [get_ports $name] { get_name $port }]
    set indexed [lmap bit $bits { list [bit_index $bit] $bit }]
    foreach pair [lsort -integer -index 0 $indexed] {
        lappend order [lindex $pair 1]
    }
}
set unplaced [llength [all_inputs]]
incr unplaced [llength [all_outputs]]
incr unplaced [expr {-[llength $order] - 16}]
if {$unplaced != 0} {
    error "pins.tcl: the order leaves out $unplaced ports"
}

# Find the slots along the edge
set block [ord::get_db_block]
set die [$block getDieArea]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die_left [expr {[$die xMin] * $to_um}]
set die_right [expr {[$die xMax] * $to_um}]
set die_bottom [expr {[$die yMin] * $to_um}]
set chains 8
set slots [expr {[llength $order] + 2 * $chains}]
set margin 2.0
set step [expr {($die_right - $die_left - 2 * $margin) / ($slots - 1)}]

# Reserve a pair of slots for each scan chain, spread evenly along the edge
set reserved {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set centre [expr {int(($chain + 0.5) * $slots / $chains)}]
    dict set reserved [expr {$centre - 1}] scan_in\[$chain\]
    dict set reserved $centre scan_out\[$chain\]
}

# Snap each slot to an M5 track and place the pin there
set track_pitch 0.048
set track_offset 0.012
set next 0
for {set slot 0} {$slot < $slots} {incr slot} {
    if {[dict exists $reserved $slot]} {
        set port [dict get $reserved $slot]
    } else {
        set port [lindex $order $next]
        incr next
    }
    set x [expr {$die_left + $margin + $slot * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $port -layer M5 -location [list $x [expr {$die_bottom + 0.3}]] -pin_size {0.024 0.6}
}
puts "pins.tcl: placed $slots pins on the south edge, [format %.2f $step] um apart"
