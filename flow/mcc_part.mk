# Partition flow: synthesis to the routed layout, with views and equivalence

include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: part_synth part_floorplan part_place part_views part_equivalence part_check part_all FORCE
.PHONY: part_cts part_route part_final part_final_equivalence

PART = build/mcc_part
PART_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv))
PART_SDC = constraints/mcc_part.func.sdc
PART_SDC_FILES = $(wildcard constraints/mcc_part.*.sdc)

# Cell libraries by corner, memories last
ASAP7 = $(FLOW_HOME)/platforms/asap7
PART_VT ?= R L
corner_libs = $(foreach vt,$(PART_VT),$(addprefix $(ASAP7)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    SEQ_$(vt)VT_$(1)_nldm_220123.lib))
MEMORY_LIBS = $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib $(ASAP7)/lib/NLDM/fakeram_256x64.lib
SLOW_LIBS = $(call corner_libs,SS) $(MEMORY_LIBS)
TYPICAL_LIBS = $(call corner_libs,TT) $(MEMORY_LIBS)
FAST_LIBS = $(call corner_libs,FF) $(MEMORY_LIBS)
PART_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(PART_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(ASAP7)/lef/fakeregfile_128x64.lef $(ASAP7)/lef/fakeram_256x64.lef
export SLOW_LIBS FAST_LIBS

# Rewrite a stage's stamp only when the content of its inputs or settings changes
define stamp
	@mkdir -p $(@D)
	@(sha256sum $(1); echo "$(2)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis
SYNTH_DIR = $(PART)/synth
part_synth: $(SYNTH_DIR)/mcc_part.v

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,tools/synth.tcl tools/tools.mk $(PART_RTL) $(PART_SDC) $(PART_SDC_FILES),$(PART_SDC) $(PART_VT) $(SLOW_LIBS))

$(SYNTH_DIR)/mcc_part.v: $(SYNTH_DIR)/inputs.sha
	@echo "synth: mcc_part from $(words $(PART_RTL)) files"
	rm -rf $(SYNTH_DIR)/stages $@
	printf '%s\n' $(PART_RTL) > $(SYNTH_DIR)/files.f
	$(call synthesize,$(SYNTH_DIR)) top=mcc_part files=$(SYNTH_DIR)/files.f "libs=$(SLOW_LIBS)" \
	    sdc=$(PART_SDC) resets=rst_n 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells.txt

# Floorplan: outline, pins, scan flip-flops, memories, taps and grid
ORFS_WORK = $(PART)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/mcc_part/base
ORFS_ARGS = DESIGN_CONFIG=flow/mcc_part/config.mk WORK_HOME=$(ORFS_WORK) \
            ASAP7_USE_VT="$(foreach vt,$(PART_VT),$(vt)VT)"
FLOORPLAN_DIR = $(PART)/floorplan
FLOORPLAN_SCRIPTS = $(addprefix flow/mcc_part/,config.mk test_controls.tcl pins.tcl scan_swap.tcl \
    macros.tcl tapcell.tcl pdn.tcl checks.tcl export.tcl)
part_floorplan: $(FLOORPLAN_DIR)/mcc_part.def

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/mcc_part.v FORCE
	$(call stamp,$(SYNTH_DIR)/mcc_part.v $(PART_SDC) $(PART_SDC_FILES) $(FLOORPLAN_SCRIPTS) tools/tools.mk,$(PART_SDC) $(PART_VT))

$(FLOORPLAN_DIR)/mcc_part.def: $(FLOORPLAN_DIR)/inputs.sha
	@echo "floorplan: mcc_part"
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/mcc_part.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(PART_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(STOCK_FLOW) $(ORFS_ARGS) do-1_synth
	$(STOCK_FLOW) $(ORFS_ARGS) do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $(FLOORPLAN_DIR)/mcc_part.odb
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(FLOORPLAN_DIR)/mcc_part.sdc
	EXPORT_DB=$(FLOORPLAN_DIR)/mcc_part.odb EXPORT_DEF=$(FLOORPLAN_DIR)/mcc_part.def.new \
	    $(LAYOUT) flow/mcc_part/export.tcl
	CHECK_DB=$(FLOORPLAN_DIR)/mcc_part.odb CHECK_SDC=$(PART_SDC) CHECK_PLACED=0 \
	    CHECK_REPORT=$(FLOORPLAN_DIR)/checks $(LAYOUT) flow/mcc_part/checks.tcl \
	    2>&1 | tee $(FLOORPLAN_DIR)/checks.log
	mv $(FLOORPLAN_DIR)/mcc_part.def.new $@

# Placement: a first placement, scan chains, global placement, repair and legalisation
PLACE_DIR = $(PART)/place
PLACE_SCRIPTS = $(addprefix flow/mcc_part/,scan_stitch.tcl detail_place_pre.tcl checks.tcl export.tcl timing.tcl \
    picture.tcl) flow/spares.tcl
part_place: $(PLACE_DIR)/mcc_part.def

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/mcc_part.def FORCE
	$(call stamp,$(FLOORPLAN_DIR)/mcc_part.odb $(FLOORPLAN_DIR)/mcc_part.sdc $(PART_SDC) $(PART_SDC_FILES) \
	    flow/mcc_part/config.mk $(PLACE_SCRIPTS) tools/tools.mk,$(PART_SDC) $(PART_VT))

$(PLACE_DIR)/mcc_part.def: $(PLACE_DIR)/inputs.sha
	@echo "place: mcc_part"
	mkdir -p $(ORFS_RESULTS)
	rm -f $(ORFS_RESULTS)/3_*
	cp $(FLOORPLAN_DIR)/mcc_part.odb $(ORFS_RESULTS)/2_floorplan.odb
	cp $(FLOORPLAN_DIR)/mcc_part.sdc $(ORFS_RESULTS)/2_floorplan.sdc
	$(STOCK_FLOW) $(ORFS_ARGS) do-place
	cp $(ORFS_RESULTS)/3_place.odb $(PLACE_DIR)/mcc_part.odb
	cp $(ORFS_RESULTS)/3_place.sdc $(PLACE_DIR)/mcc_part.sdc
	cp $(ORFS_RESULTS)/3_3_place_gp.odb $(PLACE_DIR)/global.odb
	EXPORT_DB=$(PLACE_DIR)/mcc_part.odb EXPORT_DEF=$(PLACE_DIR)/mcc_part.def.new \
	    EXPORT_NETLIST=$(PLACE_DIR)/mcc_part.v $(LAYOUT) flow/mcc_part/export.tcl
	for mode in func shift capture; do \
	    CHECK_DB=$(PLACE_DIR)/mcc_part.odb CHECK_SDC=constraints/mcc_part.$$mode.sdc CHECK_PLACED=1 \
	    CHECK_REPORT=$(PLACE_DIR)/checks_$$mode $(LAYOUT) flow/mcc_part/checks.tcl \
	    2>&1 | tee $(PLACE_DIR)/checks_$$mode.log; \
	done
	TIMING_DB=$(PLACE_DIR)/global.odb TIMING_SDC=$(PART_SDC) TIMING_REPORT=$(PLACE_DIR)/timing_global.txt \
	    $(LAYOUT) flow/mcc_part/timing.tcl 2>&1 | tee $(PLACE_DIR)/timing_global.log
	TIMING_DB=$(PLACE_DIR)/mcc_part.odb TIMING_SDC=$(PART_SDC) TIMING_REPORT=$(PLACE_DIR)/timing.txt \
	    $(LAYOUT) flow/mcc_part/timing.tcl 2>&1 | tee $(PLACE_DIR)/timing.log
	PICTURE_LEFS="$(PART_LEFS)" PICTURE_DEF=$(PLACE_DIR)/mcc_part.def.new PICTURE_PNG=$(PLACE_DIR)/mcc_part.png \
	    $(PICTURE) flow/mcc_part/picture.tcl
	mv $(PLACE_DIR)/mcc_part.def.new $@

# Back end in a stock-flow folder of its own, timed at both corners
BACKEND_WORK = $(PART)/backend
BACKEND_RESULTS = $(BACKEND_WORK)/results/asap7/mcc_part/base
BACKEND_REPORTS = $(BACKEND_WORK)/reports/asap7/mcc_part/base
BACKEND_LOGS = $(BACKEND_WORK)/logs/asap7/mcc_part/base
BACKEND_ARGS = DESIGN_CONFIG=flow/mcc_part/config.mk WORK_HOME=$(BACKEND_WORK) \
    ASAP7_USE_VT="$(foreach vt,$(PART_VT),$(vt)VT)" CORNERS="slow fast" \
    SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" PART_FLOW_SDC=$(PART_SDC)

# Summary of a stage in func mode: $(1) database, $(2) report, $(3) extracted parasitics if any
stage_report = REPORT_DB=$(1) REPORT_SDC=$(PART_SDC) REPORT_MODE=func REPORT_FILE=$(2) \
    $(if $(3),REPORT_SPEF_SLOW=$(3) REPORT_SPEF_FAST=$(3)) $(LAYOUT) flow/mcc_part/stage_report.tcl \
    2>&1 | tee $(2:.txt=.log)

# Clock tree, the memories' clocks, and repair behind the tree
CTS_DIR = $(PART)/cts
CTS_SCRIPTS = $(addprefix flow/mcc_part/,config.mk cts_pre.tcl cts_post.tcl test_controls.tcl \
    export.tcl stage_report.tcl)
part_cts: $(CTS_DIR)/mcc_part.def

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/mcc_part.def FORCE
	$(call stamp,$(PLACE_DIR)/mcc_part.odb $(PLACE_DIR)/mcc_part.sdc $(PART_SDC) $(PART_SDC_FILES) \
	    $(CTS_SCRIPTS) tools/tools.mk,$(PART_SDC) $(PART_VT))

$(CTS_DIR)/mcc_part.def: $(CTS_DIR)/inputs.sha
	@echo "cts: mcc_part"
	rm -rf $(BACKEND_WORK)
	mkdir -p $(BACKEND_RESULTS)
	cp $(PLACE_DIR)/mcc_part.odb $(BACKEND_RESULTS)/3_place.odb
	cp $(PLACE_DIR)/mcc_part.sdc $(BACKEND_RESULTS)/3_place.sdc
	$(STOCK_FLOW) $(BACKEND_ARGS) do-cts
	cp $(BACKEND_RESULTS)/4_cts.odb $(CTS_DIR)/mcc_part.odb
	cp $(BACKEND_RESULTS)/4_cts.sdc $(CTS_DIR)/mcc_part.sdc
	EXPORT_DB=$(CTS_DIR)/mcc_part.odb EXPORT_DEF=$(CTS_DIR)/mcc_part.def.new $(LAYOUT) flow/mcc_part/export.tcl
	$(call stage_report,$(CTS_DIR)/mcc_part.odb,$(CTS_DIR)/summary.txt)
	mv $(CTS_DIR)/mcc_part.def.new $@

# Global and detailed routing on M2 to M6, antenna check and fillers
ROUTE_DIR = $(PART)/route
ROUTE_SCRIPTS = $(addprefix flow/mcc_part/,config.mk grt_pre.tcl export.tcl extract.tcl route_check.tcl \
    stage_report.tcl) tools/route_figures.py tools/route_reserve.py
part_route: $(ROUTE_DIR)/mcc_part.def

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/mcc_part.def FORCE
	$(call stamp,$(CTS_DIR)/mcc_part.odb $(CTS_DIR)/mcc_part.sdc $(PART_SDC_FILES) \
	    $(ROUTE_SCRIPTS) tools/tools.mk,$(PART_VT))

$(ROUTE_DIR)/mcc_part.def: $(ROUTE_DIR)/inputs.sha
	@echo "route: mcc_part"
	mkdir -p $(BACKEND_RESULTS)
	rm -f $(BACKEND_RESULTS)/[56]_* $(BACKEND_LOGS)/[56]_* $(BACKEND_REPORTS)/[56]_* \
	    $(BACKEND_REPORTS)/congestion*
	cp $(CTS_DIR)/mcc_part.odb $(BACKEND_RESULTS)/4_cts.odb
	cp $(CTS_DIR)/mcc_part.sdc $(BACKEND_RESULTS)/4_cts.sdc
	$(STOCK_FLOW) $(BACKEND_ARGS) do-route
	cp $(BACKEND_RESULTS)/5_route.odb $(ROUTE_DIR)/mcc_part.odb
	cp $(BACKEND_RESULTS)/5_route.sdc $(ROUTE_DIR)/mcc_part.sdc
	EXPORT_DB=$(ROUTE_DIR)/mcc_part.odb EXPORT_DEF=$(ROUTE_DIR)/mcc_part.def.new $(LAYOUT) flow/mcc_part/export.tcl
	$(ROUTE_FIGURES) $(BACKEND_LOGS)/5_1_grt.log $(BACKEND_LOGS)/5_2_route.log > $(ROUTE_DIR)/route_figures.txt
	$(ROUTE_RESERVE) $(BACKEND_LOGS)/5_1_grt.log >> $(ROUTE_DIR)/route_figures.txt
	CHECK_DB=$(ROUTE_DIR)/mcc_part.odb CHECK_FIGURES=$(ROUTE_DIR)/route_figures.txt \
	    CHECK_REPORT=$(ROUTE_DIR)/route_check.txt $(LAYOUT) flow/mcc_part/route_check.tcl \
	    2>&1 | tee $(ROUTE_DIR)/route_check.log
	EXTRACT_DB=$(ROUTE_DIR)/mcc_part.odb EXTRACT_SPEF=$(ROUTE_DIR)/mcc_part.spef $(LAYOUT) flow/mcc_part/extract.tcl
	$(call stage_report,$(ROUTE_DIR)/mcc_part.odb,$(ROUTE_DIR)/summary.txt,$(ROUTE_DIR)/mcc_part.spef)
	mv $(ROUTE_DIR)/mcc_part.def.new $@

# Final database, netlist, merged GDS, parasitics, timing and picture
FINAL_DIR = $(PART)/final
FINAL_SCRIPTS = $(addprefix flow/mcc_part/,config.mk extract.tcl stage_report.tcl picture.tcl)
FINAL_MODES = func shift capture
part_final: $(FINAL_DIR)/mcc_part.def

$(FINAL_DIR)/inputs.sha: $(ROUTE_DIR)/mcc_part.def FORCE
	$(call stamp,$(ROUTE_DIR)/mcc_part.odb $(ROUTE_DIR)/mcc_part.sdc $(PART_SDC_FILES) \
	    $(FINAL_SCRIPTS) tools/tools.mk,$(PART_VT))

$(FINAL_DIR)/mcc_part.def: $(FINAL_DIR)/inputs.sha
	@echo "final: mcc_part"
	mkdir -p $(BACKEND_RESULTS)
	rm -f $(BACKEND_RESULTS)/6_* $(BACKEND_LOGS)/6_*
	cp $(ROUTE_DIR)/mcc_part.odb $(BACKEND_RESULTS)/5_route.odb
	cp $(ROUTE_DIR)/mcc_part.sdc $(BACKEND_RESULTS)/5_route.sdc
	$(STOCK_FLOW) $(BACKEND_ARGS) do-finish
	$(STOCK_FLOW) $(BACKEND_ARGS) do-gds
	for kind in odb v gds sdc; do cp $(BACKEND_RESULTS)/6_final.$$kind $(FINAL_DIR)/mcc_part.$$kind; done
	cp $(BACKEND_RESULTS)/6_final.def $(FINAL_DIR)/mcc_part.def.new
	EXTRACT_DB=$(FINAL_DIR)/mcc_part.odb \
	    EXTRACT_SPEF="$(addprefix $(FINAL_DIR)/mcc_part_,ss.spef tt.spef ff.spef)" \
	    $(LAYOUT) flow/mcc_part/extract.tcl
	for mode in $(FINAL_MODES); do \
	    REPORT_DB=$(FINAL_DIR)/mcc_part.odb REPORT_SDC=constraints/mcc_part.$$mode.sdc REPORT_MODE=$$mode \
	    REPORT_SPEF_SLOW=$(FINAL_DIR)/mcc_part_ss.spef REPORT_SPEF_FAST=$(FINAL_DIR)/mcc_part_ff.spef \
	    REPORT_FILE=$(FINAL_DIR)/timing_$$mode.txt $(LAYOUT) flow/mcc_part/stage_report.tcl \
	    2>&1 | tee $(FINAL_DIR)/timing_$$mode.log; \
	done
	PICTURE_LEFS="$(PART_LEFS)" PICTURE_DEF=$(FINAL_DIR)/mcc_part.def.new PICTURE_PNG=$(FINAL_DIR)/mcc_part.png \
	    $(PICTURE) flow/mcc_part/picture.tcl
	mv $(FINAL_DIR)/mcc_part.def.new $@

# Timing views and abstract of the routed partition, one corner a session
VIEWS_DIR = $(PART)/views
part_views: $(VIEWS_DIR)/mcc_part.lef

$(VIEWS_DIR)/mcc_part.lef: $(FINAL_DIR)/mcc_part.def flow/mcc_part/views.tcl flow/mcc_part/test_controls.tcl
	@echo "views: mcc_part"
	mkdir -p $(VIEWS_DIR)
	VIEW_DB=$(FINAL_DIR)/mcc_part.odb VIEW_SDC=$(PART_SDC) VIEW_LIBS="$(SLOW_LIBS)" \
	    VIEW_SPEF=$(FINAL_DIR)/mcc_part_ss.spef VIEW_LIB=$(VIEWS_DIR)/mcc_part_ss.lib \
	    $(LAYOUT) flow/mcc_part/views.tcl
	VIEW_DB=$(FINAL_DIR)/mcc_part.odb VIEW_SDC=$(PART_SDC) VIEW_LIBS="$(TYPICAL_LIBS)" \
	    VIEW_SPEF=$(FINAL_DIR)/mcc_part_tt.spef VIEW_LIB=$(VIEWS_DIR)/mcc_part_tt.lib \
	    $(LAYOUT) flow/mcc_part/views.tcl
	VIEW_DB=$(FINAL_DIR)/mcc_part.odb VIEW_SDC=$(PART_SDC) VIEW_LIBS="$(FAST_LIBS)" \
	    VIEW_SPEF=$(FINAL_DIR)/mcc_part_ff.spef VIEW_LIB=$(VIEWS_DIR)/mcc_part_ff.lib VIEW_LEF=$@.new \
	    $(LAYOUT) flow/mcc_part/views.tcl
	mv $@.new $@

# Equivalence of the placed netlist, scan held off, with the RTL
EQUIVALENCE_DIR = $(PART)/equivalence
part_equivalence: $(EQUIVALENCE_DIR)/pass

$(EQUIVALENCE_DIR)/pass: $(PLACE_DIR)/mcc_part.def $(SYNTH_DIR)/inputs.sha tools/equivalence.sh
	@echo "equivalence: placed mcc_part against its RTL"
	rm -f $@
	$(EQUIVALENCE) top=mcc_part work=$(EQUIVALENCE_DIR) netlist=$(PLACE_DIR)/mcc_part.v \
	    "rtl=$(PART_RTL)" "libs=$(SLOW_LIBS)" hints=$(SYNTH_DIR)/stages \
	    clocks=clk_core resets=rst_n:0 remove=scan_out constants=scan_en:0
	touch $@

# Equivalence of the routed netlist, since repair behind the tree rebuilds logic
FINAL_EQUIVALENCE_DIR = $(PART)/equivalence_final
part_final_equivalence: $(FINAL_EQUIVALENCE_DIR)/pass

$(FINAL_EQUIVALENCE_DIR)/pass: $(FINAL_DIR)/mcc_part.def $(SYNTH_DIR)/inputs.sha tools/equivalence.sh
	@echo "equivalence: routed mcc_part against its RTL"
	rm -f $@
	$(EQUIVALENCE) top=mcc_part work=$(FINAL_EQUIVALENCE_DIR) netlist=$(FINAL_DIR)/mcc_part.v \
	    "rtl=$(PART_RTL)" "libs=$(SLOW_LIBS)" hints=$(SYNTH_DIR)/stages \
	    clocks=clk_core resets=rst_n:0 remove=scan_out constants=scan_en:0
	touch $@

# Floorplan, scan and spare targets of the placed partition
part_check: $(PLACE_DIR)/mcc_part.def scripts/check_floorplan.tcl scripts/spare_check.py
	CHECK_LEFS="$(PART_LEFS)" CHECK_DEF=$(PLACE_DIR)/mcc_part.def CHECK_CONFIG=flow/mcc_part/config.mk \
	    $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(PLACE_DIR)/check_floorplan.log
	python3 scripts/spare_check.py --level mcc_part --def $(PLACE_DIR)/mcc_part.def --lefs $(PART_LEFS) \
	    --radius 30 2>&1 | tee $(PLACE_DIR)/spare_check.log

part_all: part_place part_check part_equivalence
