# Spare cell clusters for metal-only changes

namespace eval spares {
    # One cluster: instance suffix, master and the tie net of each input.
    # Every input sits on the cluster's own tie cells, so that a patch can
    # free a pin by cutting one short stub. The flip-flops hold their clock
    # and scan enable low, so they never toggle and join no chain.
    variable cells {
        flop0  SDFHx1  {CLK lo SE lo SI hi D hi}
        flop1  SDFHx1  {CLK lo SE lo SI hi D hi}
        inv0   INVx2   {A hi}
        inv1   INVx2   {A hi}
        buf0   BUFx2   {A lo}
        nand0  NAND2x1 {A hi B hi}
        nand1  NAND2x1 {A hi B hi}
        nor0   NOR2x1  {A lo B lo}
        nor1   NOR2x1  {A lo B lo}
        aoi0   AOI21x1 {A1 lo A2 lo B lo}
        oai0   OAI21x1 {A1 hi A2 hi B hi}
        xor0   XOR2x1  {A lo B lo}
        tiehi  TIEHIx1 {}
        tielo  TIELOx1 {}
    }
    variable rows {
        {flop0 flop1}
        {inv0 inv1 buf0 nand0 nand1 tiehi}
        {nor0 nor1 aoi0 oai0 xor0 tielo}
    }
    variable flavour _ASAP7_75t_R
}

# Centres of the level's own logic cells, in database units
proc spares::logic_cells {block prefix} {
    set centres {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        if {[string match ${prefix}_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return $centres
}

# Points of a square lattice turned by 45 degrees, whose Manhattan covering
# radius is the pitch
proc spares::lattice {core pitch} {
    set points {}
    set rows [expr {int(([$core yMax] - [$core yMin]) / $pitch) + 1}]
    set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch) + 1}]
    set y0 [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($rows - 1) * $pitch) / 2}]
    set x0 [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2}]
    for {set j 0} {$j < $rows} {incr j} {
        for {set i [expr {$j % 2}]} {$i < $columns} {incr i 2} {
            lappend points [expr {$x0 + $i * $pitch}] [expr {$y0 + $j * $pitch}]
        }
    }
    return $points
}

# Move a lattice point onto the nearest logic cell within half a pitch, so
# that clusters stand in logic rows and never over a block
proc spares::snap {x y centres reach} {
    set best {}
    set best_distance $reach
    foreach {cx cy} $centres {
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $cx $cy]
        }
    }
    return $best
}

# Indices of the cells within the radius of a point
proc spares::covered {x y centres radius} {
    set indices {}
    set index 0
    foreach {cx cy} $centres {
        if {abs($cx - $x) + abs($cy - $y) <= $radius} {
            lappend indices $index
        }
        incr index
    }
    return $indices
}

# Choose cluster sites: lattice points, snapped, picked greedily by the
# uncovered cells they reach, then a site at any cell still out of reach
proc spares::sites {block pitch step} {
    set centres [logic_cells $block $::spares::prefix]
    set candidates {}
    foreach {x y} [lattice [$block getCoreArea] $step] {
        set site [snap $x $y $centres [expr {$step / 2}]]
        if {$site ne {}} {
            lappend candidates $site
        }
    }
    set count [expr {[llength $centres] / 2}]
    set open [dict create]
    for {set index 0} {$index < $count} {incr index} {
        dict set open $index 1
    }
    set reach {}
    foreach site $candidates {
        lappend reach [covered {*}$site $centres $pitch]
    }

    set chosen {}
    while {[dict size $open] > 0} {
        set best -1
        set best_gain 0
        set position 0
        foreach indices $reach {
            set gain 0
            foreach index $indices {
                if {[dict exists $open $index]} {
                    incr gain
                }
            }
            if {$gain > $best_gain} {
                set best_gain $gain
                set best $position
            }
            incr position
        }
        if {$best < 0} {
            break
        }
        lappend chosen [lindex $candidates $best]
        foreach index [lindex $reach $best] {
            dict unset open $index
        }
        set reach [lreplace $reach $best $best {}]
    }
    while {[dict size $open] > 0} {
        set index [lindex [dict keys $open] 0]
        set site [lrange $centres [expr {2 * $index}] [expr {2 * $index + 1}]]
        lappend chosen $site
        foreach index [covered {*}$site $centres $pitch] {
            dict unset open $index
        }
    }
    return $chosen
}

# Build one cluster centred on a site
proc spares::cluster {block number x y} {
    variable cells
    variable rows
    variable flavour
    variable prefix
    set db [ord::get_db]
    set name ${prefix}_$number
    set table [dict create {*}[cluster_table]]

    set nets [dict create]
    foreach level {hi lo} {
        dict set nets $level [odb::dbNet_create $block ${name}_$level]
    }

    set site_width [[lindex [$block getRows] 0] getSpacing]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set top [expr {$y + $row_height * [llength $rows] / 2}]
    foreach row $rows {
        set width 0
        foreach suffix $row {
            set master [$db findMaster [lindex [dict get $table $suffix] 0]$flavour]
            incr width [$master getWidth]
        }
        set left [expr {$x - $width / 2}]
        set left [expr {$left - $left % $site_width}]
        set top [expr {$top - $row_height}]
        foreach suffix $row {
            lassign [dict get $table $suffix] cell pins
            set master [$db findMaster $cell$flavour]
            if {$master eq "NULL"} {
                error "spares.tcl: no cell $cell$flavour"
            }
            set inst [odb::dbInst_create $block $master ${name}_$suffix]
            $inst setLocation $left $top
            $inst setPlacementStatus PLACED
            incr left [$master getWidth]
            foreach {pin level} $pins {
                [$inst findITerm $pin] connect [dict get $nets $level]
            }
            if {$cell eq "TIEHIx1"} {
                [$inst findITerm H] connect [dict get $nets hi]
            } elseif {$cell eq "TIELOx1"} {
                [$inst findITerm L] connect [dict get $nets lo]
            }
            if {![string match SDF* $cell]} {
                $inst setDoNotTouch 1
            }
        }
    }
    dict for {level net} $nets {
        $net setDoNotTouch 1
    }
}

# The cell table as a flat list of suffix and {cell pins}
proc spares::cluster_table {} {
    set table {}
    foreach {suffix cell pins} $::spares::cells {
        lappend table $suffix [list $cell $pins]
    }
    return $table
}

# Insert the clusters: prefix of their names, covering radius and pitch of
# the candidate sites in microns
proc spares::insert {prefix radius step} {
    set ::spares::prefix $prefix
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sites [sites $block [expr {int($radius * $dbu)}] [expr {int($step * $dbu)}]]
    set number 0
    foreach site $sites {
        cluster $block $number {*}$site
        incr number
    }

    # Join the supply pins by the grid's connection rules
    global_connect
    foreach inst [$block getInsts] {
        if {![string match ${prefix}_* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "spares.tcl: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
    set per_cluster [expr {[llength $::spares::cells] / 3}]
    puts "spares.tcl: $number clusters of $per_cluster cells, [expr {$number * $per_cluster}] spare cells,\
        covering radius $radius um"
}
