# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# Spread pins evenly from start to end along one edge, on the layer's tracks
proc spread_pins {pins edge start end layer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $pins]
    set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
    set pitch 0.048
    set offset 0.012
    set position $start
    foreach pin $pins {
        set track [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
        switch $edge {
            north { set location [list $track [expr {double([$die yMax]) / $dbu}]] }
            south { set location [list $track [expr {double([$die yMin]) / $dbu}]] }
            east { set location [list [expr {double([$die xMax]) / $dbu}] $track] }
            west { set location [list [expr {double([$die xMin]) / $dbu}] $track] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Bus bits from low to high
proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Column spans from the placed partitions of the top row
set column_span {}
foreach column {0 1 2 3} {
    set box [[$block findInst u_part$column] getBBox]
    dict set column_span $column [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

# Ingress lanes above their columns
foreach column {0 1 2 3} {
    lassign [dict get $column_span $column] left right
    set lanes {}
    foreach lane [list $column [expr {$column + 4}] [expr {$column + 8}] [expr {$column + 12}]] {
        lappend lanes {*}[bus_bits in_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
    }
    spread_pins $lanes north [expr {$left + 2.0}] [expr {$right - 2.0}] M5
}

# Ingress handshake at the middle of the north edge
set middle [expr {($die_left + $die_right) / 2}]
spread_pins {in_valid in_first in_ready} north [expr {$middle - 1.0}] [expr {$middle + 1.0}] M5

# Coefficient stream and pilot schedule on the east edge, around the spine
set spine_middle [expr {($die_bottom + $die_top) / 2}]
set coef_pins [concat {coef_valid coef_ready coef_last} [bus_bits coef_data 0 127]]
spread_pins $coef_pins east [expr {$spine_middle - 62.0}] [expr {$spine_middle + 62.0}] M4
set pilot_pins [concat {pilot_strobe pilot_hadamard} [bus_bits pilot_index 0 5]]
spread_pins $pilot_pins east [expr {$spine_middle + 66.0}] [expr {$spine_middle + 72.0}] M4

# Core clock at the southwest corner
spread_pins {clk_core} south 4.0 4.0 M5

# Scan groups below their columns
foreach column {0 1 2 3} {
    lassign [dict get $column_span $column] left right
    set first [expr {8 * $column}]
    set scan_pins [concat [bus_bits scan_in $first [expr {$first + 7}]] [bus_bits scan_out $first [expr {$first + 7}]]]
    set centre [expr {($left + $right) / 2}]
    spread_pins $scan_pins south [expr {$centre - 8.0}] [expr {$centre + 8.0}] M5
}

# TAP below column 0, west of its scan pins
lassign [dict get $column_span 0] left right
spread_pins {trst_n tck tms tdi tdo} south [expr {$left + 10.0}] [expr {$left + 20.0}] M5

# APB inputs below column 1, outputs below column 2
lassign [dict get $column_span 1] left right
set apb_inputs [concat {presetn pclk apb_psel apb_penable apb_pwrite} [bus_bits apb_paddr 0 11] [bus_bits apb_pwdata 0 31]]
spread_pins $apb_inputs south [expr {$left + 4.0}] [expr {$left + 48.0}] M5
lassign [dict get $column_span 2] left right
set apb_outputs [concat {apb_pready apb_pslverr} [bus_bits apb_prdata 0 31]]
spread_pins $apb_outputs south [expr {$left + 4.0}] [expr {$left + 36.0}] M5

# Scan enable at the middle of the south edge, where its tree starts. The
# core reset sits beside it, central to the synchronizers that close the
# north and east ports and to the reset registers of every unit.
spread_pins {scan_en} south $middle $middle M5
spread_pins {rst_n} south [expr {$middle - 2.0}] [expr {$middle - 2.0}] M5

# Every port must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 903 "[llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}
