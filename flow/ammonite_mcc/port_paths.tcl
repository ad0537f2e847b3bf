# Port path lengths

# Each in_, coef_ and pilot_ port is traced to its registers through the
# combinational cells between them. A path's length sums the Manhattan hops
# from the pin through each cell to the register, and the report gives each
# group of ports its worst path, with the path's cells and buffers.
read_db $env(PATHS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set limit $env(PATHS_LIMIT)

# The TAP's test mode flop is held constant in function and opens the port
# gates in test, so its paths to in_ready and coef_valid are no port paths
set static_registers {u_tap.test_mode*}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc hop {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc is_register {inst} {
    expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]}
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Walk forward from an input's net to every register it reaches
proc forward {net place length cells buffers depth} {
    set found {}
    if {$depth > 16} {
        error "port_paths.tcl: [$net getName] passes more than 16 cells before a register"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set here [centre $inst]
        set total [expr {$length + [hop $place $here]}]
        if {[is_register $inst]} {
            lappend found [list $total $cells $buffers [$inst getName]]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[forward [$output getNet] $here $total [expr {$cells + 1}] \
                    [expr {$buffers + [is_buffer $inst]}] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# Walk back from an output's net to every register that drives it
proc backward {net place length cells buffers depth} {
    if {$depth > 16} {
        dict incr ::deep_cones [$net getName]
        return {}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    set here [centre $inst]
    set total [expr {$length + [hop $place $here]}]
    if {[is_register $inst]} {
        foreach pattern $::static_registers {
            if {[string match $pattern [$inst getName]]} {
                return {}
            }
        }
        return [list [list $total $cells $buffers [$inst getName]]]
    }
    set found {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
            lappend found {*}[backward [$input getNet] $here $total [expr {$cells + 1}] \
                [expr {$buffers + [is_buffer $inst]}] [expr {$depth + 1}]]
        }
    }
    return $found
}

# Trace every port. Branches of an output's cone deeper than 16 cells are
# counted and left out.
set rows {}
set ::deep_cones {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(in_|coef_|pilot_)} $name]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] placed x y
    set net [$bterm getNet]
    if {!$placed || $net eq "NULL"} {
        error "port_paths.tcl: $name has no placed pin or no net"
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set paths [forward $net [list $x $y] 0 0 0 0]
    } else {
        set paths [backward $net [list $x $y] 0 0 0 0]
    }
    if {![llength $paths]} {
        error "port_paths.tcl: $name reaches no register"
    }
    set worst [lindex [lsort -real -decreasing -index 0 $paths] 0]
    lassign $worst length cells buffers register
    lappend rows [list $name [expr {$length / $dbu}] $cells $buffers $register]
}

# Group the ports by name and report each group's worst path
set report [open $env(PATHS_REPORT) w]
set detail [open $env(PATHS_REPORT).ports w]
set failed 0
foreach row [lsort -index 0 -dictionary $rows] {
    puts $detail [format "%-16s %8.1f %3d %3d %s" {*}$row]
    regsub {\[\d+\]$} [lindex $row 0] {} group
    dict lappend groups $group $row
}
close $detail
puts $report [format "%-12s %6s %10s %8s %8s %6s %8s  %s" group ports "median um" "> 20 um" "worst um" cells buffers "worst port"]
foreach group [lsort [dict keys $groups]] {
    set members [lsort -real -index 1 [dict get $groups $group]]
    set lengths [lmap row $members {lindex $row 1}]
    set median [lindex $lengths [expr {[llength $lengths] / 2}]]
    set long 0
    foreach length $lengths {
        if {$length > 20.0} {
            incr long
        }
    }
    lassign [lindex $members end] name length cells buffers
    puts $report [format "%-12s %6d %10.1f %8d %8.1f %6d %8d  %s" $group [llength $members] $median $long $length $cells $buffers $name]
    if {$limit ne "none" && $length > $limit} {
        set failed 1
    }
}
puts $report "Paths from [join $::static_registers {, }], held constant in function, are left out."
if {[dict size $::deep_cones]} {
    puts $report "Output cone branches deeper than 16 cells, not traced: [join [dict keys $::deep_cones] {, }]"
}
close $report
puts [exec cat $env(PATHS_REPORT)]
if {$limit eq "none"} {
    puts "port_paths.tcl: no limit given, report only"
} elseif {$failed} {
    error "port_paths.tcl: a port path is longer than $limit um"
}
puts "port_paths.tcl: every port path within $limit um"
