# ==================================================================
#  Makefile  Build, test and sign-off targets of hacc
# ==================================================================

SHELL := /bin/bash

include flow/flow.mk
include eco/eco1.mk

SIGNOFF ?= signoff
CONFIG  ?= signoff/hacc.toml

.PHONY: bench model early sign-function sign-function-eco1 ci signoff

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

# Release 1.1 on the patched copy of the RTL and bench
sign-function-eco1: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants

# On the placed database with its scan chains stitched, so that the
# exceptions on the chain ends match their paths
early: $(BUILD_DIR)/scan.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD_DIR)/scan.odb

# ------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------

ci: sign-function sign-function-eco1 place scan check early

# ------------------------------------------------------------------
#  Whole sign-off
# ------------------------------------------------------------------

# From a clean checkout to GDS, then the project's own scripts and the
# sign-off command, first for release 1.0.1 and then for the release 1.1
# ECO on its final database. Every step runs, and any failure fails the
# target. The command records each run's figures in runs/signoff.csv.
signoff: final
	@status=0 ; \
	for target in scan-sim xprop clock_report own-targets views ; do \
	    $(MAKE) --no-print-directory $$target || { status=1 ; echo "$$target: failed" ; } ; \
	done ; \
	$(SIGNOFF) run $(CONFIG) -j 8 --record || status=1 ; \
	$(MAKE) --no-print-directory release-fingerprints || status=1 ; \
	$(MAKE) --no-print-directory eco1-signoff || status=1 ; \
	exit $$status
