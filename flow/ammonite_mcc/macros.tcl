# Partition placement

# Channel widths in microns
set west_strip 8.0
set south_strip 12.0
set column_channel 12.0
set spine 20.0

# Origins snap to both the site width and the M5 pitch, so that partition pins
# sit on the top's tracks. Rows of partitions snap to the row height.
set x_grid 0.432
set y_grid 0.270

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_part([0-7])$} [$inst getName] -> index]} {
        dict set partitions $index $inst
    }
}
if {[dict size $partitions] != 8} {
    utl::error FLW 901 "expected partitions u_part0 to u_part7, found [dict size $partitions]"
}
set master [[dict get $partitions 0] getMaster]
set part_width [expr {double([$master getWidth]) / $dbu}]
set part_height [expr {double([$master getHeight]) / $dbu}]
puts "Partition $part_width x $part_height um, die $die_width x $die_height um"

# Check what is left for the east and north strips
set east_strip [expr {$die_width - $west_strip - 4 * $part_width - 3 * $column_channel}]
set north_strip [expr {$die_height - $south_strip - 2 * $part_height - $spine}]
puts [format "East strip %.2f um, north strip %.2f um" $east_strip $north_strip]
if {$east_strip < 6.0 || $north_strip < 6.0} {
    utl::error FLW 902 "the partitions do not fit the die"
}

# Top row faces down, bottom row is mirrored to face up
dict for {index inst} $partitions {
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    set x [expr {$west_strip + $column * ($part_width + $column_channel)}]
    if {$row == 0} {
        set y [expr {$south_strip + $part_height + $spine}]
        set orientation R0
    } else {
        set y $south_strip
        set orientation MX
    }
    set x [expr {round($x / $x_grid) * $x_grid}]
    set y [expr {round($y / $y_grid) * $y_grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Placed %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}
