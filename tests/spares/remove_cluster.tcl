# Layout with one spare cluster taken out

foreach lef $env(SPARE_LEFS) {
    read_lef $lef
}
read_def $env(SPARE_DEF)
set block [ord::get_db_block]

# Take out the cluster that stands nearest the middle of the core
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set best ""
set best_distance -1
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_tielo$} [$inst getName] -> cluster]} {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $cluster
            set best_distance $distance
        }
    }
}
if {$best eq ""} {
    error "remove_cluster.tcl: no spare cluster in $env(SPARE_DEF)"
}
foreach inst [$block getInsts] {
    if {[string match ${best}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
foreach level {hi lo} {
    odb::dbNet_destroy [$block findNet ${best}_$level]
}
puts "remove_cluster.tcl: took out $best"
write_def $env(SPARE_OUT)
