# Project checks beyond sign-off: flat timing, shift stagger, cell shares

.PHONY: own_timing own_flat_timing own_stagger own_shares

OWN = build/own_timing
OWN_CORNERS = ss tt ff
OWN_MODES = func shift capture

# Both levels' final netlists and parasitics. Before the top is routed, give
# OWN_TOP_NETLIST=build/ammonite_mcc/place/ammonite_mcc.v and an empty
# OWN_TOP_SPEF, and the runs report the figures but fail on the missing SPEF.
OWN_PART_NETLIST ?= build/mcc_part/final/mcc_part.v
OWN_TOP_NETLIST ?= build/ammonite_mcc/final/ammonite_mcc.v
OWN_PART_SPEF = build/mcc_part/final/mcc_part_$(1).spef
OWN_TOP_SPEF ?= build/ammonite_mcc/final/ammonite_mcc_$$corner.spef
OWN_PART_DEF ?= build/mcc_part/final/mcc_part.def
OWN_TOP_DEF ?= build/ammonite_mcc/final/ammonite_mcc.def

# Cell libraries of one corner and threshold flavors, memories last
OWN_ASAP7 = $(FLOW_HOME)/platforms/asap7
own_libs = $(foreach vt,$(2),$(addprefix $(OWN_ASAP7)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    SEQ_$(vt)VT_$(1)_nldm_220123.lib)) \
    $(OWN_ASAP7)/lib/NLDM/fakeregfile_128x64.lib $(OWN_ASAP7)/lib/NLDM/fakeram_256x64.lib
own_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# One timing session for each mode and corner, run one after another on four
# threads. The open timer reads the flat design, as sign-off does, because
# the layout tool credits no common clock path to an input that is timed from
# a reference register. Each run keeps its exit status, so that every mode
# and corner is reported before the target fails.
OWN_THREADS = 4
STA ?= sta -no_splash -threads $(THREADS) -exit
OWN_FLAT_NAMES = $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(mode)_$(corner)))
own_flat_timing: $(addprefix $(OWN)/flat/,$(addsuffix .status,$(OWN_FLAT_NAMES)))
	@failed=0; for run in $(OWN_FLAT_NAMES); do \
	    status=$$(cat $(OWN)/flat/$$run.status); \
	    figures=$$(grep -h -E '^(setup_wns|setup_tns|hold_wns|hold_tns|insertion_late_max|skew)_ps' $(OWN)/flat/$$run.txt | tr -s ' ' | paste -sd ',' -); \
	    echo "own_flat_timing: $$run exit $$status: $$figures"; \
	    [ "$$status" = 0 ] || failed=1; \
	done; exit $$failed

$(OWN)/flat/%.status: THREADS = $(OWN_THREADS)
$(OWN)/flat/%.status: scripts/flat_timing.tcl scripts/flat_design.tcl FORCE
	@mkdir -p $(@D)
	rm -f $@ $(OWN)/flat/$*.txt
	status=0; mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$(call own_libs,$(call own_upper,$(lastword $(subst _, ,$*))),R L SL)" \
	    FLAT_PART_NETLIST=$(OWN_PART_NETLIST) FLAT_PART_SPEF=$(call OWN_PART_SPEF,$$corner) \
	    FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_TOP_SPEF=$(OWN_TOP_SPEF) FLAT_REPORT=$(OWN)/flat/$* \
	    $(STA) scripts/flat_timing.tcl 2>&1 | tee $(OWN)/flat/$*.log || status=$$?; \
	echo $$status > $@

# Shift clocks of the four groups at each corner
own_stagger: $(foreach corner,$(OWN_CORNERS),$(OWN)/stagger/shift_$(corner).status)
	@failed=0; for corner in $(OWN_CORNERS); do \
	    status=$$(cat $(OWN)/stagger/shift_$$corner.status); \
	    figures=$$(grep -h -E '^(offsets|steps)_ps' $(OWN)/stagger/shift_$$corner.txt | tr -s ' ' | paste -sd ',' -); \
	    echo "own_stagger: $$corner exit $$status: $$figures"; \
	    [ "$$status" = 0 ] || failed=1; \
	done; exit $$failed

$(OWN)/stagger/shift_%.status: THREADS = $(OWN_THREADS)
$(OWN)/stagger/shift_%.status: scripts/stagger_offsets.tcl scripts/flat_design.tcl FORCE
	@mkdir -p $(@D)
	rm -f $@ $(OWN)/stagger/shift_$*.txt
	status=0; corner=$*; \
	FLAT_MODE=shift FLAT_CORNER=$$corner FLAT_LIBS="$(call own_libs,$(call own_upper,$*),R L SL)" \
	    FLAT_PART_NETLIST=$(OWN_PART_NETLIST) FLAT_PART_SPEF=$(call OWN_PART_SPEF,$$corner) \
	    FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_TOP_SPEF=$(OWN_TOP_SPEF) FLAT_REPORT=$(OWN)/stagger/shift_$* \
	    $(STA) scripts/stagger_offsets.tcl 2>&1 | tee $(OWN)/stagger/shift_$*.log || status=$$?; \
	echo $$status > $@

# Threshold-voltage and hold-buffer shares, utilization and channels
OWN_LEFS = $(OWN_ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(OWN_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(OWN_ASAP7)/lef/fakeregfile_128x64.lef $(OWN_ASAP7)/lef/fakeram_256x64.lef
own_shares: $(OWN)/shares/shares.pass

$(OWN)/shares/shares.pass: scripts/cell_shares.py FORCE
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/cell_shares.py --libs $(call own_libs,TT,R L SL) --lefs $(OWN_LEFS) \
	    --partition-def $(OWN_PART_DEF) --top-def $(OWN_TOP_DEF) 2>&1 | tee $(OWN)/shares/shares.log
	touch $@

own_timing: own_flat_timing own_stagger own_shares own_sdf_sim

# Spare clusters of both final layouts, with a table and a picture of each,
# and the check run once on a layout with one cluster taken out, which it
# must fail
.PHONY: own_spares own_spares_broken
SPARES = build/own_checks/spares
PYTHON_EXE ?= python3
SPARE_PICTURE = $(PYTHON_EXE) scripts/spare_picture.py
SPARE_RADIUS_mcc_part = 30
SPARE_RADIUS_ammonite_mcc = 40
SPARE_LEFS_mcc_part = $(OWN_LEFS)
SPARE_LEFS_ammonite_mcc = $(OWN_LEFS) build/mcc_part/views/mcc_part.lef
SPARE_DEF_mcc_part = $(OWN_PART_DEF)
SPARE_DEF_ammonite_mcc = $(OWN_TOP_DEF)
own_spares: $(SPARES)/mcc_part.pass $(SPARES)/ammonite_mcc.pass own_spares_broken

$(SPARES)/%.pass: scripts/spare_check.py scripts/spare_picture.py FORCE
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/spare_check.py --level $* --def $(SPARE_DEF_$*) --lefs $(SPARE_LEFS_$*) \
	    --radius $(SPARE_RADIUS_$*) --table $(SPARES)/$*.txt 2>&1 | tee $(SPARES)/$*.log
	$(SPARE_PICTURE) --def $(SPARE_DEF_$*) --lefs $(SPARE_LEFS_$*) --radius $(SPARE_RADIUS_$*) \
	    --png $(SPARES)/$*.png
	touch $@

own_spares_broken: THREADS = 2
own_spares_broken: scripts/spare_check.py tests/spares/remove_cluster.tcl FORCE
	@mkdir -p $(SPARES)
	SPARE_LEFS="$(SPARE_LEFS_mcc_part)" SPARE_DEF=$(SPARE_DEF_mcc_part) SPARE_OUT=$(SPARES)/broken.def \
	    $(LAYOUT) tests/spares/remove_cluster.tcl
	@if python3 scripts/spare_check.py --level mcc_part --def $(SPARES)/broken.def --lefs $(SPARE_LEFS_mcc_part) \
	    --radius $(SPARE_RADIUS_mcc_part) > $(SPARES)/broken.log 2>&1; then \
	    echo "own_spares_broken: the check passed a layout with a cluster taken out"; exit 1; \
	else grep FAIL $(SPARES)/broken.log; echo "own_spares_broken: the check failed it, as it must"; fi
