# Delays of a final layout for the timed simulations

set script test_clock_sdf

# Read a variable the make target sets
proc setting {name} {
    global env
    if {![info exists env($name)]} {
        error "$name is not set"
    }
    return $env($name)
}

# Load the corner's cells, the partition's view and the routed top
foreach lib [setting SDF_LIBS] {
    if {![file exists $lib]} {
        error "Liberty file $lib is missing"
    }
    read_liberty $lib
}
set database [setting SDF_DB]
set spef [setting SDF_SPEF]
foreach input [list $database $spef] {
    if {![file exists $input]} {
        error "$input is missing"
    }
}
puts "$script: reading $database"
read_db $database
puts "$script: reading $spef"
read_spef $spef

# Drive the ports as the constraints do. No mode is set, since its constant
# scan_en and test_mode would remove the arcs that the bench switches on and
# off, and no derate is set, so the file holds the corner's own delays.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Write the delays of every cell and wire
set sdf [setting SDF_FILE]
file mkdir [file dirname $sdf]
puts "$script: writing $sdf"
write_sdf -digits 4 -no_timestamp $sdf
puts "$script: done"
