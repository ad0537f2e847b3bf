# Checks that stop the top's flow

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "checks.tcl: FAIL $message"
}

foreach lib $env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $env(CHECK_DB)
set block [ord::get_db_block]
set report $env(CHECK_REPORT)
file mkdir $report
puts "checks.tcl: [$block getName] from $env(CHECK_DB) under $env(CHECK_SDC)"

# Read the constraints with queries that refuse to match nothing
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query plain_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [plain_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}

# Collect the inputs that only a delay bound covers, as the asynchronous resets
rename set_max_delay plain_set_max_delay
set ::bounded_inputs {}
proc set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {$from >= 0 && "-to" ni $args && "-through" ni $args} {
        foreach port [lindex $args [expr {$from + 1}]] {
            lappend ::bounded_inputs [get_full_name $port]
        }
    }
    plain_set_max_delay {*}$args
}
set said ""
if {[catch {with_output_to_variable said {read_sdc $env(CHECK_SDC)}} message]} {
    fail "constraints: $message"
}
rename set_max_delay {}
rename plain_set_max_delay set_max_delay
foreach query $queries {
    rename $query {}
    rename plain_$query $query
}
foreach line [split $said \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "constraints: $line"
    }
}

# Every endpoint timed, every register clocked, no loop. An asynchronous input
# has a delay bound in place of an input delay. Before placement the scan
# inputs are still open, since the chains are stitched by location. The
# spare flip-flops' clocks sit on their cluster's tie-low cell.
check_setup -verbose > $report/check_setup.txt
set stream [open $report/check_setup.txt]
set gaps {}
set listed {}
set heading ""
set open_scan 0
set spare_clocks 0
foreach line [split [read $stream] \n] {
    if {[string trim $line] eq ""} {
        continue
    } elseif {[regexp {^\[(INFO|WARNING) } $line]} {
        puts "checks.tcl: note from check_setup: $line"
    } elseif {[regexp {^Warning: (.*)$} $line -> heading]} {
        dict set gaps $heading {}
        dict set listed $heading 0
    } elseif {[regexp {^\s+(\S+)$} $line -> item] && $heading ne ""} {
        dict incr listed $heading
        if {!$env(CHECK_PLACED) && [string match "*unconstrained endpoints*" $heading] && [string match */SI $item]} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $item]]
            if {[llength $pin] == 1 && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
                incr open_scan
                continue
            }
        }
        if {[string match "*unclocked register*" $heading] && [regexp {^(spare_\d+)_flop\d+/CLK$} $item -> cluster]} {
            set iterm [[ord::get_db_block] findITerm $item]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "${cluster}_lo"} {
                incr spare_clocks
                continue
            }
        }
        if {![string match "*missing set_input_delay*" $heading] || $item ni $::bounded_inputs} {
            dict lappend gaps $heading $item
        }
    } else {
        fail "constraints: unread line of check_setup: $line"
    }
}
close $stream
dict for {heading items} $gaps {
    if {[llength $items] || [dict get $listed $heading] == 0} {
        fail "constraints: $heading [llength $items] left, such as [lrange $items 0 4]"
    }
}
puts "checks.tcl: $spare_clocks spare flip-flop clocks held by tie cells"
puts "checks.tcl: $open_scan scan inputs wait for their chains"

# Partitions fixed, inside the core, on the grid, apart, and facing the spine
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set partitions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name reaches outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[regexp {^u_part([0-7])$} $name -> index]} {
        set expected [expr {$index < 4 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $expected} {
            fail "macro $name is [$inst getOrient], not $expected"
        }
    }
    foreach {other other_box} $partitions {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and $other overlap"
        }
    }
    lappend partitions $name $box
}
if {[llength $partitions] != 16} {
    fail "found [expr {[llength $partitions] / 2}] macros, not the eight partitions"
}
puts "checks.tcl: [expr {[llength $partitions] / 2}] macros"

# Every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        fail "port [$bterm getName] has no place"
    }
}

# Every supply pin on a supply net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr open_supplies] <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "[expr {$open_supplies - 10}] more supply pins are open"
}

# The grid reaches every supply pin. M8 and M9 carry no resistance in the
# platform, which the grid check needs. Before placement the tie cells still
# sit on their loads, so only the grid itself is checked then.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set grid_options [expr {$env(CHECK_PLACED) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options -error_file $report/grid_$net.rpt} message]} {
        fail "grid of $net: $message"
    }
}

# Legal cell placement, once cells are placed
if {$env(CHECK_PLACED)} {
    if {[catch {check_placement -verbose -report_file_name $report/placement.txt} message]} {
        fail "placement: $message"
    }
}

if {[llength $failures]} {
    puts "checks.tcl: [llength $failures] failed"
    exit 1
}
puts "checks.tcl: passed"
