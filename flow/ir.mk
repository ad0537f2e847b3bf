# Static IR drop of the top, each partition's current spread over its pins

.PHONY: own_ir own_ir_burst own_ir_shift

IR_OUT ?= build/own_ir
IR_RUNS ?= build/signoff
IR_ASAP7 = $(FLOW_HOME)/platforms/asap7/lef
IR_CELL_LEFS = $(addprefix $(IR_ASAP7)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram_256x64.lef)
IR_TOP_DEF ?= build/ammonite_mcc/final/ammonite_mcc.def
IR_PART_DEF ?= build/mcc_part/final/mcc_part.def
IR_PART_LEF ?= build/mcc_part/views/mcc_part.lef
IR_BUMPS ?= signoff/ammonite_mcc.bumps.toml
IR_LIMITS ?= signoff/ammonite_mcc.limits.toml

# Power of the newest sign-off run of a design that wrote instance power, the
# shift runs told apart by "shift" in the folder's name
ir_newest = $(shell for table in $$(ls -t $(IR_RUNS)/*/power/instances.tsv 2>/dev/null); do \
    run=$${table%/power/instances.tsv}; \
    if grep -qs '"top": "$(1)"' $$run/report.json && echo $$run | grep -q $(2) shift; then echo $$run; break; fi; done)
IR_TOP_RUN ?= $(call ir_newest,ammonite_mcc,-v)
IR_PART_RUN ?= $(call ir_newest,mcc_part,-v)
IR_PART_SHIFT_RUN ?= $(call ir_newest,mcc_part,-e)

# With no shift run of the top, its cells keep their burst power
IR_TOP_SHIFT_RUN ?= $(or $(call ir_newest,ammonite_mcc,-e),$(IR_TOP_RUN))

# Give IR_UNPLACED=even to spread the power of partition cells that the
# partition's DEF no longer holds, when its power run is older than its layout
IR_UNPLACED ?= fail
IR_FLAGS ?=
# Pin the numerical library's threads, which would otherwise take every core
IR_SPREAD = OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) python3 scripts/ir_spread.py --tech-lef $(IR_ASAP7)/asap7_tech_1x_201209.lef \
    --cell-lef $(IR_CELL_LEFS) --part-lef $(IR_PART_LEF) --top-def $(IR_TOP_DEF) --part-def $(IR_PART_DEF) \
    --bumps $(IR_BUMPS) --limits $(IR_LIMITS) --unplaced $(IR_UNPLACED) $(IR_FLAGS)

# Run both workloads with make -k, so that one's failure leaves the other's run
own_ir: own_ir_burst own_ir_shift

own_ir_burst:
	@test -n "$(IR_TOP_RUN)" -a -n "$(IR_PART_RUN)" || { echo "own_ir: no burst power runs under $(IR_RUNS)"; exit 1; }
	$(IR_SPREAD) --workload burst --top-power $(IR_TOP_RUN)/power/instances.tsv \
	    --part-power $(IR_PART_RUN)/power/instances.tsv --part-report $(IR_PART_RUN)/report.json --out $(IR_OUT)/burst

own_ir_shift:
	@test -n "$(IR_TOP_SHIFT_RUN)" -a -n "$(IR_PART_SHIFT_RUN)" || { echo "own_ir: no shift power runs under $(IR_RUNS)"; exit 1; }
	$(IR_SPREAD) --workload shift --top-power $(IR_TOP_SHIFT_RUN)/power/instances.tsv \
	    --part-power $(IR_PART_SHIFT_RUN)/power/instances.tsv --part-report $(IR_PART_SHIFT_RUN)/report.json \
	    --out $(IR_OUT)/shift
