# Abstract and timing view of the routed top at one corner

foreach lib $env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $env(VIEW_DB)
read_spef $env(VIEW_SPEF)

# Read the constraints against the built tree, without the port drivers
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Zero the clocks' source latency, which the model would count into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $env(VIEW_LIB)]] $env(VIEW_LIB)
puts "views.tcl: wrote $env(VIEW_LIB)"

if {[info exists env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF)
    puts "views.tcl: wrote $env(VIEW_LEF)"
}
