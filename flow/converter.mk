# Equivalence of the coefficient converter, alone and inside the top's netlist

include tools/tools.mk

.PHONY: converter_equivalence converter_equivalence_broken

CONVERTER_WORK ?= build/converter_equivalence
CONVERTER_EQUIVALENCE = tools/converter_equivalence.sh
CONVERTER_TOP_NETLIST ?= $(TOP_SYNTH_DIR)/ammonite_mcc.v
CONVERTER_BROKEN_REGISTER ?= partial_high[102]

# Settings of the top's synthesis, whose flow defines these names
CONVERTER_WORDS = "libs=$(TOP_CELL_LIBS)" top_netlist=$(CONVERTER_TOP_NETLIST) "top_rtl=$(TOP_RTL)" \
    "top_libs=$(TOP_SLOW_LIBS)" top_hints=$(TOP_SYNTH_DIR)/stages threads=4 budget=1800

converter_equivalence:
	@echo "equivalence: coefficient_convert alone and in $(CONVERTER_TOP_NETLIST)"
	$(CONVERTER_EQUIVALENCE) work=$(CONVERTER_WORK) $(CONVERTER_WORDS)

# Swap one gate before a product register in copies of both netlists, which
# both proofs must find unequal
converter_equivalence_broken:
	@echo "equivalence: broken copies of coefficient_convert, before $(CONVERTER_BROKEN_REGISTER)"
	$(CONVERTER_EQUIVALENCE) work=$(CONVERTER_WORK)/broken "broken=$(CONVERTER_BROKEN_REGISTER)" $(CONVERTER_WORDS)
