# Constraints of one mode as read on a final layout

foreach lib $env(SDC_LIBS) {
    read_liberty $lib
}
read_db $env(SDC_DB)
read_spef $env(SDC_SPEF)

# Read the mode against the built tree, so that the port budgets resolve
# to this layout's reference registers and the file reads without the helper
set ::clock_tree_built 1
read_sdc $env(SDC_MODE)
set_propagated_clock [all_clocks]

write_sdc -map_hpins $env(SDC_OUT)
puts "mode_sdc.tcl: wrote $env(SDC_OUT) from $env(SDC_MODE)"
