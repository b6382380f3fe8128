# ============================================================================
# Makefile  build, test and sign-off of the psprx block
# ============================================================================
SHELL   := /bin/bash
PYTHON  ?= python3
BUILD   ?= build/psprx
THREADS ?= 4
export THREADS

.PHONY: all test model-test bench key-bound four-state scan-flush cases ci ci-flow early check-floorplan signoff clean

all: place

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

bench:
	signoff run signoff/psprx.toml --only lock,design,bench,mutants,coverage -j $(THREADS)

key-bound:
	$(PYTHON) tests/key_bound.py

four-state:
	$(PYTHON) tests/four_state.py

scan-flush: $(BUILD)/4_place.odb
	$(PYTHON) tests/scan_flush.py $(BUILD)/4_place.odb

test: model-test bench key-bound four-state

# ----------------------------------------------------------------------------
# Implementation stages
# ----------------------------------------------------------------------------
include flow/flow.mk
include flow/route.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
early: $(BUILD)/4_place.odb
	signoff run signoff/psprx.toml --early $(BUILD)/4_place.odb

check-floorplan: $(BUILD)/4_place.odb
	openroad -python -exit flow/check_floorplan.py $(BUILD)/4_place.odb

ci-flow: place early check-floorplan scan-flush

ci: test ci-flow

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole level from RTL to GDS, the sign-off command and the project's own
# checks on the final layout. It takes hours and runs outside CI. Every check
# runs even when an earlier one fails, and the target fails if any did.
signoff: finish
	@status=0; \
	signoff run signoff/psprx.toml -j $(THREADS) || status=1; \
	$(PYTHON) tests/four_state.py || status=1; \
	$(PYTHON) tests/key_bound.py || status=1; \
	openroad -python -exit flow/check_floorplan.py $(BUILD)/6_final.odb || status=1; \
	$(PYTHON) tests/scan_flush.py $(BUILD)/6_final.odb || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
