# Top-level flow: synthesis, floorplan and placement of ammonite_mcc

include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: top_synth top_floorplan top_place FORCE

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
TOP_VT ?= R L
TOP_CELL_LIBS = $(foreach vt,$(TOP_VT),$(addprefix $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    SEQ_$(vt)VT_SS_nldm_220123.lib))
TOP_SLOW_LIBS = $(TOP_CELL_LIBS) $(PART_LIB_SLOW)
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
	$(call top_stamp,tools/synth.tcl tools/synth_top.tcl $(TOP_RTL) $(TOP_SDC_FILES) $(PART_LIB_SLOW),$(TOP_VT) $(TOP_SLOW_LIBS))

$(TOP_SYNTH_DIR)/ammonite_mcc.v: $(TOP_SYNTH_DIR)/inputs.sha
	@echo "synth: ammonite_mcc from $(words $(TOP_RTL)) files"
	rm -rf $(TOP_SYNTH_DIR)/stages $@
	printf '%s\n' $(TOP_RTL) > $(TOP_SYNTH_DIR)/files.f
	$(SYNTHESIZE_TOP) top=ammonite_mcc files=$(TOP_SYNTH_DIR)/files.f "libs=$(TOP_SLOW_LIBS)" \
	    sdc=$(TOP_SDC) out=$(TOP_SYNTH_DIR) "resets=rst_n presetn trst_n" 2>&1 | tee $(TOP_SYNTH_DIR)/synth.log
	@cat $(TOP_SYNTH_DIR)/cells.txt

# Floorplan: partitions, pins, taps and grid
TOP_ORFS_WORK = $(TOP)/orfs
TOP_ORFS_RESULTS = $(TOP_ORFS_WORK)/results/asap7/ammonite_mcc/base
TOP_ORFS_ARGS = DESIGN_CONFIG=flow/ammonite_mcc/config.mk WORK_HOME=$(TOP_ORFS_WORK) \
    ASAP7_USE_VT="$(foreach vt,$(TOP_VT),$(vt)VT)" PART_LEF=$(abspath $(PART_LEF)) \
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
	$(STOCK_FLOW) $(TOP_ORFS_ARGS) do-1_synth do-floorplan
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
TOP_PLACE_SCRIPTS = $(addprefix flow/ammonite_mcc/,config.mk global_place.tcl checks.tcl export.tcl \
    timing.tcl picture.tcl)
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
	TIMING_DB=$(TOP_PLACE_DIR)/global.odb TIMING_SDC=$(TOP_SDC) TIMING_LIBS="$(TOP_SLOW_LIBS)" \
	    TIMING_REPORT=$(TOP_PLACE_DIR)/timing_global.txt \
	    $(LAYOUT) flow/ammonite_mcc/timing.tcl 2>&1 | tee $(TOP_PLACE_DIR)/timing_global.log
	TIMING_DB=$(TOP_PLACE_DIR)/ammonite_mcc.odb TIMING_SDC=$(TOP_SDC) TIMING_LIBS="$(TOP_SLOW_LIBS)" \
	    TIMING_REPORT=$(TOP_PLACE_DIR)/timing.txt \
	    $(LAYOUT) flow/ammonite_mcc/timing.tcl 2>&1 | tee $(TOP_PLACE_DIR)/timing.log
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_PLACE_DIR)/ammonite_mcc.def.new \
	    PICTURE_PNG=$(TOP_PLACE_DIR)/ammonite_mcc.png $(PICTURE) flow/ammonite_mcc/picture.tcl
	mv $(TOP_PLACE_DIR)/ammonite_mcc.def.new $@
