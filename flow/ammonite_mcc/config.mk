# ammonite_mcc layout settings

# Design
export DESIGN_NAME = ammonite_mcc
export DESIGN_NICKNAME = ammonite_mcc
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export NUM_CORES = 4

# Partition views, given by the make rules
export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_LIB_SLOW)

# Functional constraints; synthesis hands over its netlist
export SDC_FILE = constraints/ammonite_mcc.func.sdc

# Floorplan
# The die follows the partition's outline: four columns with three 12 um
# channels and 8 um strips at the sides, two rows with a 20 um spine, 12 um
# below and 8 um above, rounded up to whole sites and rows.
PART_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PART_LEF))
DIE_WIDTH := $(shell echo $(PART_SIZE) | awk '{printf "%.3f", 0.054 * int((52 + 4 * $$1) / 0.054 + 1)}')
DIE_HEIGHT := $(shell echo $(PART_SIZE) | awk '{printf "%.3f", 0.27 * int((40 + 2 * $$2) / 0.27 + 1)}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 1.080 1.080 $(shell echo $(DIE_WIDTH) $(DIE_HEIGHT) | awk '{printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08}')
export PRE_FLOORPLAN_TCL = flow/ammonite_mcc/preserve.tcl
export FOOTPRINT_TCL = flow/ammonite_mcc/macros.tcl
export IO_CONSTRAINTS = flow/ammonite_mcc/pins.tcl
export TAPCELL_TCL = flow/ammonite_mcc/tapcell.tcl
export PDN_TCL = flow/ammonite_mcc/pdn.tcl

# Scan flops for the top's own registers after the floorplan
export POST_FLOORPLAN_TCL = flow/ammonite_mcc/scan_swap.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The top's cells fill about a fifth of the channels. At 0.55 they gathered
# where the middle channel meets the spine, around the register file,
# sequencer and crossing, until global routes there reached 130% of what the
# detailed router could fill, on an earlier netlist. At 0.45 the netlist of
# run r25 spread the sequencer out of the full spine into the middle
# channel's mouth, whose vertical tracks then overflowed by 591 and left 1,373
# router violations. At 0.50 the sequencer stays in the spine, and a site of
# padding on each side of every cell in legalisation leaves the pins at the
# crossing room on M2 and M4, where the detailed router otherwise kept 30 to
# 300 violations for ten rounds.
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = flow/ammonite_mcc/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = flow/ammonite_mcc/global_place.tcl

# Spare clusters within 34 um of every logic cell once it is legalised,
# leaving 6 um of the 40 um limit for the tree and repair. The top's logic
# stands in strips narrower than the radius, so sites are taken from a finer
# lattice of 8 um, which spaces them evenly along each strip.
export PRE_DETAIL_PLACE_TCL = flow/ammonite_mcc/detail_place_pre.tcl
export SPARE_RADIUS = 34
export SPARE_STEP = 8

# The 32 chip chains, stitched by location through the partitions' chains,
# whose lengths the stitch balances against
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/ammonite_mcc/scan_stitch.tcl
export PART_CHAIN_LENGTHS = 1050 1050 1049 1049 1049 1049 1049 1049

# Clock tree: a trunk and H-tree of our own to the column muxes, trees below
# the top's mux and on the APB and TAP clocks, and the constraints read
# again once it stands
export PRE_CTS_TCL = flow/ammonite_mcc/cts_pre.tcl
export POST_CTS_TCL = flow/ammonite_mcc/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -max_skew 30 -max_slew 50 -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Repair after the tree and after global routing keeps 10 ps of hold in
# hand; the delay cells that hold repair alone may use come from the make
# rules (TOP_HOLD_CELLS).
export HOLD_SLACK_MARGIN = 10

# Global routing
export PRE_GLOBAL_ROUTE_TCL = flow/ammonite_mcc/grt_pre.tcl

# GDS merge with the partitions' layout, whose register files have none
export ADDITIONAL_GDS = $(PART_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Final report
export PRE_FINAL_REPORT_TCL = flow/ammonite_mcc/final_pre.tcl
