# Port registers at their pins, and timing after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Free the port stages that the placer kept at their pins, and bring the
# port buffers that it placed to them
source flow/ammonite_mcc/port_stage.tcl
place_port_stages PLACED

# Return a partition pin's x in microns
proc pin_x {inst pin} {
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    if {!$found} {
        error "global_place.tcl: [$inst getName] has no placed pin $pin"
    }
    expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Stand the scan heads, padding flops and tails back in the spine beside the
# partition pins they serve, as the stitch placed them. Timed placement drew
# the heads and tails of three columns to the scan ports at the south edge,
# and each column's scan tree then reached from the spine to the south edge:
# in run r19 it came out 40 ps after the port registers' mean at SS and 47 ps
# at FF, past the port skew limit.
set spine_y [expr {double([[[$block findInst u_part4] getBBox] yMax] + [[[$block findInst u_part0] getBBox] yMin]) / 2}]
set scan_moved 0
foreach inst [$block getInsts] {
    if {![regexp {^scan_(head|pad|tail)_(\d+)(_\d+)?(_tie)?$} [$inst getName] -> kind number extra tie]} {
        continue
    }
    set column [expr {$number / 8}]
    set chain [expr {$number % 8}]
    if {$kind eq "tail"} {
        set x [pin_x [$block findInst u_part[expr {$column + 4}]] scan_out\[$chain\]]
    } else {
        set x [pin_x [$block findInst u_part$column] scan_in\[$chain\]]
    }
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($spine_y - [[$inst getMaster] getHeight] / 2)}]
    incr scan_moved
}
puts "global_place.tcl: $scan_moved scan heads, padding flops, tails and their ties moved to the spine"

report_worst_slack -max -digits 1
report_tns -digits 1
