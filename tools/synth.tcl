# Synthesis of one level

# Read the words
array set setting {blackboxes {} resets {} threads 6}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
        error "synth.tcl: '$word' is not name=value"
    }
    set setting($name) $value
}
foreach name {top files libs sdc out} {
    if {![info exists setting($name)]} {
        error "synth.tcl: $name= is missing"
    }
}
set top $setting(top)
set out $setting(out)
file mkdir $out
set_thread_count $setting(threads)
puts "synth.tcl: $top from $setting(files) under $setting(sdc), into $out"

# Read the cells in the order given, macros last, since the first sets the units
foreach lib $setting(libs) {
    read_liberty $lib
}

# Keep the platform's bars, and bar the Q flip-flops, which have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Read the sources
set sources {}
set list [open $setting(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}
close $list
set read_options {}
foreach box $setting(blackboxes) {
    lappend read_options -blackbox $box
}
read_rtl -top $top {*}$read_options {*}$sources
if {[llength $setting(resets)]} {
    set_reset_inputs $setting(resets)
}

# Keep registers as written, so that equivalence and scan see them all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $setting(sdc)

# Build
synthesize -stages $out/stages

# Write netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt

# Count cells by kind
array set count {macros 0 registers 0 latches 0 clock_gates 0 logic 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr count(macros)
    } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        incr count(registers)
    } elseif {[string match DHL* $master] || [string match DLL* $master]} {
        incr count(latches)
    } elseif {[string match ICG* $master]} {
        incr count(clock_gates)
    } else {
        incr count(logic)
    }
}
set standard [expr {$count(registers) + $count(latches) + $count(clock_gates) + $count(logic)}]
set counts [open $out/cells.txt w]
puts $counts "logic_cells $count(logic)"
puts $counts "registers $count(registers)"
puts $counts "latches $count(latches)"
puts $counts "clock_gates $count(clock_gates)"
puts $counts "standard_cells $standard"
puts $counts "macros $count(macros)"
puts $counts "all_cells [expr {$standard + $count(macros)}]"
close $counts
puts "synth.tcl: $standard standard cells ($count(logic) logic, $count(registers) registers), $count(macros) macros"
