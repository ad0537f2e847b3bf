# Global routing preparation

# Keep repair after global routing from buffering long wires over the
# partitions against noise that no limit asks for
set_signoff_parts -noise_cures 0

# Capacity of the routing layers
# The sequencer and the register file sit in the middle of the spine and send
# the context masks and controls to all eight partitions along it, on the
# horizontal layers alone. With the platform's 25% reserve the global router
# overflowed there by 2,551 tracks, while the detailed router closed the same
# routes without a violation, so the reserve is cut, to nothing on the
# horizontal layers.
set_global_routing_layer_adjustment M2-M7 0.1
foreach layer {M2 M4 M6} {
    set_global_routing_layer_adjustment $layer 0.0
}

# Repair setup on the global routes, but leave hold to the ECO on extracted
# wires. Global-route estimates of the clock nets asked for 7,851 hold
# buffers on 1,950 endpoints, which the extracted layout did not need and
# which then cost 140 ps of setup that the ECO could not win back.
set ::env(HOLD_SLACK_MARGIN) -1000

# Keep a reserve on M2 to M5 where the middle channel crosses the spine, so
# that routes that only pass through go round the crossing's cells
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set left [expr {[[[$block findInst u_part1] getBBox] xMax] * $to_um - 14}]
set right [expr {[[[$block findInst u_part2] getBBox] xMin] * $to_um + 14}]
set bottom [expr {[[[$block findInst u_part5] getBBox] yMax] * $to_um - 12}]
set top [expr {[[[$block findInst u_part1] getBBox] yMin] * $to_um + 12}]
foreach layer {M2 M3 M4 M5} {
    set_global_routing_region_adjustment [list $left $bottom $right $top] -layer $layer -adjustment 0.35
}
