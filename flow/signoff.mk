# Whole sign-off of both levels, rebuilt from committed files

.PHONY: signoff signoff_part signoff_top own_checks

SIGNOFF_JOBS ?= 4
SIGNOFF_OUT = build/signoff

# Give SIGNOFF_FLAGS=--record to write the whole runs' figures to
# runs/signoff.csv, which is then committed
SIGNOFF_FLAGS ?=

# Run with make -k, so that one level's failure leaves the other's run
signoff: signoff_part signoff_top own_checks

# Partition: every check with the burst workload, then the shift workload's
# power and drop, the second run whatever the first's verdict
signoff_part: part_views part_final_equivalence $(VIEWS)/mcc_part/MANIFEST
	status=0; \
	signoff run signoff/mcc_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mcc_part || status=1; \
	signoff run signoff/mcc_part.toml -D workload=shift --only power,ir -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/mcc_part_shift || status=1; \
	exit $$status

# Top: the same, with the partitions' views and GDS. Both levels' runs
# compare the committed hand-off views with the ones just built.
signoff_top: top_final $(VIEWS)/ammonite_mcc/MANIFEST
	status=0; \
	signoff run signoff/ammonite_mcc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ammonite_mcc || status=1; \
	signoff run signoff/ammonite_mcc.toml -D workload=shift --only power,ir -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ammonite_mcc_shift || status=1; \
	exit $$status

# The project's own checks on the final layouts, one after another, each
# with its verdict and time in build/own_checks/verdicts.txt
OWN_CHECKS = scan_shift_sim scan_shift_sim_top top_scan_check reset_xcheck mbist_netlist_sim column_clock_sim \
    own_sdf_sim scan_sequence_sim own_flat_timing own_stagger own_shares own_ir_burst own_ir_shift \
    top_port_paths own_spares converter_equivalence converter_equivalence_broken
OWN_VERDICTS = build/own_checks/verdicts.txt
own_checks: part_views top_final
	@mkdir -p $(dir $(OWN_VERDICTS))
	@rm -f $(OWN_VERDICTS)
	@status=0; for check in $(OWN_CHECKS); do \
	    started=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    echo "$$check $$verdict $$(($$(date +%s) - started)) s" >> $(OWN_VERDICTS); \
	done; \
	echo "own checks, verdict and seconds:"; cat $(OWN_VERDICTS); exit $$status

# Committed hand-off copy of both levels' views, which the whole runs
# compare with the ones just built, and of their sign-off reports, taken
# after the whole runs
.PHONY: handoff_views handoff
handoff_views: views
	python3 scripts/handoff.py --level mcc_part --views $(VIEWS)/mcc_part --out handoff/mcc_part
	python3 scripts/handoff.py --level ammonite_mcc --views $(VIEWS)/ammonite_mcc --out handoff/ammonite_mcc

handoff: views
	python3 scripts/handoff.py --level mcc_part --views $(VIEWS)/mcc_part --run $(SIGNOFF_OUT)/mcc_part \
	    --shift-run $(SIGNOFF_OUT)/mcc_part_shift --out handoff/mcc_part
	python3 scripts/handoff.py --level ammonite_mcc --views $(VIEWS)/ammonite_mcc --run $(SIGNOFF_OUT)/ammonite_mcc \
	    --shift-run $(SIGNOFF_OUT)/ammonite_mcc_shift --out handoff/ammonite_mcc
