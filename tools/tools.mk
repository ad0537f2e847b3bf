# Tool commands of the flow

THREADS ?= 6
GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck

# Synthesis of one level by tools/synth.tcl into the folder $(1). The run
# record makes a constraint that fails to apply end the run with an error.
synthesize = $(GATESYN) --run-record $(1)/run.json tools/synth.tcl threads=$(THREADS) out=$(1)

# A session of the layout tool on one script
LAYOUT = $(LAYPNR) -no_splash -threads $(THREADS) -exit

# The stock flow's stages, run by the layout tool
STOCK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS)

# The layout tool draws no picture, so OpenROAD draws it from the DEF
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(THREADS) -exit

# Equivalence of a netlist with the RTL, by tools/equivalence.sh
EQUIVALENCE = tools/equivalence.sh

# Synthesis of the top level, which wraps tools/synth.tcl
SYNTHESIZE_TOP = $(GATESYN) tools/synth_top.tcl threads=$(THREADS)

# Overflow and router violations from the routing logs
ROUTE_FIGURES = python3 tools/route_figures.py
ROUTE_RESERVE = python3 tools/route_reserve.py

# Four-state simulation of one bench, by tools/simulate.sh
SIMULATE = tools/simulate.sh
SIM_THREADS ?= 3
