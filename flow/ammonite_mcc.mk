# Top-level flow: synthesis to a routed GDS of ammonite_mcc

include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: top_synth top_floorplan top_place top_cts top_route top_eco top_final FORCE

TOP = build/ammonite_mcc
TOP_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC = constraints/ammonite_mcc.func.sdc
TOP_SDC_FILES = $(wildcard constraints/ammonite_mcc.*.sdc)
TOP_MODES = func shift capture

# Four threads for every step of the top
$(TOP)/%: THREADS = 4

# Partition views from the partition's placed layout; the partition's own
# rules build them where its flow is included too
PART_VIEWS ?= build/mcc_part/views
PART_LEF = $(PART_VIEWS)/mcc_part.lef
PART_LIB_SLOW = $(PART_VIEWS)/mcc_part_ss.lib

# Cell libraries at the slow corner, the partition's view last. Low-Vt cells
# join the regular ones, as in the partition, and the first flavor named
# gives the flops.
TOP_ASAP7 = $(FLOW_HOME)/platforms/asap7
TOP_VT ?= R L SL
TOP_SYNTH_VT ?= R L
TOP_CELL_LIBS = $(foreach vt,$(TOP_VT),$(addprefix $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    SEQ_$(vt)VT_SS_nldm_220123.lib))
TOP_SLOW_LIBS = $(TOP_CELL_LIBS) $(PART_LIB_SLOW)

# Synthesis maps to regular and low threshold only. Super-low-threshold
# cells serve as hold pads alone (TOP_HOLD_CELLS), and every other step of
# the layout keeps them out (TOP_LAYOUT_DONT_USE).
TOP_SYNTH_LIBS = $(foreach vt,$(TOP_SYNTH_VT),$(addprefix $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    SEQ_$(vt)VT_SS_nldm_220123.lib)) $(PART_LIB_SLOW)
TOP_LEFS = $(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(TOP_VT),$(TOP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PART_LEF)

# Top-level synthesis adds its own cuts to the shared script

# Rewrite a stamp only when the content of its inputs or settings changes
define top_stamp
	@mkdir -p $(@D)
	@(sha256sum $(1); echo "$(2)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis
TOP_SYNTH_DIR = $(TOP)/synth
top_synth: $(TOP_SYNTH_DIR)/ammonite_mcc.v

$(TOP_SYNTH_DIR)/inputs.sha: $(PART_LEF) FORCE
	$(call top_stamp,tools/synth.tcl tools/synth_top.tcl $(TOP_RTL) $(TOP_SDC_FILES) $(PART_LIB_SLOW),$(TOP_SYNTH_VT) $(TOP_SYNTH_LIBS))

$(TOP_SYNTH_DIR)/ammonite_mcc.v: $(TOP_SYNTH_DIR)/inputs.sha
	@echo "synth: ammonite_mcc from $(words $(TOP_RTL)) files"
	rm -rf $(TOP_SYNTH_DIR)/stages $@
	printf '%s\n' $(TOP_RTL) > $(TOP_SYNTH_DIR)/files.f
	$(SYNTHESIZE_TOP) top=ammonite_mcc files=$(TOP_SYNTH_DIR)/files.f "libs=$(TOP_SYNTH_LIBS)" \
	    sdc=$(TOP_SDC) out=$(TOP_SYNTH_DIR) "resets=rst_n presetn trst_n" 2>&1 | tee $(TOP_SYNTH_DIR)/synth.log
	@cat $(TOP_SYNTH_DIR)/cells.txt

# Floorplan: partitions, pins, taps and grid
TOP_ORFS_WORK = $(TOP)/orfs
TOP_ORFS_RESULTS = $(TOP_ORFS_WORK)/results/asap7/ammonite_mcc/base
TOP_ORFS_ARGS = DESIGN_CONFIG=flow/ammonite_mcc/config.mk WORK_HOME=$(TOP_ORFS_WORK) \
    ASAP7_USE_VT="$(foreach vt,$(TOP_VT),$(vt)VT)" PART_LEF=$(abspath $(PART_LEF)) \
    DONT_USE_CELLS="$(TOP_LAYOUT_DONT_USE)" \
    PART_LIB_SLOW=$(abspath $(PART_LIB_SLOW))
TOP_FLOORPLAN_DIR = $(TOP)/floorplan
TOP_FLOORPLAN_SCRIPTS = $(addprefix flow/ammonite_mcc/,config.mk preserve.tcl macros.tcl pins.tcl \
    tapcell.tcl pdn.tcl checks.tcl export.tcl)
top_floorplan: $(TOP_FLOORPLAN_DIR)/ammonite_mcc.def

$(TOP_FLOORPLAN_DIR)/inputs.sha: $(TOP_SYNTH_DIR)/ammonite_mcc.v FORCE
	$(call top_stamp,$(TOP_SYNTH_DIR)/ammonite_mcc.v $(TOP_SDC_FILES) $(PART_LEF) $(PART_LIB_SLOW) \
	    $(TOP_FLOORPLAN_SCRIPTS) tools/tools.mk,$(TOP_VT))

$(TOP_FLOORPLAN_DIR)/ammonite_mcc.def: $(TOP_FLOORPLAN_DIR)/inputs.sha
	@echo "floorplan: ammonite_mcc"
	rm -rf $(TOP_ORFS_WORK)
	mkdir -p $(TOP_ORFS_RESULTS)
	cp $(TOP_SYNTH_DIR)/ammonite_mcc.v $(TOP_ORFS_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(TOP_SDC))" > $(TOP_ORFS_RESULTS)/1_2_yosys.sdc
	$(STOCK_FLOW) $(TOP_ORFS_ARGS) do-1_synth
	$(STOCK_FLOW) $(TOP_ORFS_ARGS) do-floorplan
	cp $(TOP_ORFS_RESULTS)/2_floorplan.odb $(TOP_FLOORPLAN_DIR)/ammonite_mcc.odb
	cp $(TOP_ORFS_RESULTS)/2_floorplan.sdc $(TOP_FLOORPLAN_DIR)/ammonite_mcc.sdc
	EXPORT_DB=$(TOP_FLOORPLAN_DIR)/ammonite_mcc.odb EXPORT_DEF=$(TOP_FLOORPLAN_DIR)/ammonite_mcc.def.new \
	    $(LAYOUT) flow/ammonite_mcc/export.tcl
	for mode in $(TOP_MODES); do \
	    CHECK_DB=$(TOP_FLOORPLAN_DIR)/ammonite_mcc.odb CHECK_SDC=constraints/ammonite_mcc.$$mode.sdc \
	    CHECK_LIBS="$(TOP_SLOW_LIBS)" CHECK_PLACED=0 CHECK_REPORT=$(TOP_FLOORPLAN_DIR)/checks/$$mode \
	    $(LAYOUT) flow/ammonite_mcc/checks.tcl 2>&1 | tee $(TOP_FLOORPLAN_DIR)/checks_$$mode.log; \
	done
	mv $(TOP_FLOORPLAN_DIR)/ammonite_mcc.def.new $@

# Placement: global placement, repair and legalisation
TOP_PLACE_DIR = $(TOP)/place
TOP_PLACE_SCRIPTS = $(addprefix flow/ammonite_mcc/,config.mk global_place_pre.tcl global_place.tcl \
    detail_place_pre.tcl port_stage.tcl checks.tcl export.tcl timing.tcl picture.tcl) flow/spares.tcl
top_place: $(TOP_PLACE_DIR)/ammonite_mcc.def

$(TOP_PLACE_DIR)/inputs.sha: $(TOP_FLOORPLAN_DIR)/ammonite_mcc.def FORCE
	$(call top_stamp,$(TOP_FLOORPLAN_DIR)/ammonite_mcc.odb $(TOP_FLOORPLAN_DIR)/ammonite_mcc.sdc \
	    $(TOP_SDC_FILES) $(TOP_PLACE_SCRIPTS) tools/tools.mk,$(TOP_VT))

$(TOP_PLACE_DIR)/ammonite_mcc.def: $(TOP_PLACE_DIR)/inputs.sha
	@echo "place: ammonite_mcc"
	mkdir -p $(TOP_ORFS_RESULTS)
	rm -f $(TOP_ORFS_RESULTS)/3_*
	cp $(TOP_FLOORPLAN_DIR)/ammonite_mcc.odb $(TOP_ORFS_RESULTS)/2_floorplan.odb
	cp $(TOP_FLOORPLAN_DIR)/ammonite_mcc.sdc $(TOP_ORFS_RESULTS)/2_floorplan.sdc
	$(STOCK_FLOW) $(TOP_ORFS_ARGS) do-place
	cp $(TOP_ORFS_RESULTS)/3_place.odb $(TOP_PLACE_DIR)/ammonite_mcc.odb
	cp $(TOP_ORFS_RESULTS)/3_place.sdc $(TOP_PLACE_DIR)/ammonite_mcc.sdc
	cp $(TOP_ORFS_RESULTS)/3_3_place_gp.odb $(TOP_PLACE_DIR)/global.odb
	EXPORT_DB=$(TOP_PLACE_DIR)/global.odb EXPORT_DEF=$(TOP_PLACE_DIR)/global.def \
	    $(LAYOUT) flow/ammonite_mcc/export.tcl
	EXPORT_DB=$(TOP_PLACE_DIR)/ammonite_mcc.odb EXPORT_DEF=$(TOP_PLACE_DIR)/ammonite_mcc.def.new \
	    EXPORT_NETLIST=$(TOP_PLACE_DIR)/ammonite_mcc.v $(LAYOUT) flow/ammonite_mcc/export.tcl
	for mode in $(TOP_MODES); do \
	    CHECK_DB=$(TOP_PLACE_DIR)/ammonite_mcc.odb CHECK_SDC=constraints/ammonite_mcc.$$mode.sdc \
	    CHECK_LIBS="$(TOP_SLOW_LIBS)" CHECK_PLACED=1 CHECK_REPORT=$(TOP_PLACE_DIR)/checks/$$mode \
	    $(LAYOUT) flow/ammonite_mcc/checks.tcl 2>&1 | tee $(TOP_PLACE_DIR)/checks_$$mode.log; \
	done
	PATHS_DB=$(TOP_PLACE_DIR)/global.odb PATHS_LIMIT=none PATHS_REPORT=$(TOP_PLACE_DIR)/port_paths_global.txt \
	    $(LAYOUT) flow/ammonite_mcc/port_paths.tcl > $(TOP_PLACE_DIR)/port_paths_global.log 2>&1 || \
	    { tail -15 $(TOP_PLACE_DIR)/port_paths_global.log; exit 1; }
	TIMING_DB=$(TOP_PLACE_DIR)/global.odb TIMING_SDC=$(TOP_SDC) TIMING_LIBS="$(TOP_SLOW_LIBS)" \
	    TIMING_REPORT=$(TOP_PLACE_DIR)/timing_global.txt \
	    $(LAYOUT) flow/ammonite_mcc/timing.tcl 2>&1 | tee $(TOP_PLACE_DIR)/timing_global.log
	TIMING_DB=$(TOP_PLACE_DIR)/ammonite_mcc.odb TIMING_SDC=$(TOP_SDC) TIMING_LIBS="$(TOP_SLOW_LIBS)" \
	    TIMING_REPORT=$(TOP_PLACE_DIR)/timing.txt \
	    $(LAYOUT) flow/ammonite_mcc/timing.tcl 2>&1 | tee $(TOP_PLACE_DIR)/timing.log
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_PLACE_DIR)/ammonite_mcc.def.new \
	    PICTURE_PNG=$(TOP_PLACE_DIR)/ammonite_mcc.png $(PICTURE) flow/ammonite_mcc/picture.tcl
	mv $(TOP_PLACE_DIR)/ammonite_mcc.def.new $@

# Spare targets of the placed top
.PHONY: top_check
top_check: $(TOP_PLACE_DIR)/ammonite_mcc.def scripts/spare_check.py
	python3 scripts/spare_check.py --level ammonite_mcc --def $(TOP_PLACE_DIR)/ammonite_mcc.def --lefs $(TOP_LEFS) \
	    --radius 40 2>&1 | tee $(TOP_PLACE_DIR)/spare_check.log

# Back end in a stock-flow folder of its own, timed at both corners
PART_GDS ?= build/mcc_part/final/mcc_part.gds
PART_LIB_TYPICAL = $(PART_VIEWS)/mcc_part_tt.lib
PART_LIB_FAST = $(PART_VIEWS)/mcc_part_ff.lib
top_corner_libs = $(foreach vt,$(TOP_VT),$(addprefix $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    SEQ_$(vt)VT_$(1)_nldm_220123.lib))
TOP_FAST_LIBS = $(call top_corner_libs,FF) $(PART_LIB_FAST)
# Cells that repair may not use, the platform's list, and the delay cells
# that only hold repair takes. Each of the 512 ingress inputs needs about 90
# ps of hold delay at the fast corner, since the derates act on the whole
# tree there and no common path is credited from the reference pin; with
# buffers alone hold repair came to 18% of the cell area. Setup repair, given
# the delay cells too, rebuffered long wires with them.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
TOP_LAYOUT_DONT_USE = $(TOP_DONT_USE) *_ASAP7_75t_SL
TOP_HOLD_CELLS = $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_SL)
TOP_BACKEND_WORK = $(TOP)/backend
TOP_BACKEND_RESULTS = $(TOP_BACKEND_WORK)/results/asap7/ammonite_mcc/base
TOP_BACKEND_REPORTS = $(TOP_BACKEND_WORK)/reports/asap7/ammonite_mcc/base
TOP_BACKEND_LOGS = $(TOP_BACKEND_WORK)/logs/asap7/ammonite_mcc/base
TOP_BACKEND_ARGS = DESIGN_CONFIG=flow/ammonite_mcc/config.mk WORK_HOME=$(TOP_BACKEND_WORK) \
    ASAP7_USE_VT="$(foreach vt,$(TOP_VT),$(vt)VT)" PART_LEF=$(abspath $(PART_LEF)) \
    DONT_USE_CELLS="$(TOP_LAYOUT_DONT_USE)" \
    PART_LIB_SLOW=$(abspath $(PART_LIB_SLOW)) PART_GDS=$(abspath $(PART_GDS)) CORNERS="slow fast" \
    SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" TOP_FLOW_SDC=$(TOP_SDC) \
    SKIP_REPORT_METRICS=1 HOLD_CELLS="$(TOP_HOLD_CELLS)"

# Summary of a stage: $(1) database, $(2) report, $(3) mode, $(4) extracted parasitics if any
top_report = REPORT_DB=$(1) REPORT_SDC=constraints/ammonite_mcc.$(3).sdc REPORT_MODE=$(3) REPORT_FILE=$(2) \
    REPORT_SLOW_LIBS="$(TOP_SLOW_LIBS)" REPORT_FAST_LIBS="$(TOP_FAST_LIBS)" \
    $(if $(4),REPORT_SPEF_SLOW=$(4) REPORT_SPEF_FAST=$(4)) $(LAYOUT) flow/ammonite_mcc/stage_report.tcl \
    2>&1 | tee $(2:.txt=.log)

# Mean register arrival of each clock in each mode and corner, for the port
# budgets of the repair sessions: $(1) database, $(2) folder, $(3) parasitics if any
top_arrivals = mkdir -p $(2) && for mode in $(TOP_MODES); do \
	    ARRIVALS_DB=$(1) ARRIVALS_MODE=$$mode ARRIVALS_CORNER=slow ARRIVALS_LIBS="$(TOP_SLOW_LIBS)" \
	    ARRIVALS_SPEF="$(3)" ARRIVALS_FILE=$(2)/$${mode}_slow.txt FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT) flow/ammonite_mcc/port_arrivals.tcl > $(2)/$${mode}_slow.log 2>&1 || exit 1; \
	    ARRIVALS_DB=$(1) ARRIVALS_MODE=$$mode ARRIVALS_CORNER=fast ARRIVALS_LIBS="$(TOP_FAST_LIBS)" \
	    ARRIVALS_SPEF="$(3)" ARRIVALS_FILE=$(2)/$${mode}_fast.txt FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT) flow/ammonite_mcc/port_arrivals.tcl > $(2)/$${mode}_fast.log 2>&1 || exit 1; \
	done; cat $(2)/*.txt

# Clock trunk, H-tree and trees, and repair behind them
TOP_CTS_DIR = $(TOP)/cts
TOP_CTS_SCRIPTS = $(addprefix flow/ammonite_mcc/,config.mk cts_pre.tcl cts_post.tcl test_hold.tcl export.tcl \
    stage_report.tcl port_arrivals.tcl port_numbers.tcl port_branches.tcl)
TOP_TEST_HOLD_MARGIN = 10
# coef_ready's hold counts 5 ps sooner behind the tree and in the routed
# repair, since sign-off read it 4.4 to 4.6 ps below the repair's reading at
# skid_valid and output_valid (run r24b)
TOP_COEF_HOLD_ALLOWANCE = 5
top_cts: $(TOP_CTS_DIR)/ammonite_mcc.def

$(TOP_CTS_DIR)/inputs.sha: $(TOP_PLACE_DIR)/ammonite_mcc.def FORCE
	$(call top_stamp,$(TOP_PLACE_DIR)/ammonite_mcc.odb $(TOP_PLACE_DIR)/ammonite_mcc.sdc $(TOP_SDC_FILES) \
	    $(PART_LIB_FAST) $(TOP_CTS_SCRIPTS) tools/tools.mk,$(TOP_VT) $(TOP_TEST_HOLD_MARGIN) $(TOP_COEF_HOLD_ALLOWANCE))

$(TOP_CTS_DIR)/ammonite_mcc.def: $(TOP_CTS_DIR)/inputs.sha
	@echo "cts: ammonite_mcc"
	rm -rf $(TOP_BACKEND_WORK)
	mkdir -p $(TOP_BACKEND_RESULTS)
	cp $(TOP_PLACE_DIR)/ammonite_mcc.odb $(TOP_BACKEND_RESULTS)/3_place.odb
	cp $(TOP_PLACE_DIR)/ammonite_mcc.sdc $(TOP_BACKEND_RESULTS)/3_place.sdc
	$(STOCK_FLOW) $(TOP_BACKEND_ARGS) do-cts
	cp $(TOP_BACKEND_RESULTS)/4_cts.odb $(TOP_CTS_DIR)/ammonite_mcc.odb
	cp $(TOP_BACKEND_RESULTS)/4_cts.sdc $(TOP_CTS_DIR)/ammonite_mcc.sdc
	$(call top_arrivals,$(TOP_CTS_DIR)/ammonite_mcc.odb,$(TOP_CTS_DIR)/arrivals)
	HOLD_DB=$(TOP_CTS_DIR)/ammonite_mcc.odb HOLD_MODES="$(TOP_MODES)" HOLD_MARGIN=$(TOP_TEST_HOLD_MARGIN) \
	    PORT_COEF_HOLD_ALLOWANCE=$(TOP_COEF_HOLD_ALLOWANCE) \
	    HOLD_ARRIVALS="$(TOP_MODES:%=$(TOP_CTS_DIR)/arrivals/%_slow.txt) $(TOP_MODES:%=$(TOP_CTS_DIR)/arrivals/%_fast.txt)" \
	    HOLD_SLOW_LIBS="$(TOP_SLOW_LIBS)" HOLD_FAST_LIBS="$(TOP_FAST_LIBS)" \
	    HOLD_DONT_USE="$(TOP_DONT_USE)" HOLD_CELLS="$(TOP_HOLD_CELLS)" FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT) flow/ammonite_mcc/test_hold.tcl 2>&1 | tee $(TOP_CTS_DIR)/test_hold.log
	EXPORT_DB=$(TOP_CTS_DIR)/ammonite_mcc.odb EXPORT_DEF=$(TOP_CTS_DIR)/ammonite_mcc.def.new \
	    $(LAYOUT) flow/ammonite_mcc/export.tcl
	$(call top_report,$(TOP_CTS_DIR)/ammonite_mcc.odb,$(TOP_CTS_DIR)/summary.txt,func)
	mv $(TOP_CTS_DIR)/ammonite_mcc.def.new $@

# Global and detailed routing on M2 to M7, checks and fillers
TOP_ROUTE_DIR = $(TOP)/route
TOP_ROUTE_SCRIPTS = $(addprefix flow/ammonite_mcc/,config.mk grt_pre.tcl export.tcl extract.tcl route_check.tcl \
    stage_report.tcl) tools/route_figures.py tools/route_reserve.py
top_route: $(TOP_ROUTE_DIR)/ammonite_mcc.def

$(TOP_ROUTE_DIR)/inputs.sha: $(TOP_CTS_DIR)/ammonite_mcc.def FORCE
	$(call top_stamp,$(TOP_CTS_DIR)/ammonite_mcc.odb $(TOP_CTS_DIR)/ammonite_mcc.sdc $(TOP_SDC_FILES) \
	    $(TOP_ROUTE_SCRIPTS) tools/tools.mk,$(TOP_VT))

$(TOP_ROUTE_DIR)/ammonite_mcc.def: $(TOP_ROUTE_DIR)/inputs.sha
	@echo "route: ammonite_mcc"
	mkdir -p $(TOP_BACKEND_RESULTS)
	rm -f $(TOP_BACKEND_RESULTS)/[56]_* $(TOP_BACKEND_LOGS)/[56]_* $(TOP_BACKEND_REPORTS)/[56]_* \
	    $(TOP_BACKEND_REPORTS)/congestion*
	cp $(TOP_CTS_DIR)/ammonite_mcc.odb $(TOP_BACKEND_RESULTS)/4_cts.odb
	cp $(TOP_CTS_DIR)/ammonite_mcc.sdc $(TOP_BACKEND_RESULTS)/4_cts.sdc
	$(STOCK_FLOW) $(TOP_BACKEND_ARGS) do-route
	cp $(TOP_BACKEND_RESULTS)/5_route.odb $(TOP_ROUTE_DIR)/ammonite_mcc.odb
	cp $(TOP_BACKEND_RESULTS)/5_route.sdc $(TOP_ROUTE_DIR)/ammonite_mcc.sdc
	EXPORT_DB=$(TOP_ROUTE_DIR)/ammonite_mcc.odb EXPORT_DEF=$(TOP_ROUTE_DIR)/ammonite_mcc.def.new \
	    $(LAYOUT) flow/ammonite_mcc/export.tcl
	$(ROUTE_FIGURES) $(TOP_BACKEND_LOGS)/5_1_grt.log $(TOP_BACKEND_LOGS)/5_2_route.log \
	    > $(TOP_ROUTE_DIR)/route_figures.txt
	$(ROUTE_RESERVE) $(TOP_BACKEND_LOGS)/5_1_grt.log >> $(TOP_ROUTE_DIR)/route_figures.txt
	CHECK_DB=$(TOP_ROUTE_DIR)/ammonite_mcc.odb CHECK_FIGURES=$(TOP_ROUTE_DIR)/route_figures.txt \
	    CHECK_REPORT=$(TOP_ROUTE_DIR)/route_check.txt $(LAYOUT) flow/ammonite_mcc/route_check.tcl \
	    2>&1 | tee $(TOP_ROUTE_DIR)/route_check.log
	EXTRACT_DB=$(TOP_ROUTE_DIR)/ammonite_mcc.odb EXTRACT_SPEF=$(TOP_ROUTE_DIR)/ammonite_mcc.spef \
	    $(LAYOUT) flow/ammonite_mcc/extract.tcl
	$(call top_report,$(TOP_ROUTE_DIR)/ammonite_mcc.odb,$(TOP_ROUTE_DIR)/summary.txt,func,$(TOP_ROUTE_DIR)/ammonite_mcc.spef)
	mv $(TOP_ROUTE_DIR)/ammonite_mcc.def.new $@

# Repair of the last misses on the routed layout in every mode, and fill
TOP_ECO_DIR = $(TOP)/eco
TOP_ECO_SCRIPTS = $(addprefix flow/ammonite_mcc/,eco.tcl grt_pre.tcl export.tcl extract.tcl stage_report.tcl \
    port_arrivals.tcl port_numbers.tcl port_branches.tcl) tools/layout_options.tcl
# The routed repair keeps 10 ps of hold in hand, and the ingress, APB and
# scan inputs' early arrival 5 ps more. Sign-off's reference register shares
# a different part of the tree with each port register, and with no
# allowance it found 17 ingress inputs at the north-west corner missing hold
# at FF by up to 5.4 ps (run r20). With 10 ps the ingress inputs held 7.5 ps
# of hold at FF and missed setup at SS by up to 2.5 ps (run r23b). The margin
# was 8 ps while the repair also padded ends that met it narrowly; padding
# only the ends that miss it, sign-off read 5.7 ps at FF inside the top where
# this session read 8.3 ps (run r24a).
TOP_ECO_HOLD_MARGIN = 10
# This session read setup 4 ps better than sign-off at the scan inputs in
# function, where the hold pads had taken the slack (run r23a)
TOP_ECO_SETUP_MARGIN = 4
TOP_INPUT_HOLD_ALLOWANCE = 5
# coef_ready's setup counts 12 ps later in the routed repair, since sign-off
# read it 4.4 to 6.1 ps below the repair's reading (run r24b). The repair
# then speeds the port's stem, and the ends that this leaves under the hold
# margin are padded after it (port_branches.tcl).
TOP_COEF_SETUP_ALLOWANCE = 12
# A light pad for an end that a delay cell would take past setup
TOP_LIGHT_PAD_CELL = BUFx2_ASAP7_75t_SL
TOP_FILL_CELLS = $(foreach vt,$(TOP_VT),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10, \
    $(cell)_ASAP7_75t_$(vt)))
top_eco: $(TOP_ECO_DIR)/ammonite_mcc.def

$(TOP_ECO_DIR)/inputs.sha: $(TOP_ROUTE_DIR)/ammonite_mcc.def FORCE
	$(call top_stamp,$(TOP_ROUTE_DIR)/ammonite_mcc.odb $(TOP_SDC_FILES) $(TOP_ECO_SCRIPTS) tools/tools.mk,$(TOP_VT) \
	    $(TOP_MODES) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SETUP_MARGIN) $(TOP_INPUT_HOLD_ALLOWANCE) \
	    $(TOP_COEF_HOLD_ALLOWANCE) $(TOP_COEF_SETUP_ALLOWANCE) $(TOP_LIGHT_PAD_CELL) $(TOP_DONT_USE))

$(TOP_ECO_DIR)/ammonite_mcc.def: $(TOP_ECO_DIR)/inputs.sha
	@echo "eco: ammonite_mcc"
	cp $(TOP_ROUTE_DIR)/ammonite_mcc.odb $(TOP_ECO_DIR)/ammonite_mcc.odb
	cp $(TOP_ROUTE_DIR)/ammonite_mcc.sdc $(TOP_ECO_DIR)/ammonite_mcc.sdc
	$(call top_arrivals,$(TOP_ECO_DIR)/ammonite_mcc.odb,$(TOP_ECO_DIR)/arrivals,$(TOP_ROUTE_DIR)/ammonite_mcc.spef)
	ECO_DB=$(TOP_ECO_DIR)/ammonite_mcc.odb ECO_MODES="$(TOP_MODES)" ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	    ECO_ARRIVALS="$(TOP_MODES:%=$(TOP_ECO_DIR)/arrivals/%_slow.txt) $(TOP_MODES:%=$(TOP_ECO_DIR)/arrivals/%_fast.txt)" \
	    PORT_HOLD_ALLOWANCE=$(TOP_INPUT_HOLD_ALLOWANCE) PORT_COEF_HOLD_ALLOWANCE=$(TOP_COEF_HOLD_ALLOWANCE) \
	    PORT_COEF_SETUP_ALLOWANCE=$(TOP_COEF_SETUP_ALLOWANCE) \
	    ECO_SPEF=$(TOP_ROUTE_DIR)/ammonite_mcc.spef \
	    ECO_PAD_CELL=$(firstword $(TOP_HOLD_CELLS)) ECO_LIGHT_PAD_CELL=$(TOP_LIGHT_PAD_CELL) ECO_SLOW_LIBS="$(TOP_SLOW_LIBS)" ECO_FAST_LIBS="$(TOP_FAST_LIBS)" \
	    ECO_DONT_USE="$(TOP_DONT_USE)" ECO_FILL_CELLS="$(TOP_FILL_CELLS)" FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT) flow/ammonite_mcc/eco.tcl 2>&1 | tee $(TOP_ECO_DIR)/eco.log
	EXPORT_DB=$(TOP_ECO_DIR)/ammonite_mcc.odb EXPORT_DEF=$(TOP_ECO_DIR)/ammonite_mcc.def.new \
	    $(LAYOUT) flow/ammonite_mcc/export.tcl
	EXTRACT_DB=$(TOP_ECO_DIR)/ammonite_mcc.odb EXTRACT_SPEF=$(TOP_ECO_DIR)/ammonite_mcc.spef \
	    $(LAYOUT) flow/ammonite_mcc/extract.tcl
	$(call top_report,$(TOP_ECO_DIR)/ammonite_mcc.odb,$(TOP_ECO_DIR)/summary.txt,func,$(TOP_ECO_DIR)/ammonite_mcc.spef)
	mv $(TOP_ECO_DIR)/ammonite_mcc.def.new $@

# Final database, netlist, merged GDS, parasitics, timing in each mode and picture
TOP_FINAL_DIR = $(TOP)/final
TOP_FINAL_SCRIPTS = $(addprefix flow/ammonite_mcc/,config.mk final_pre.tcl extract.tcl stage_report.tcl picture.tcl)
top_final: $(TOP_FINAL_DIR)/ammonite_mcc.def

$(TOP_FINAL_DIR)/inputs.sha: $(TOP_ECO_DIR)/ammonite_mcc.def FORCE
	$(call top_stamp,$(TOP_ECO_DIR)/ammonite_mcc.odb $(TOP_ECO_DIR)/ammonite_mcc.sdc $(TOP_SDC_FILES) \
	    $(PART_GDS) $(TOP_FINAL_SCRIPTS) tools/tools.mk,$(TOP_VT))

$(TOP_FINAL_DIR)/ammonite_mcc.def: $(TOP_FINAL_DIR)/inputs.sha
	@echo "final: ammonite_mcc"
	mkdir -p $(TOP_BACKEND_RESULTS)
	rm -f $(TOP_BACKEND_RESULTS)/6_* $(TOP_BACKEND_LOGS)/6_*
	cp $(TOP_ECO_DIR)/ammonite_mcc.odb $(TOP_BACKEND_RESULTS)/5_route.odb
	cp $(TOP_ECO_DIR)/ammonite_mcc.sdc $(TOP_BACKEND_RESULTS)/5_route.sdc
	$(STOCK_FLOW) $(TOP_BACKEND_ARGS) do-finish
	$(STOCK_FLOW) $(TOP_BACKEND_ARGS) do-gds
	for kind in odb v gds sdc; do cp $(TOP_BACKEND_RESULTS)/6_final.$$kind $(TOP_FINAL_DIR)/ammonite_mcc.$$kind; done
	cp $(TOP_BACKEND_RESULTS)/6_final.def $(TOP_FINAL_DIR)/ammonite_mcc.def.new
	EXTRACT_DB=$(TOP_FINAL_DIR)/ammonite_mcc.odb \
	    EXTRACT_SPEF="$(addprefix $(TOP_FINAL_DIR)/ammonite_mcc_,ss.spef tt.spef ff.spef)" \
	    $(LAYOUT) flow/ammonite_mcc/extract.tcl
	for mode in $(TOP_MODES); do \
	    $(call top_report,$(TOP_FINAL_DIR)/ammonite_mcc.odb,$(TOP_FINAL_DIR)/timing_$$mode.txt,$$mode,$(TOP_FINAL_DIR)/ammonite_mcc_ss.spef); \
	done
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_FINAL_DIR)/ammonite_mcc.def.new \
	    PICTURE_PNG=$(TOP_FINAL_DIR)/ammonite_mcc.png $(PICTURE) flow/ammonite_mcc/picture.tcl
	python3 scripts/bump_sources.py --def $(TOP_FINAL_DIR)/ammonite_mcc.def.new --out signoff/ammonite_mcc.bumps.toml
	mv $(TOP_FINAL_DIR)/ammonite_mcc.def.new $@

# Offsets of the top's register groups from the port budgets' reference
# register at SS, TT and FF, for a stage: make top_offsets STAGE=cts
TOP_TYPICAL_LIBS = $(call top_corner_libs,TT) $(PART_LIB_TYPICAL)
STAGE ?= final
top_offsets_spef = $(if $(filter final,$(STAGE)),$(TOP)/final/ammonite_mcc_$(1).spef,$(wildcard $(TOP)/$(STAGE)/ammonite_mcc.spef))
.PHONY: top_offsets
top_offsets:
	for corner in ss tt ff; do \
	    case $$corner in ss) libs="$(TOP_SLOW_LIBS)";; tt) libs="$(TOP_TYPICAL_LIBS)";; ff) libs="$(TOP_FAST_LIBS)";; esac; \
	    spef=$(call top_offsets_spef,ss); spef=$${spef/_ss.spef/_$$corner.spef}; \
	    OFFSETS_DB=$(TOP)/$(STAGE)/ammonite_mcc.odb OFFSETS_LIBS="$$libs" OFFSETS_SPEF="$$spef" \
	    OFFSETS_CORNER=$$corner OFFSETS_REPORT=$(TOP)/$(STAGE)/offsets_$$corner.txt FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT) flow/ammonite_mcc/group_offsets.tcl > $(TOP)/$(STAGE)/offsets_$$corner.log 2>&1 & \
	done; wait; cat $(TOP)/$(STAGE)/offsets_*.txt
