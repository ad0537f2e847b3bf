# Synthesis of the top level

# gatesyn cuts paths only at a pin under case analysis and carries no constant
# through logic or clock gates. In the functional mode it would still see the
# core clock through the shift gates of the column clock muxes and the core
# side of the APB clock mux, and the reset bypass of test mode as data. Cut
# these after the constraints are read, as the functional mode does. The clock
# muxes keep their gates as written, so that their outputs keep their names,
# and so do the reset bypasses, so that case analysis on test_mode stops the
# reset pins at their own mux in the layout. Name the bypass cells themselves
# too, since a bypass that synthesis maps anew gets a consensus term, through
# which the reset pin reaches the output whatever test_mode holds.
rename read_sdc read_sdc_as_given
proc read_sdc {args} {
    read_sdc_as_given {*}$args
    puts "synth_top.tcl: cutting the test-mode clock and reset paths"
    set_disable_timing [get_cells {u_clock_*.g_*.u_shift_gate.u_icg}]
    set_disable_timing [get_cells {*u_apb_clock_mux.u_gate1.u_icg}]
    set_false_path -from [get_ports {rst_n presetn trst_n}] -to [all_registers -data_pins]
    set_dont_touch [get_cells {u_clock_col0 u_clock_col1 u_clock_col2 u_clock_col3 u_clock_top *u_apb_clock_mux}]
    set_dont_touch [get_cells {*u_core_reset *u_apb_reset *u_tck_reset}]
    set_dont_touch [get_cells {*u_core_reset.u_bypass_* *u_apb_reset.u_bypass_* *u_tck_reset.u_bypass_*}]

    # Leave rst_n untimed to in_ready and coef_valid as well. The bypass muxes
    # of their two synchronizers have the select tied low, which gatesyn does
    # not carry through an instantiated cell, so it would time rst_n as data
    # through them and aim at that path. The layout's timer carries the tie
    # and times the real path through the synchronizers' clear.
    set_false_path -from [get_ports rst_n] -to [get_ports {in_ready coef_valid}]

    # Aim 75 ps inside the core period of 943 ps, beyond the constraints' 3%.
    # The estimate of the layout missed by up to 200 ps on the coefficient
    # engine, whose ratio unit ends in a 34 by 18 bit product.
    puts "synth_top.tcl: aiming 75 ps inside the clk_core period"
    set_clock_uncertainty -setup [expr {0.03 * 943 + 75}] [get_clocks clk_core]
}

source [file join [file dirname [info script]] synth.tcl]
