# ==================================================================
#  Makefile  Build, test and sign-off targets of hacc
# ==================================================================

SHELL := /bin/bash

include flow/flow.mk

SIGNOFF ?= signoff
CONFIG  ?= signoff/hacc.toml

.PHONY: bench model early sign-function ci signoff release-fingerprints

# ------------------------------------------------------------------
#  Simulation and model
# ------------------------------------------------------------------

# The testbench of the patched copy, in the copy's own build folder
bench: $(SRC_DIR)/design.json
	$(SRC_DIR)/tests/bench.sh

model:
	python3 model/test_model.py
	python3 model/sweep.py

# ------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------

sign-function: $(SRC_DIR)/design.json
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# On the placed database with its scan chains stitched, so that the
# exceptions on the chain ends match their paths
early: $(BUILD_DIR)/scan.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD_DIR)/scan.odb

# ------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------

ci: sign-function place scan check early

# ------------------------------------------------------------------
#  Whole sign-off
# ------------------------------------------------------------------

# From a clean checkout to GDS, then the project's own scripts and the
# sign-off command. Every step runs, and any failure fails the target.
# The command records each run's figures in runs/signoff.csv.
signoff: final
	@status=0 ; \
	for target in scan-sim xprop clock_report own-targets views ; do \
	    $(MAKE) --no-print-directory $$target || { status=1 ; echo "$$target: failed" ; } ; \
	done ; \
	$(SIGNOFF) run $(CONFIG) -j 8 --record || status=1 ; \
	$(MAKE) --no-print-directory release-fingerprints || status=1 ; \
	exit $$status

# The stages of the build against those of the release's run record
RELEASE_RECORD ?= runs/r26_fingerprints.txt
release-fingerprints: $(BUILD_DIR)/6_final.gds
	@grep -v '^#' $(RELEASE_RECORD) | diff - $(FINGERPRINTS) \
	    && echo "release fingerprints: all $$(grep -vc '^#' $(RELEASE_RECORD)) stages equal $(RELEASE_RECORD)" \
	    || { echo "release fingerprints: differ from $(RELEASE_RECORD)" ; exit 1 ; }
