# ==================================================================
#  Makefile  Build, test and sign-off targets of hacc
# ==================================================================

SHELL := /bin/bash

include flow/flow.mk

SIGNOFF ?= signoff
CONFIG  ?= signoff/hacc.toml

.PHONY: bench model early sign-function ci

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

early: $(BUILD_DIR)/place.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD_DIR)/place.odb

# ------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------

ci: sign-function place check early
