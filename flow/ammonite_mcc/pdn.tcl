# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# The M9 straps are the supply pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps in the channels, spine and strips; the partitions cut them
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over everything, joining M6 to M8. A whole number of pairs
# repeats with each column of partitions, and one pair runs down the middle
# of each channel. Each rail's straps stand about 2.75 um apart, halfway
# between the other rail's, to keep the partitions' current short on their
# M6 pins. At 5.5 um the M6 pins held half of sign-off's 2.48% drop at burst
# power (runs/excerpts/ir_parts.txt), and at 11 um the drop there reached
# 3.5%. The straps take about half of the M7 tracks, against a quarter.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first [[$block findInst u_part0] getBBox]
set second [[$block findInst u_part1] getBBox]
set column_pitch [expr {double([$second xMin] - [$first xMin]) / $dbu}]
set strap_pitch [format %.3f [expr {$column_pitch / round($column_pitch / 2.75)}]]
set strap_width 0.544
set strap_spacing [format %.3f [expr {$strap_pitch / 2 - $strap_width}]]
set channel_middle [expr {double([$first xMax] + [$second xMin]) / 2 / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_offset [format %.3f [expr {fmod($channel_middle - $strap_width - $strap_spacing / 2 - $core_left, $strap_pitch)}]]
puts "M7 straps every $strap_pitch um from $strap_offset um"
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset

# Mesh fed from the bumps. Each rail's bumps stand 50 um apart, on every
# seventh of its straps, and the other rail's half a pitch on, three straps
# and a half. M8 and M9 are thin and the deck allows them no wider than 2 um,
# with 1 um between wide straps, so each rail has a 2 um strap every
# 7.143 um. With 1.6 um straps every 10 um, most of the 3.4% drop at the
# partitions' burst power lay in M8 and M9.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.571 -pitch 7.143 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.571 -pitch 7.143 -offset 6.0

# Vias. The M6 to M7 and M8 to M9 cuts are spread wider than the default
# arrays, which break the via spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# The top's M7 straps cross each partition's M6 supply pins.
define_pdn_grid -name partitions -macro -cells {mcc_part} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
