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

# One timer session for each mode and corner, three at a time with make -j3
OWN_FLAT_RUNS = $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(OWN)/flat/$(mode)_$(corner).pass))
own_flat_timing: $(OWN_FLAT_RUNS)

$(OWN)/flat/%.pass: scripts/flat_timing.tcl scripts/flat_design.tcl FORCE
	@mkdir -p $(@D)
	rm -f $@
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$(call own_libs,$(call own_upper,$(lastword $(subst _, ,$*))),R L)" \
	    FLAT_PART_NETLIST=$(OWN_PART_NETLIST) FLAT_PART_SPEF=$(call OWN_PART_SPEF,$$corner) \
	    FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_TOP_SPEF=$(OWN_TOP_SPEF) FLAT_REPORT=$(OWN)/flat/$* \
	    sta -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee $(OWN)/flat/$*.log
	touch $@

# Shift clocks of the four groups at each corner
OWN_STAGGER_RUNS = $(foreach corner,$(OWN_CORNERS),$(OWN)/stagger/shift_$(corner).pass)
own_stagger: $(OWN_STAGGER_RUNS)

$(OWN)/stagger/shift_%.pass: scripts/stagger_offsets.tcl scripts/flat_design.tcl FORCE
	@mkdir -p $(@D)
	rm -f $@
	corner=$*; \
	FLAT_MODE=shift FLAT_CORNER=$$corner FLAT_LIBS="$(call own_libs,$(call own_upper,$*),R L)" \
	    FLAT_PART_NETLIST=$(OWN_PART_NETLIST) FLAT_PART_SPEF=$(call OWN_PART_SPEF,$$corner) \
	    FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_TOP_SPEF=$(OWN_TOP_SPEF) FLAT_REPORT=$(OWN)/stagger/shift_$* \
	    sta -no_splash -exit scripts/stagger_offsets.tcl 2>&1 | tee $(OWN)/stagger/shift_$*.log
	touch $@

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

own_timing: own_flat_timing own_stagger own_shares
