# Port budgets as numbers in the repair sessions

# The constraints count every port delay from its clock's mean register
# arrival through a reference register (-reference_pin). The layout tool
# credits no common clock path to such a port, so it saw the derates on the
# whole common trunk as hold misses at the ingress inputs, up to 50 ps, and
# padded them. Here each mode is read once for each corner, and each port
# delay counts from the clock's edge plus that corner's mean register
# arrival, early or late as sign-off's reference register counts, measured
# by port_arrivals.tcl on the same layout.
namespace eval ::port_numbers {
    variable means [dict create]
    variable scene ""
    variable allowance [expr {[info exists ::env(PORT_HOLD_ALLOWANCE)] ? $::env(PORT_HOLD_ALLOWANCE) : 0.0}]
    variable coef_hold [expr {[info exists ::env(PORT_COEF_HOLD_ALLOWANCE)] ? $::env(PORT_COEF_HOLD_ALLOWANCE) : 0.0}]
    variable coef_setup [expr {[info exists ::env(PORT_COEF_SETUP_ALLOWANCE)] ? $::env(PORT_COEF_SETUP_ALLOWANCE) : 0.0}]
}

proc ::port_numbers::load {files} {
    variable means
    foreach file $files {
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            if {[llength $line] == 5} {
                lassign $line mode corner clock early late
                dict set means ${mode}_$corner $clock [list $early $late]
            } elseif {[string trim $line] ne ""} {
                error "port_numbers.tcl: cannot read '$line' in $file"
            }
        }
        close $handle
    }
}

proc ::port_numbers::apply {command sign arguments} {
    variable means
    variable scene
    set at [lsearch -exact $arguments -clock]
    if {$at < 0} {
        error "port_numbers.tcl: $command without a clock: $arguments"
    }
    set clock [lindex $arguments [expr {$at + 1}]]
    if {![dict exists $means $scene $clock]} {
        error "port_numbers.tcl: no mean arrival of $clock in $scene"
    }
    set reference [lsearch -exact $arguments -reference_pin]
    if {$reference >= 0} {
        set arguments [lreplace $arguments $reference [expr {$reference + 1}]]
    }

    # The delay is the first word that is no option or option value
    set index 0
    while {[string match -* [lindex $arguments $index]] && ![string is double -strict [lindex $arguments $index]]} {
        incr index [expr {[lindex $arguments $index] eq "-clock" ? 2 : 1}]
    }
    # Sign-off takes the reference register's early arrival for every hold
    # check and its late arrival for every setup check, at inputs and
    # outputs alike. Counting outputs the other way round asked about 100 ps
    # too much of both at SS in run r20, and padded every output port.
    lassign [dict get $means $scene $clock] early late
    # The ingress, APB and scan inputs get the hold allowance: their registers
    # stand where sign-off's reference register shares the least of the tree
    # with them. The APB inputs missed hold by 1.2 ps at FF in capture in run
    # r19 without it. Once the routed repair padded only the ends that missed
    # its margin, sign-off read 4.5 ps at SS in function at scan_in[29] where
    # this session read 8 ps or more, and 1.6 ps in capture, which the repair
    # leaves to sign-off (run r24a).
    variable allowance
    set extra 0.0
    set later 0.0
    set names [lmap port [lindex $arguments end] { get_full_name $port }]
    if {$sign > 0 && [llength $names] && [lsearch -not -regexp $names {^(in_|apb_|scan_in)}] < 0} {
        set extra $allowance
    }

    # coef_ready gets allowances of its own on both sides, where its delays
    # are set apart from the other inputs' (function)
    variable coef_hold
    variable coef_setup
    if {$sign > 0 && $names eq "coef_ready"} {
        set extra $coef_hold
        set later $coef_setup
    }
    if {"-min" in $arguments} {
        set arrival [expr {$early - $extra}]
    } elseif {"-max" in $arguments} {
        set arrival [expr {$late + $later}]
    } else {
        error "port_numbers.tcl: $command with neither -min nor -max: $arguments"
    }
    lset arguments $index [expr {[lindex $arguments $index] + $sign * $arrival}]
    uplevel 2 [list ::port_numbers::$command {*}$arguments]
}

rename ::set_input_delay ::port_numbers::set_input_delay
rename ::set_output_delay ::port_numbers::set_output_delay
proc ::set_input_delay {args} {
    ::port_numbers::apply set_input_delay 1 $args
}
proc ::set_output_delay {args} {
    ::port_numbers::apply set_output_delay -1 $args
}

# Read each mode's constraints once for each corner, as a mode of its own
# with one scene named MODE_CORNER. Read as before the tree, the constraints
# give each port its clock alone, and the numbers are added here.
proc ::port_numbers::read_modes {modes slow_libs fast_libs} {
    variable scene
    foreach mode $modes {
        foreach corner {slow fast} libs [list $slow_libs $fast_libs] {
            set scene ${mode}_$corner
            set_mode $scene
            define_scene $scene -mode $scene -liberty $libs
            set ::clock_tree_built 0
            read_sdc -mode $scene constraints/ammonite_mcc.$mode.sdc
            set ::clock_tree_built 1
            set_mode $scene
            set_propagated_clock [all_clocks]
        }
    }
}
