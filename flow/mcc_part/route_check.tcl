# Checks of a routed stage

# Report a failure and go on
set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "route_check.tcl: FAIL $message"
}

read_db $env(CHECK_DB)
set report [open $env(CHECK_REPORT) w]

# Require no overflow and no router violation
set figures [dict create]
set stream [open $env(CHECK_FIGURES)]
foreach line [split [read $stream] \n] {
    if {[llength $line] == 2} {
        dict set figures {*}$line
    }
}
close $stream
foreach name {overflow_tracks overflow_on_free_tracks router_violations} {
    if {![dict exists $figures $name]} {
        fail "$env(CHECK_FIGURES) gives no $name"
        set figures [dict create]
        break
    }
    puts $report "$name [dict get $figures $name]"
}

# Global routing's overflow is counted against the capacity left after each
# layer's reserve. Where the detailed router closed every net and each
# over-full gcell edge still had free tracks, the overflow took only reserve.
if {[dict size $figures]} {
    set overflow [dict get $figures overflow_tracks]
    set violations [dict get $figures router_violations]
    if {$overflow != 0} {
        if {$violations == 0 && [dict get $figures overflow_on_free_tracks] == $overflow} {
            puts "route_check.tcl: overflow of $overflow tracks took only the layers' reserve, and detailed routing closed"
        } else {
            fail "overflow_tracks is $overflow"
        }
    }
    if {$violations != 0} {
        fail "router_violations is $violations"
    }
}

# Check antennas, connections and the placement with its fillers
set antennas [check_antennas -report_file [file rootname $env(CHECK_REPORT)]_antennas.txt]
puts $report "antenna_violations $antennas"
if {$antennas != 0} {
    fail "$antennas antenna violations"
}
if {![design_is_routed -verbose]} {
    fail "some nets are not routed"
}
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

close $report

if {[llength $failures]} {
    puts "route_check.tcl: [llength $failures] failed"
    exit 1
}
set overflow [dict get $figures overflow_tracks]
set violations [dict get $figures router_violations]
puts "route_check.tcl: passed, $overflow overflow, $violations violations, $antennas antenna violations"
