# Memory placement

# Find the memories by their masters, in the order of their instance names
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set banks {}
set results {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend banks [$inst getName] }
        fakeram_256x64 { lappend results [$inst getName] }
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8 || [llength $results] != 1} {
    error "macros.tcl: found [llength $banks] banks and [llength $results] result memories, not 8 and 1"
}

# Read the core's edges
set core [$block getCoreArea]
set core_left [expr {[$core xMin] * $to_um}]
set core_right [expr {[$core xMax] * $to_um}]
set core_bottom [expr {[$core yMin] * $to_um}]
set core_top [expr {[$core yMax] * $to_um}]

# Place the banks in facing pairs along the north edge, two rows of two pairs.
# Each pair's pins face a channel between its banks that holds both
# accumulators, and the outer backs of the pairs stand flush with the core's
# sides.
set bank_width 8.36
set bank_height 33.6
set channel 25.92
set pair_width [expr {2 * $bank_width + $channel}]
set middle [expr {$core_right - $core_left - 2 * $pair_width}]
if {$middle < 14.0} {
    error "macros.tcl: the gap between the pairs is [format %.2f $middle] um, under the 14 um that rows need for taps"
}

# Keep the memories' M4 pins on the M4 tracks
proc on_track {value} {
    expr {round($value / 0.048) * 0.048}
}

set row_top [on_track [expr {$core_top - $bank_height}]]
if {$row_top + $bank_height > $core_top} {
    set row_top [expr {$row_top - 0.048}]
}
set rows [list $row_top [expr {$row_top - $bank_height}]]
set bank 0
foreach y $rows {
    set west_pair [list $core_left [expr {$core_left + $bank_width + $channel}]]
    set east_pair [list [expr {$core_right - $pair_width}] [expr {$core_right - $bank_width}]]
    foreach pair [list $west_pair $east_pair] {
        lassign $pair west east
        place_macro -macro_name [lindex $banks $bank] -location [list $west $y] -orientation MY
        place_macro -macro_name [lindex $banks [expr {$bank + 1}]] -location [list $east $y] -orientation R0
        incr bank 2
    }
}

# Place the result memory low on the west side, its pins facing east.
# Eight rows under it leave room for the wires from the pins there.
set result_bottom [on_track [expr {$core_bottom + 2.16}]]
if {$result_bottom + 42.0 > [lindex $rows end]} {
    error "macros.tcl: the result memory does not fit under the banks"
}
place_macro -macro_name [lindex $results 0] -location [list $core_left $result_bottom] -orientation MY

# Fix them
foreach name [concat $banks $results] {
    [$block findInst $name] setPlacementStatus FIRM
}
puts "macros.tcl: banks from y [format %.2f [lindex $rows end]], channels [format %.2f $channel] um, middle gap [format %.2f $middle] um"
