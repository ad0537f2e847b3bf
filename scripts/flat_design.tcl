# Flat design of both levels at one corner

# Count checks as they pass or fail
set passed 0
set failed 0
proc check {ok message} {
    global passed failed script
    if {$ok} {
        incr passed
        puts "$script: pass  $message"
    } else {
        incr failed
        puts "$script: FAIL  $message"
    }
}

# Print the closing count and leave with the verdict
proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0 ? 1 : 0}]
}

# Write a figure to the console and the summary
proc figure {name value} {
    global script summary
    puts "$script: $name $value"
    puts $summary [format "%-36s %s" $name $value]
}

# Read a variable the make target sets
proc setting {name} {
    global env
    if {![info exists env($name)]} {
        error "$name is not set"
    }
    return $env($name)
}

# Early and late arrival, in ps, of a rising edge at a pin from one clock
proc rise_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
        return {}
    }
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {[lindex $tag 3] eq $clock && [lindex $tag 4] eq "^" && [lindex $tag 5] eq "(clock"} {
                dict lappend times $side [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![dict exists $times min] || ![dict exists $times max]} {
        return {}
    }
    list [tcl::mathfunc::min {*}[dict get $times min]] [tcl::mathfunc::max {*}[dict get $times max]]
}

# Clock pins of the edge-triggered registers, memories left out. The
# timer sorts registers by the sense of their clock structurally, so those
# behind the inverted phase of a column mux would be missed by -rise_clock.
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![string match fake* [get_property [$pin instance] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set report_base [setting FLAT_REPORT]
file mkdir [file dirname $report_base]
set summary [open $report_base.txt w]
puts "$script: $mode mode at $corner"
figure mode $mode
figure corner $corner

# Read the corner's cells and memories. The kit's clock gates time the
# falling edge at GCLK by two arcs conditioned on ENA and SE, beside one
# unconditioned rising arc. Where the mode holds ENA constant, this timer
# drops the rising arc together with the enabled conditional one, and
# clk_core stops at every column mux. The gates are therefore read from a
# copy without those conditions, which keeps both edges and times the fall
# by the worse of its two arcs.
suppress_msg 1212
set gate_conditions [list {when : "(ENA) + (!ENA * SE)";} {} {when : "(!ENA * !SE)";} {}]
foreach lib [setting FLAT_LIBS] {
    if {![file exists $lib]} {
        error "Liberty file $lib is missing"
    }
    if {![string match *_SEQ_* [file tail $lib]]} {
        read_liberty $lib
        continue
    }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set copy $report_base.[file tail $lib]
    set stream [open $copy w]
    puts -nonewline $stream [string map $gate_conditions $text]
    close $stream
    read_liberty $copy
    file delete $copy
}

# Link the top over the partition's netlist
set part_netlist [setting FLAT_PART_NETLIST]
set top_netlist [setting FLAT_TOP_NETLIST]
foreach netlist [list $part_netlist $top_netlist] {
    if {![file exists $netlist]} {
        error "netlist $netlist is missing"
    }
    puts "$script: reading $netlist"
    read_verilog $netlist
}
link_design ammonite_mcc
set partitions [lsort [lmap cell [get_cells -filter "ref_name == mcc_part"] { get_full_name $cell }]]
check [expr {[llength $partitions] == 8}] "[llength $partitions] partition copies linked flat, 8 expected"
figure top_netlist $top_netlist
figure partition_netlist $part_netlist

# Annotate each partition copy by its path
set part_spef [setting FLAT_PART_SPEF]
if {[file exists $part_spef]} {
    foreach partition $partitions {
        puts "$script: reading $part_spef into $partition"
        read_spef -path $partition $part_spef
    }
    figure partition_parasitics $part_spef
} else {
    check 0 "partition parasitics $part_spef missing"
}

# Annotate the top. Before the top is routed it has no SPEF, and the run
# then counts as failed, since the top's wires carry no load.
set top_spef [setting FLAT_TOP_SPEF]
if {$top_spef eq ""} {
    check 0 "top parasitics: none given, the top's wires are timed without load"
    figure top_parasitics none
} elseif {[file exists $top_spef]} {
    puts "$script: reading $top_spef"
    read_spef $top_spef
    figure top_parasitics $top_spef
} else {
    check 0 "top parasitics $top_spef missing"
}

# Count the loaded nets that no SPEF annotates. Unused adder outputs drive
# nets with no load and are left out.
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    error "no unannotated driver count in the annotation report"
}
set missing {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "unparsed line in the annotation report: $line"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
if {[regexp {Found (\d+) partially unannotated drivers} $text -> partial] && $partial > 0} {
    lappend missing "$partial partially annotated"
}
set inner [lsearch -all -inline -glob $missing u_part*/*]
set outer [lsearch -all -inline -not -glob $missing u_part*/*]
figure unannotated_partition_drivers [llength $inner]
figure unannotated_top_drivers [llength $outer]
foreach {level names} [list partition $inner top $outer] {
    set shown [lrange $names 0 4]
    check [expr {![llength $names]}] \
        "every loaded $level net annotated ([llength $names] not[expr {[llength $shown] ? ", first $shown" : ""}])"
}

# Read the mode's constraints with port budgets from the built tree
set ::clock_tree_built 1
set sdc constraints/ammonite_mcc.$mode.sdc
puts "$script: reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]

# The partition's constraints widen the memories' checks by their 10%
# derate. The top's constraints never reach those pins, so the flat run
# restores it.
set memories [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x64}]
if {[llength $memories]} {
    set_timing_derate -early 1.10 -cell_check $memories
    set_timing_derate -late 1.10 -cell_check $memories
}

# Bring every arrival up to date before they are read pin by pin
sta::worst_slack -max
