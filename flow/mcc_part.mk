# Partition flow: synthesis, floorplan and placement, with views and equivalence

include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: part_synth part_floorplan part_place part_views part_equivalence part_check part_all FORCE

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
export SLOW_LIBS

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
	$(STOCK_FLOW) $(ORFS_ARGS) do-1_synth do-floorplan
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
PLACE_SCRIPTS = $(addprefix flow/mcc_part/,scan_stitch.tcl checks.tcl export.tcl timing.tcl picture.tcl)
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

# Timing views and abstract of the placed partition, one corner a session
VIEWS_DIR = $(PART)/views
part_views: $(VIEWS_DIR)/mcc_part.lef

$(VIEWS_DIR)/mcc_part.lef: $(PLACE_DIR)/mcc_part.def flow/mcc_part/views.tcl flow/mcc_part/test_controls.tcl
	@echo "views: mcc_part"
	mkdir -p $(VIEWS_DIR)
	VIEW_DB=$(PLACE_DIR)/mcc_part.odb VIEW_SDC=$(PART_SDC) VIEW_LIBS="$(SLOW_LIBS)" \
	    VIEW_LIB=$(VIEWS_DIR)/mcc_part_ss.lib $(LAYOUT) flow/mcc_part/views.tcl
	VIEW_DB=$(PLACE_DIR)/mcc_part.odb VIEW_SDC=$(PART_SDC) VIEW_LIBS="$(TYPICAL_LIBS)" \
	    VIEW_LIB=$(VIEWS_DIR)/mcc_part_tt.lib $(LAYOUT) flow/mcc_part/views.tcl
	VIEW_DB=$(PLACE_DIR)/mcc_part.odb VIEW_SDC=$(PART_SDC) VIEW_LIBS="$(FAST_LIBS)" \
	    VIEW_LIB=$(VIEWS_DIR)/mcc_part_ff.lib VIEW_LEF=$@ $(LAYOUT) flow/mcc_part/views.tcl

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

# Floorplan and scan targets of the placed partition
part_check: $(PLACE_DIR)/mcc_part.def scripts/check_floorplan.tcl
	CHECK_LEFS="$(PART_LEFS)" CHECK_DEF=$(PLACE_DIR)/mcc_part.def CHECK_CONFIG=flow/mcc_part/config.mk \
	    $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(PLACE_DIR)/check_floorplan.log

part_all: part_place part_check part_equivalence part_views
