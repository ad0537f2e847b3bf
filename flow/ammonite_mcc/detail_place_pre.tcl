# Spare clusters beside the legalised logic

# Legalise first, so that sites follow the rows that the logic will keep
detailed_placement
source flow/spares.tcl
spares::insert spare $::env(SPARE_RADIUS) $::env(SPARE_STEP)
