# AMMONITE-MCC build

include flow/mcc_part.mk
include flow/ammonite_mcc.mk
include flow/converter.mk
include flow/checks.mk
include flow/targets.mk
include flow/views.mk
include flow/signoff.mk
include flow/ir.mk

.DEFAULT_GOAL := all
.PHONY: all model vectors vectors_check bench ci images

all: part_all top_place

# Reference model and the bench's vectors
model:
	python3 model/test_model.py

vectors:
	python3 model/make_cases.py

vectors_check:
	rm -rf build/vectors_check
	mkdir -p build/vectors_check/tests
	cp -r model build/vectors_check/
	python3 build/vectors_check/model/make_cases.py
	diff -r -x README.rst tests/cases build/vectors_check/tests/cases
	@echo "vectors_check: committed vectors equal the generator's"

# Top-level bench on the RTL
bench:
	python3 scripts/run_bench.py

# Continuous integration, as .ci/run calls it
ci:
	bash scripts/ci.sh

# Layout pictures for the documents, scaled down from the final layouts' and
# the spare check's
images:
	convert build/ammonite_mcc/final/ammonite_mcc.png -resize 960x doc/images/layout.png
	convert build/mcc_part/final/mcc_part.png -resize 600x doc/images/mcc_part.png
	convert build/own_checks/spares/mcc_part.png -resize 600x doc/images/spares_mcc_part.png
	convert build/own_checks/spares/ammonite_mcc.png -resize 960x doc/images/spares_ammonite_mcc.png
