# Gate-level test checks of the final netlists

include tools/tools.mk

.PHONY: own_sims scan_shift_sim scan_shift_sim_top reset_xcheck mbist_netlist_sim column_clock_sim

PART_SIM_NETLIST ?= build/mcc_part/final/mcc_part.v
TOP_SIM_NETLIST ?= build/ammonite_mcc/final/ammonite_mcc.v
OWN_SIMS = build/own_sims
SIM_ENV = SIMULATE="$(SIMULATE)" SIM_THREADS=$(SIM_THREADS)

own_sims: scan_shift_sim scan_shift_sim_top reset_xcheck mbist_netlist_sim column_clock_sim top_scan_check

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

# Chip scan chains of the placed top
.PHONY: top_scan_check
top_scan_check:
	CHECK_DB=build/ammonite_mcc/place/ammonite_mcc.odb \
	    CHECK_PART_LENGTHS="1050 1050 1049 1049 1049 1049 1049 1049" \
	    $(LAYOUT) scripts/check_top_scan.tcl
