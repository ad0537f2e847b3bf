# Port registers at their pins, and timing after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Return the registers that a port reaches through buffers and inverters
proc port_registers {net input} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth
        foreach iterm [$net getITerms] {
            if {$input != [$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV)} $master] && $depth < 2} {
                foreach other [$inst getITerms] {
                    if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
                        if {[$other getNet] ne "NULL"} {
                            lappend queue [list [$other getNet] [expr {$depth + 1}]]
                        }
                    }
                }
            }
        }
    }
    lsort -unique $found
}

# Stand each core-clock port register beside its pin, 3 um inside the edge.
# Timed placement drew 148 of the 512 ingress port registers into the spine,
# up to 140 um from their pins, and with the top's registers clocked with the
# partitions the port's budget left too little for that wire.
set inside [expr {int(3.0 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(in_|coef_|pilot_)} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set registers [port_registers $net [expr {[$bterm getIoType] eq "INPUT"}]]
    if {!$found || [llength $registers] != 1} {
        continue
    }
    set register [lindex $registers 0]
    set width [[$register getMaster] getWidth]
    set height [[$register getMaster] getHeight]
    if {$y >= [$die yMax] - $inside} {
        set y [expr {[$die yMax] - $inside - $height}]
        set x [expr {$x - $width / 2}]
    } elseif {$y <= [$die yMin] + $inside} {
        set y [expr {[$die yMin] + $inside}]
        set x [expr {$x - $width / 2}]
    } elseif {$x >= [$die xMax] - $inside} {
        set x [expr {[$die xMax] - $inside - $width}]
        set y [expr {$y - $height / 2}]
    } else {
        set x [expr {[$die xMin] + $inside}]
        set y [expr {$y - $height / 2}]
    }
    $register setLocation $x $y
    incr moved
}
puts "global_place.tcl: $moved port registers moved to their pins"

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
