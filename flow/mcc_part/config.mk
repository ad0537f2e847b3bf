# Partition settings for the stock flow, by stage

# Design
export DESIGN_NAME = mcc_part
export PLATFORM = asap7
export SDC_FILE = constraints/mcc_part.func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The platform sets its list after this file, so override it whole, with
# DFFHQx4 added since it has no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Timing at the slow corner
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT

# Netlist into the layout database
export POST_SYNTH_TCL = flow/mcc_part/test_controls.tcl

# Floorplan
export DIE_AREA = 0 0 137.052 130.68
export CORE_AREA = 1.08 1.08 135.972 129.6
export FOOTPRINT_TCL = flow/mcc_part/pins.tcl
export POST_FLOORPLAN_TCL = flow/mcc_part/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/mcc_part/macros.tcl
export TAPCELL_TCL = flow/mcc_part/tapcell.tcl
export PDN_TCL = flow/mcc_part/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/mcc_part/scan_stitch.tcl

# Spare clusters on a lattice of 26 um, placed once the logic is legalised,
# so that every logic cell lies within 26 um of one. The limit is 30 um on
# the final layout, and the rest is left for the tree's and repair's cells.
export PRE_DETAIL_PLACE_TCL = flow/mcc_part/detail_place_pre.tcl
export SPARE_RADIUS = 26
export SPARE_STEP = 26

# Clock tree from LVT buffers, with the memories hung on the register tree
# and the constraints read again once it stands
export PRE_CTS_TCL = flow/mcc_part/cts_pre.tcl
export POST_CTS_TCL = flow/mcc_part/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -max_skew 30 -max_slew 50 -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Repair after the tree and after global routing keeps 15 ps of hold in hand,
# since flat timing at the top reads hold inside a partition a few ps worse
export HOLD_SLACK_MARGIN = 15

# Global routing
export PRE_GLOBAL_ROUTE_TCL = flow/mcc_part/grt_pre.tcl

# GDS merge, which the register files have no layout for
export GDS_ALLOW_EMPTY = fake.*
