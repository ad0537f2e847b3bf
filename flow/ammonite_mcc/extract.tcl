# Parasitics of a routed stage

read_db $env(EXTRACT_DB)
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Write the same parasitics for each corner asked, since the kit has one set of rules
foreach spef $env(EXTRACT_SPEF) {
    write_spef $spef
}
