# Abstract and timing view of the placed partition at one corner

foreach lib $env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $env(VIEW_DB)
read_sdc $env(VIEW_SDC)

# Free the test controls, since the top also times scan through this view
source flow/mcc_part/test_controls.tcl

source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Zero the clock's source latency, which the model would count into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $env(VIEW_LIB)]] $env(VIEW_LIB)
if {[info exists env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF)
}
puts "views.tcl: wrote $env(VIEW_LIB)"
