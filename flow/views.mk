# Hand-off views of both levels

include tools/tools.mk

.PHONY: views FORCE

VIEWS = build/views
VIEWS_WORK = $(VIEWS)/work
VIEWS_MODES = func shift capture
VIEWS_CORNERS = ss tt ff

# Every hand-off view begins with the make target, the layout run and the
# newest commit of the level's layout sources. That commit, not the
# checked-out one, keeps the views of a later checkout with the same sources
# equal to the committed ones. The partition's views that the top's flow
# reads keep the layout tool's own line, so that a commit alone starts no new
# top layout.
VIEWS_RUN ?= r26
VIEWS_SOURCES_mcc_part = rtl/lib rtl/part rtl/models $(wildcard constraints/mcc_part.*) tools flow/spares.tcl \
    flow/views.mk flow/mcc_part.mk flow/mcc_part scripts/mode_sdc.tcl scripts/views_check.py
VIEWS_SOURCES_ammonite_mcc = rtl constraints tools flow/spares.tcl flow/views.mk flow/mcc_part.mk flow/mcc_part \
    flow/ammonite_mcc.mk flow/ammonite_mcc scripts/mode_sdc.tcl scripts/views_check.py
views_commit = $(or $(shell git log -1 --format=%h -- $(VIEWS_SOURCES_$(1)) 2>/dev/null),unknown)
view_header = python3 scripts/views_check.py header --line "make $(1), run $(VIEWS_RUN), commit $(call views_commit,$(2))"

# Final layouts the views come from. Point VIEWS_TOP_FINAL at a frozen copy
# while the top is being rebuilt, so that a run does not mix two layouts.
VIEWS_PART_FINAL ?= build/mcc_part/final
VIEWS_TOP_FINAL ?= build/ammonite_mcc/final

# The sources are read as built and never remade from here, so that a run of
# the views cannot start either level's flow again.
VIEWS_PART_SOURCES = $(addprefix $(VIEWS_PART_FINAL)/mcc_part,.odb .def .gds .v $(VIEWS_CORNERS:%=_%.spef)) \
    $(PART_VIEWS)/mcc_part.lef $(VIEWS_CORNERS:%=$(PART_VIEWS)/mcc_part_%.lib)
VIEWS_TOP_SOURCES = $(addprefix $(VIEWS_TOP_FINAL)/ammonite_mcc,.odb .def .gds .v $(VIEWS_CORNERS:%=_%.spef)) \
    $(VIEWS_CORNERS:%=$(PART_VIEWS)/mcc_part_%.lib)

views: $(VIEWS)/mcc_part/MANIFEST $(VIEWS)/ammonite_mcc/MANIFEST
	@status=0; \
	python3 scripts/views_check.py check --level mcc_part --views $(VIEWS)/mcc_part \
	    --def $(VIEWS_PART_FINAL)/mcc_part.def \
	    $(foreach kind,.gds .v $(VIEWS_CORNERS:%=_%.spef),--copy mcc_part$(kind)=$(VIEWS_PART_FINAL)/mcc_part$(kind)) \
	    $(foreach kind,.lef $(VIEWS_CORNERS:%=_%.lib),--copy mcc_part$(kind)=$(PART_VIEWS)/mcc_part$(kind)) \
	    || status=1; \
	python3 scripts/views_check.py check --level ammonite_mcc --views $(VIEWS)/ammonite_mcc \
	    --def $(VIEWS_TOP_FINAL)/ammonite_mcc.def \
	    $(foreach kind,.gds .v $(VIEWS_CORNERS:%=_%.spef),--copy ammonite_mcc$(kind)=$(VIEWS_TOP_FINAL)/ammonite_mcc$(kind)) \
	    || status=1; \
	exit $$status

# Partition: layout, netlist and parasitics of the final layout, with the
# abstract and timing views that part_views wrote from it
$(VIEWS_WORK)/mcc_part.sha: FORCE
	$(call stamp,$(VIEWS_PART_SOURCES) $(PART_SDC_FILES) scripts/mode_sdc.tcl scripts/views_check.py tools/tools.mk,$(SLOW_LIBS))

# Each mode's constraints as the final layout resolves them at SS. The
# written file names the reference registers and clock pins itself, so it
# reads without the sign-off helper and the project's folders, which the
# committed constraints source.
$(VIEWS)/mcc_part/mcc_part.%.sdc: $(VIEWS_WORK)/mcc_part.sha
	@echo "views: mcc_part $* constraints"
	@mkdir -p $(@D)
	SDC_DB=$(VIEWS_PART_FINAL)/mcc_part.odb SDC_LIBS="$(SLOW_LIBS)" SDC_SPEF=$(VIEWS_PART_FINAL)/mcc_part_ss.spef \
	    SDC_MODE=constraints/mcc_part.$*.sdc SDC_OUT=$@ \
	    $(LAYOUT) scripts/mode_sdc.tcl 2>&1 | tee $(VIEWS_WORK)/mcc_part.$*.sdc.log
	$(call view_header,views,mcc_part) $@

$(VIEWS)/mcc_part/MANIFEST: $(VIEWS_WORK)/mcc_part.sha $(VIEWS_MODES:%=$(VIEWS)/mcc_part/mcc_part.%.sdc)
	@echo "views: mcc_part copies and manifest"
	cp $(addprefix $(VIEWS_PART_FINAL)/mcc_part,.gds .v $(VIEWS_CORNERS:%=_%.spef)) $(@D)/
	cp $(PART_VIEWS)/mcc_part.lef $(VIEWS_CORNERS:%=$(PART_VIEWS)/mcc_part_%.lib) $(@D)/
	$(call view_header,views,mcc_part) $(@D)/mcc_part.lef $(VIEWS_CORNERS:%=$(@D)/mcc_part_%.lib)
	python3 scripts/views_check.py manifest $(@D)

# Top: timing views one corner a session, each with the partition's view of
# the same corner, and the abstract with the fast one
VIEWS_TOP_LIBS_ss = $(call top_corner_libs,SS) $(PART_VIEWS)/mcc_part_ss.lib
VIEWS_TOP_LIBS_tt = $(call top_corner_libs,TT) $(PART_VIEWS)/mcc_part_tt.lib
VIEWS_TOP_LIBS_ff = $(call top_corner_libs,FF) $(PART_VIEWS)/mcc_part_ff.lib

$(VIEWS_WORK)/ammonite_mcc.sha: FORCE
	$(call stamp,$(VIEWS_TOP_SOURCES) $(TOP_SDC_FILES) flow/ammonite_mcc/views.tcl scripts/mode_sdc.tcl \
	    scripts/views_check.py tools/tools.mk,$(TOP_SLOW_LIBS) $(TOP_SDC))

# One corner's session: $(1) corner, $(2) more settings
views_top_lib = VIEW_DB=$(VIEWS_TOP_FINAL)/ammonite_mcc.odb VIEW_SDC=$(TOP_SDC) VIEW_LIBS="$(VIEWS_TOP_LIBS_$(1))" \
    VIEW_SPEF=$(VIEWS_TOP_FINAL)/ammonite_mcc_$(1).spef VIEW_LIB=$(@D)/ammonite_mcc_$(1).lib $(2) \
    $(LAYOUT) flow/ammonite_mcc/views.tcl 2>&1 | tee $(VIEWS_WORK)/ammonite_mcc_$(1).lib.log

$(VIEWS)/ammonite_mcc/ammonite_mcc.lef: $(VIEWS_WORK)/ammonite_mcc.sha
	@echo "views: ammonite_mcc timing views and abstract"
	@mkdir -p $(@D)
	$(call views_top_lib,ss)
	$(call views_top_lib,tt)
	$(call views_top_lib,ff,VIEW_LEF=$@.new)
	$(call view_header,views,ammonite_mcc) $@.new $(VIEWS_CORNERS:%=$(@D)/ammonite_mcc_%.lib)
	mv $@.new $@

# Each mode's constraints at SS, as for the partition
$(VIEWS)/ammonite_mcc/ammonite_mcc.%.sdc: $(VIEWS_WORK)/ammonite_mcc.sha
	@echo "views: ammonite_mcc $* constraints"
	@mkdir -p $(@D)
	SDC_DB=$(VIEWS_TOP_FINAL)/ammonite_mcc.odb SDC_LIBS="$(TOP_SLOW_LIBS)" \
	    SDC_SPEF=$(VIEWS_TOP_FINAL)/ammonite_mcc_ss.spef SDC_MODE=constraints/ammonite_mcc.$*.sdc SDC_OUT=$@ \
	    $(LAYOUT) scripts/mode_sdc.tcl 2>&1 | tee $(VIEWS_WORK)/ammonite_mcc.$*.sdc.log
	$(call view_header,views,ammonite_mcc) $@

$(VIEWS)/ammonite_mcc/MANIFEST: $(VIEWS)/ammonite_mcc/ammonite_mcc.lef \
    $(VIEWS_MODES:%=$(VIEWS)/ammonite_mcc/ammonite_mcc.%.sdc)
	@echo "views: ammonite_mcc copies and manifest"
	cp $(addprefix $(VIEWS_TOP_FINAL)/ammonite_mcc,.gds .v $(VIEWS_CORNERS:%=_%.spef)) $(@D)/
	python3 scripts/views_check.py manifest $(@D)
