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

# Turn a SPEF name into the timer's, which keeps an escape only before the
# divider, a bus bracket or another escape
proc spef_to_timer {name} {
    set name [string map {\\\\ \x01} $name]
    regsub -all {\\([^][/])} $name {\1} name
    string map {\x01 \\\\} $name
}

# Read a SPEF's names: its nets the design lacks under the prefix, the
# partition pins its connections name and the ports it names
proc spef_names {path prefix} {
    set map {}
    set absent {}
    set pins {}
    set ports {}
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[string index $line 0] ne "*"} {
            continue
        }
        set words [split $line]
        set key [lindex $words 0]
        if {$key eq "*D_NET"} {
            set name [lindex $words 1]
            if {[dict exists $map $name]} {
                set name [dict get $map $name]
            }
            if {[get_nets -quiet $prefix[spef_to_timer $name]] eq ""} {
                lappend absent $prefix$name
            }
        } elseif {$key eq "*I"} {
            set split [string last : [lindex $words 1]]
            set instance [string range [lindex $words 1] 0 [expr {$split - 1}]]
            if {[dict exists $map $instance]} {
                set instance [dict get $map $instance]
            }
            if {[string match u_part* $instance]} {
                lappend pins $instance/[string range [lindex $words 1] [expr {$split + 1}] end]
            }
        } elseif {$key eq "*P"} {
            lappend ports [lindex $words 1]
        } elseif {[regexp {^\*\d+$} $key]} {
            dict set map $key [lindex $words 1]
        }
    }
    close $stream
    list $absent [lsort -unique $pins] [lsort -unique $ports]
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

# Annotate the top first, then each partition copy by its path. The timer
# adds a boundary net's inner piece to the top's network of that net, but a
# SPEF read at the top replaces every network it names, so a top read last
# would drop the inner pieces. Before the top is routed it has no SPEF, and
# the run then counts as failed, since the top's wires carry no load.
set part_spef [setting FLAT_PART_SPEF]
set top_spef [setting FLAT_TOP_SPEF]
if {$top_spef ne "" && [file exists $top_spef]} {
    puts "$script: reading $top_spef"
    read_spef $top_spef
}
if {[file exists $part_spef]} {
    foreach partition $partitions {
        puts "$script: reading $part_spef into $partition"
        read_spef -path $partition $part_spef
    }
    figure partition_parasitics $part_spef
} else {
    check 0 "partition parasitics $part_spef missing"
}
if {$top_spef eq ""} {
    check 0 "top parasitics: none given, the top's wires are timed without load"
    figure top_parasitics none
} elseif {[file exists $top_spef]} {
    figure top_parasitics $top_spef
} else {
    check 0 "top parasitics $top_spef missing"
}

# Match the names of both SPEFs with the design. Every net of either must be
# found, and every partition pin that one names the other must name too.
if {[file exists $part_spef] && $top_spef ne "" && [file exists $top_spef]} {
    puts "$script: matching SPEF names with the design"
    lassign [spef_names $part_spef [lindex $partitions 0]/] part_absent - part_ports
    lassign [spef_names $top_spef ""] top_absent top_pins -
    set unmatched {}
    foreach partition $partitions {
        foreach port $part_ports {
            if {[lsearch -sorted $top_pins $partition/$port] < 0} {
                lappend unmatched "$partition/$port (top SPEF)"
            }
        }
    }
    foreach pin $top_pins {
        if {[lsearch -sorted $part_ports [file tail $pin]] < 0} {
            lappend unmatched "$pin (partition SPEF)"
        }
    }
    figure boundary_pins_in_top_spef [llength $top_pins]
    figure spef_nets_not_in_design [expr {[llength $part_absent] + [llength $top_absent]}]
    figure boundary_pins_in_one_spef_only [llength $unmatched]
    check [expr {![llength $part_absent]}] \
        "every partition SPEF net found in the design ([llength $part_absent] not[expr {[llength $part_absent] ? ", first [lrange $part_absent 0 4]" : ""}])"
    check [expr {![llength $top_absent]}] \
        "every top SPEF net found in the design ([llength $top_absent] not[expr {[llength $top_absent] ? ", first [lrange $top_absent 0 4]" : ""}])"
    check [expr {![llength $unmatched]}] \
        "every boundary pin named by both SPEFs ([llength $unmatched] not[expr {[llength $unmatched] ? ", first [lrange $unmatched 0 4]" : ""}])"
}

# Count the loaded nets that no SPEF annotates. Unused adder outputs drive
# nets with no load and are left out. A net across the partition boundary is
# one net here but two pieces of parasitics, the top's up to the partition's
# pin and the partition's from its port, and the timer must join them at that
# pin. Where the pieces stay apart, as they do when the top's SPEF is read
# last, about 3,800 drivers are reported as partially annotated and the inner
# pieces' load is dropped.
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text]} {
    error "no unannotated driver count in the annotation report"
}
if {![regexp {Found (\d+) partially unannotated drivers} $text]} {
    error "no partially annotated driver count in the annotation report"
}
set missing {}
set partial {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {[string match "Found * partially unannotated drivers*" $name]} {
        set section partial
        continue
    }
    if {[string match "Found * unannotated drivers*" $name]} {
        set section missing
        continue
    }
    if {$name eq ""} {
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
        lappend $section $name
    }
}
set listing [open $report_base.unannotated.txt w]
foreach name $missing {
    puts $listing "unannotated $name"
}
foreach name $partial {
    puts $listing "partial $name"
}
close $listing
set inner [lsearch -all -inline -glob $missing u_part*/*]
set outer [lsearch -all -inline -not -glob $missing u_part*/*]
figure unannotated_partition_drivers [llength $inner]
figure unannotated_top_drivers [llength $outer]
figure partially_annotated_drivers [llength $partial]
foreach {what names} [list "loaded partition net annotated" $inner "loaded top net annotated" $outer \
                          "driver's parasitics reaching all its loads" $partial] {
    set shown [lrange $names 0 4]
    check [expr {![llength $names]}] \
        "every $what ([llength $names] not[expr {[llength $shown] ? ", first $shown" : ""}])"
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
