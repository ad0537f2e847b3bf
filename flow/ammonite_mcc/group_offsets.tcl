# Clock offsets of the top's register groups at one corner

# Each group's registers are timed against the reference register that the
# port budgets count from, chosen as sign-off's constraints choose it. A
# group's offset is its registers' mean arrival, midway between early and
# late, less the reference's, and the report adds the port registers' worst
# early against the reference's late (setup side) and worst late against its
# early (hold side).
foreach lib $env(OFFSETS_LIBS) {
    read_liberty $lib
}
read_db $env(OFFSETS_DB)
if {$env(OFFSETS_SPEF) ne ""} {
    read_spef $env(OFFSETS_SPEF)
} else {
    source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/ammonite_mcc.func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    list $early $late
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Find the reference register of the core clock's port budgets
set at [lsearch -exact $::core_outside -reference_pin]
if {$at < 0} {
    error "group_offsets.tcl: the constraints chose no reference register for clk_core"
}
set reference [lindex $::core_outside [expr {$at + 1}]]
lassign [arrival $reference] reference_early reference_late
set reference_mid [expr {($reference_early + $reference_late) / 2.0}]

# Collect each group's register clock pins behind its net
proc group_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend sinks $inst
            }
        }
    }
    return $sinks
}

# Port registers: the stage of every in_ and coef_ port
source flow/ammonite_mcc/port_stage.tcl
set port_registers {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(in_|coef_|pilot_)} [$bterm getName]]} {
        foreach inst [port_stage $bterm] {
            if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                dict set port_registers [$inst getName] [$bterm getName]
            }
        }
    }
}

set out [open $env(OFFSETS_REPORT) w]
puts $out [format "corner %s reference %s early %.1f late %.1f ps" $env(OFFSETS_CORNER) \
    [get_full_name $reference] $reference_early $reference_late]
puts $out [format "%-28s %5s %9s %5s %12s %12s" group regs "mid ps" ports "setup side" "hold side"]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {![regexp {^clock_(group_[a-z]+_[0-9_]+|scan[0-3])$} [$net getName]]} {
        continue
    }
    set mids {}
    set setup_side {}
    set hold_side {}
    foreach inst [group_sinks $net] {
        set found [arrival [get_pins [$inst getName]/CLK]]
        if {![llength $found]} {
            continue
        }
        lassign $found early late
        lappend mids [expr {($early + $late) / 2.0 - $reference_mid}]
        if {[dict exists $port_registers [$inst getName]]} {
            lappend setup_side [expr {$early - $reference_late}]
            lappend hold_side [expr {$late - $reference_early}]
        }
    }
    if {![llength $mids]} {
        continue
    }
    set ports [llength $setup_side]
    puts $out [format "%-28s %5d %9.1f %5d %12s %12s" [$net getName] [llength $mids] [mean $mids] $ports \
        [expr {$ports ? [format %.1f [tcl::mathfunc::min {*}$setup_side]] : "-"}] \
        [expr {$ports ? [format %.1f [tcl::mathfunc::max {*}$hold_side]] : "-"}]]
}
close $out
puts [exec cat $env(OFFSETS_REPORT)]
