# Port stage beside the pins

# Return the cells of a port's stage: from an input pin along nets of one
# load, or back from an output pin through its drivers, up to and with the
# first register. Logic that a net of several loads or a gate of several
# inputs leads to stays where placement puts it.
proc port_stage {bterm} {
    set net [$bterm getNet]
    set cells {}
    if {$net eq "NULL"} {
        return {}
    }
    for {set depth 0} {$depth < 12} {incr depth} {
        if {[$bterm getIoType] eq "INPUT"} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} {
                break
            }
            set inst [[lindex $loads 0] getInst]
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] in {FIXED COVER LOCKED}} {
            break
        }
        lappend cells $inst
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
            break
        }
        set next {}
        foreach iterm [$inst getITerms] {
            set signal [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
            if {$signal && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend next [$iterm getNet]
            }
        }
        if {[llength $next] != 1 || ([$bterm getIoType] ne "INPUT" && ![regexp {^(BUF|INV|HB)} [$master getName]])} {
            break
        }
        set net [lindex $next 0]
    }
    return $cells
}

# Stand each in_, coef_ and pilot_ port's stage 3 um inside the edge beside
# its pin, and hold or free it for the placer. Timed placement drew the input
# buffers towards where the registers first stood, up to 170 um into the spine,
# and later repair strung its buffers along that detour. Buffers are left out
# while held, since the placer removes and inserts them.
# The synchronizers that close the ingress and coefficient ports at a reset
# stand beside the ports' outputs, as the reset's design asks. Left to the
# placer, the coefficient port's stood beside the other synchronizers near
# the south edge, and its path to coef_valid ran 695 um through 13 buffers.
# in_ready's register sits behind the closing gate, which the stage walk
# stops at, so it is named too; left free it stood 100 um into the spine.
set ::port_resets {
    coef_valid {u_test_control.u_coefficient_reset.*}
    in_ready {u_test_control.u_ingress_reset.* u_ingress.ready_register*}
}

proc place_port_stages {status} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set inside [expr {int(3.0 * $dbu)}]
    set moved 0
    set ports 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^(in_|coef_|pilot_)} [$bterm getName]]} {
            continue
        }
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} {
            error "port_stage.tcl: [$bterm getName] has no placed pin"
        }
        set cells [port_stage $bterm]
        if {[dict exists $::port_resets [$bterm getName]]} {
            set names [lmap inst [$block getInsts] {$inst getName}]
            foreach pattern [dict get $::port_resets [$bterm getName]] {
                set found [lsearch -all -inline -glob $names $pattern]
                if {![llength $found]} {
                    error "port_stage.tcl: no instance matches $pattern"
                }
                lappend cells {*}[lmap name $found {$block findInst $name}]
            }
        }
        foreach inst $cells {
            if {$status eq "FIRM" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            if {$y >= [$die yMax] - $inside} {
                set spot [list [expr {$x - $width / 2}] [expr {[$die yMax] - $inside - $height}]]
            } elseif {$y <= [$die yMin] + $inside} {
                set spot [list [expr {$x - $width / 2}] [expr {[$die yMin] + $inside}]]
            } elseif {$x >= [$die xMax] - $inside} {
                set spot [list [expr {[$die xMax] - $inside - $width}] [expr {$y - $height / 2}]]
            } else {
                set spot [list [expr {[$die xMin] + $inside}] [expr {$y - $height / 2}]]
            }
            $inst setPlacementStatus PLACED
            $inst setLocation {*}$spot
            $inst setPlacementStatus $status
            incr moved
        }
        incr ports
    }
    puts "port_stage.tcl: $moved cells of $ports port stages beside their pins, $status"
}
