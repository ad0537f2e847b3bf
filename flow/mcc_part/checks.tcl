# Checks that stop the flow

# Report a failure and go on
set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "checks.tcl: FAIL $message"
}

# Load the stage
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $env(CHECK_DB)
set block [ord::get_db_block]
puts "checks.tcl: [$block getName] from $env(CHECK_DB) under $env(CHECK_SDC)"

# Read the constraints with queries that refuse to match nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query plain_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [plain_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_sdc $env(CHECK_SDC)} message]} {
    fail "constraints: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename plain_$query $query
}

# Check that every endpoint is timed, every register clocked and no loop left.
# Before placement the scan inputs are still open, since the chains are
# stitched by location. The spare flip-flops' clocks sit on their cluster's
# tie-low cell.
set report $env(CHECK_REPORT)
file mkdir $report
check_setup -verbose > $report/check_setup.txt
set stream [open $report/check_setup.txt]
set gaps {}
set heading ""
set open_scan 0
set spare_clocks 0
foreach line [split [read $stream] \n] {
    set item [string trim $line]
    if {$item eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $item]} {
        continue
    }
    if {[regexp {^Warning: (.*)$} $item -> heading]} {
        dict set gaps $heading {}
        continue
    }
    set iterm [$block findITerm $item]
    if {!$env(CHECK_PLACED) && [string match */SI $item]} {
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            incr open_scan
            continue
        }
    }
    if {[string match "*unclocked register*" $heading] && [regexp {^(spare_\d+)_flop\d+/CLK$} $item -> cluster]} {
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "${cluster}_lo"} {
            incr spare_clocks
            continue
        }
    }
    dict lappend gaps $heading $item
}
close $stream
dict for {heading items} $gaps {
    if {[llength $items] || ![string match "*unclocked register*" $heading]} {
        fail "constraints leave gaps, see $report/check_setup.txt: $heading\n[join [lrange $items 0 20] \n]"
    }
}
puts "checks.tcl: $spare_clocks spare flip-flop clocks held by tie cells"
puts "checks.tcl: $open_scan scan inputs wait for their chains"

# Check that the macros are fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name reaches outside the core"
    }
    foreach {other other_box} $macros {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and $other overlap"
        }
    }
    lappend macros $name $box
}
puts "checks.tcl: [expr {[llength $macros] / 2}] macros"

# Check that every supply pin is on a supply net of its kind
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
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid of $net: $message"
    }
}

# Check the cell placement once cells are placed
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
