# Gate-level test checks of the final netlists

include tools/tools.mk

.PHONY: own_sims scan_shift_sim scan_shift_sim_top reset_xcheck mbist_netlist_sim column_clock_sim own_sdf_sim

PART_SIM_NETLIST ?= build/mcc_part/final/mcc_part.v
TOP_SIM_NETLIST ?= build/ammonite_mcc/final/ammonite_mcc.v
OWN_SIMS = build/own_sims
SIM_ENV = SIMULATE="$(SIMULATE)" SIM_THREADS=$(SIM_THREADS)

own_sims: scan_shift_sim scan_shift_sim_top reset_xcheck mbist_netlist_sim column_clock_sim own_sdf_sim top_scan_check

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
SDF_TOP_SPEF = build/ammonite_mcc/final/ammonite_mcc_$(1).spef
own_sdf_sim: $(foreach corner,$(SDF_CORNERS),$(SDF_SIM)/$(corner).sdf)
	$(SIM_ENV) python3 scripts/test_clock_sdf_sim.py --netlist $(TOP_SIM_NETLIST) --part-netlist $(PART_SIM_NETLIST) \
	    --sdf $(foreach corner,$(SDF_CORNERS),$(corner)=$(SDF_SIM)/$(corner).sdf) --build $(SDF_SIM)

$(SDF_SIM)/%.sdf: THREADS = 4
$(SDF_SIM)/%.sdf: scripts/test_clock_sdf.tcl FORCE
	@mkdir -p $(@D)
	rm -f $@
	SDF_LIBS="$(call own_libs,$(call own_upper,$*),R L) $(PART_VIEWS)/mcc_part_$*.lib" SDF_DB=$(SDF_TOP_DB) \
	    SDF_SPEF=$(call SDF_TOP_SPEF,$*) SDF_FILE=$@ $(LAYOUT) scripts/test_clock_sdf.tcl 2>&1 | tee $(SDF_SIM)/$*_sdf.log

# Chip scan chains of the placed top
.PHONY: top_scan_check
top_scan_check:
	CHECK_DB=build/ammonite_mcc/place/ammonite_mcc.odb \
	    CHECK_PART_LENGTHS="1050 1050 1049 1049 1049 1049 1049 1049" \
	    $(LAYOUT) scripts/check_top_scan.tcl
