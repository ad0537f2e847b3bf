# Repair behind the clock tree

# Time the ports against the tree from here on
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The functional constraints hold scan_en low, and repair leaves a port under
# case analysis unbuffered, so its tree of clock gate enables is built here
repair_design -case_ports

# Repair setup, and hold at both corners with the flow's margin
estimate_parasitics -placement
repair_timing_helper

# Legalise the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
