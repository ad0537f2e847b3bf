# Gate-level test checks of the final netlists

include tools/tools.mk

.PHONY: own_sims scan_shift_sim scan_shift_sim_top reset_xcheck mbist_netlist_sim column_clock_sim own_sdf_sim \
        scan_sequence_sim

PART_SIM_NETLIST ?= build/mcc_part/final/mcc_part.v
TOP_SIM_NETLIST ?= build/ammonite_mcc/final/ammonite_mcc.v
OWN_SIMS = build/own_sims
SIM_ENV = SIMULATE="$(SIMULATE)" SIM_THREADS=$(SIM_THREADS)

own_sims: scan_shift_sim scan_shift_sim_top reset_xcheck mbist_netlist_sim column_clock_sim own_sdf_sim top_scan_check \
          scan_sequence_sim

# Scan chains of the partition and of the chip
scan_shift_sim:
	$(SIM_ENV) python3 scripts/scan_shift_sim.py --top mcc_part --netlist $(PART_SIM_NETLIST) \
	    --build $(OWN_SIMS)/scan_shift

scan_shift_sim_top:
	$(SIM_ENV) python3 scripts/scan_shift_sim.py --top ammonite_mcc --netlist $(TOP_SIM_NETLIST) \
	    --part-netlist $(PART_SIM_NETLIST) --build $(OWN_SIMS)/scan_shift_top

# Control outputs after the shortest resets
reset_xcheck:
	$(SIM_ENV) python3 scripts/reset_xcheck.py --top-netlist $(TOP_SIM_NETLIST) \
	    --part-netlist $(PART_SIM_NETLIST) --build $(OWN_SIMS)/reset_xcheck

# March C- over every macro, alone and through the TAP
mbist_netlist_sim:
	$(SIM_ENV) python3 scripts/mbist_netlist_sim.py --top-netlist $(TOP_SIM_NETLIST) \
	    --part-netlist $(PART_SIM_NETLIST) --build $(OWN_SIMS)/mbist

# Column clock muxes through shift, capture and shift
column_clock_sim:
	$(SIM_ENV) python3 scripts/column_clock_sim.py --build $(OWN_SIMS)/column_clock

# Test clock path of the final top through shift, capture and shift, timed by
# the SDF of its slow and fast corners
SDF_SIM = $(OWN_SIMS)/test_clock_sdf
SDF_CORNERS = ss ff
SDF_TOP_DB ?= build/ammonite_mcc/final/ammonite_mcc.odb
SDF_TOP_SPEF_DIR ?= build/ammonite_mcc/final
SDF_TOP_SPEF = $(SDF_TOP_SPEF_DIR)/ammonite_mcc_$(1).spef
own_sdf_sim: $(foreach corner,$(SDF_CORNERS),$(SDF_SIM)/$(corner).sdf)
	$(SIM_ENV) python3 scripts/test_clock_sdf_sim.py --netlist $(TOP_SIM_NETLIST) --part-netlist $(PART_SIM_NETLIST) \
	    --sdf $(foreach corner,$(SDF_CORNERS),$(corner)=$(SDF_SIM)/$(corner).sdf) --build $(SDF_SIM)

$(SDF_SIM)/%.sdf: THREADS = 4
$(SDF_SIM)/%.sdf: scripts/test_clock_sdf.tcl FORCE
	@mkdir -p $(@D)
	rm -f $@
	SDF_LIBS="$(call own_libs,$(call own_upper,$*),R L SL) $(PART_VIEWS)/mcc_part_$*.lib" SDF_DB=$(SDF_TOP_DB) \
	    SDF_SPEF=$(call SDF_TOP_SPEF,$*) SDF_FILE=$@ $(LAYOUT) scripts/test_clock_sdf.tcl 2>&1 | tee $(SDF_SIM)/$*_sdf.log

# Load, capture and unload of every chip chain on the top and partition
# netlists, timed by their own SDF at the slow and fast corners, against the
# untimed run of the same netlists
SEQUENCE_SIM = $(OWN_SIMS)/scan_sequence
PART_SDF_DB ?= build/mcc_part/final/mcc_part.odb
PART_SDF_SPEF_DIR ?= build/mcc_part/final
PART_SDF_SPEF = $(PART_SDF_SPEF_DIR)/mcc_part_$(1).spef
scan_sequence_sim: $(foreach corner,$(SDF_CORNERS),$(SDF_SIM)/$(corner).sdf $(SEQUENCE_SIM)/mcc_part_$(corner).sdf)
	$(SIM_ENV) python3 scripts/scan_sequence_sim.py --netlist $(TOP_SIM_NETLIST) --part-netlist $(PART_SIM_NETLIST) \
	    --sdf $(foreach corner,$(SDF_CORNERS),$(corner)=$(SDF_SIM)/$(corner).sdf) \
	    --part-sdf $(foreach corner,$(SDF_CORNERS),$(corner)=$(SEQUENCE_SIM)/mcc_part_$(corner).sdf) --build $(SEQUENCE_SIM)

$(SEQUENCE_SIM)/mcc_part_%.sdf: THREADS = 4
$(SEQUENCE_SIM)/mcc_part_%.sdf: scripts/test_clock_sdf.tcl FORCE
	@mkdir -p $(@D)
	rm -f $@
	SDF_LIBS="$(call own_libs,$(call own_upper,$*),R L)" SDF_DB=$(PART_SDF_DB) \
	    SDF_SPEF=$(call PART_SDF_SPEF,$*) SDF_FILE=$@ $(LAYOUT) scripts/test_clock_sdf.tcl 2>&1 | tee $(SEQUENCE_SIM)/mcc_part_$*_sdf.log

# Chip scan chains of the placed top
.PHONY: top_scan_check
top_scan_check:
	CHECK_DB=build/ammonite_mcc/place/ammonite_mcc.odb \
	    CHECK_PART_LENGTHS="1050 1050 1049 1049 1049 1049 1049 1049" \
	    $(LAYOUT) scripts/check_top_scan.tcl

# Port paths of the final top: the longest path from each in_, coef_ and
# pilot_ pin through its stage to a register. The coefficient pins span 124 um
# of the east edge, and the output stage's shared controls (coef_ready's
# registers and clock gate) serve all of them, so no port path needs more than
# 140 um; the single-register ports stand within a few microns.
TOP_PORT_PATH_LIMIT = 140
.PHONY: top_port_paths
top_port_paths:
	mkdir -p build/own_timing
	PATHS_DB=build/ammonite_mcc/final/ammonite_mcc.odb PATHS_LIMIT=$(TOP_PORT_PATH_LIMIT) \
	    PATHS_REPORT=build/own_timing/port_paths.txt $(LAYOUT) flow/ammonite_mcc/port_paths.tcl
