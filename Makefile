# ==================================================================
#  Makefile  Build, test and sign-off targets of hacc
# ==================================================================

SHELL := /bin/bash

include flow/flow.mk

SIGNOFF ?= signoff
CONFIG  ?= signoff/hacc.toml

.PHONY: bench model early sign-function ci signoff

# ------------------------------------------------------------------
#  Simulation and model
# ------------------------------------------------------------------

bench:
	tests/bench.sh

model:
	python3 model/test_model.py
	python3 model/sweep.py

# ------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------

sign-function:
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
# The command records the run's figures in runs/signoff.csv.
signoff: final
	@status=0 ; \
	for target in scan-sim xprop clock_report own-targets views ; do \
	    $(MAKE) --no-print-directory $$target || { status=1 ; echo "$$target: failed" ; } ; \
	done ; \
	$(SIGNOFF) run $(CONFIG) -j 8 --record || status=1 ; \
	exit $$status
