# ============================================================================
# Makefile  build, test and sign-off of the psprx block
# ============================================================================
SHELL   := /bin/bash
PYTHON  ?= python3
BUILD   ?= build/psprx
THREADS ?= 4
export THREADS

.PHONY: drop-maps all test model-test bench key-bound four-state port-probe bank-port-test config-probe scan-flush cases ci ci-flow early check-floorplan check-floorplan-test check-supplies check-supplies-test signoff clean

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

port-probe:
	$(PYTHON) tb/port_probe.py

bank-port-test:
	$(PYTHON) tests/bank_port.py

config-probe:
	$(PYTHON) tb/config_probe.py

include formal/formal.mk

scan-flush: $(BUILD)/4_place.odb
	$(PYTHON) tests/scan_flush.py $(BUILD)/4_place.odb

test: model-test bench key-bound four-state port-probe bank-port-test config-probe vt-mix-test views-check-test

# ----------------------------------------------------------------------------
# Implementation stages
# ----------------------------------------------------------------------------
include flow/flow.mk
include flow/route.mk
include flow/vt.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
early: $(BUILD)/4_place.odb
	signoff run signoff/psprx.toml --early $(BUILD)/4_place.odb

check-floorplan: $(BUILD)/4_place.odb
	openroad -python -exit flow/check_floorplan.py $(BUILD)/4_place.odb

# The floorplan check must fail on a placed database with one fault for each
# rule (tests/cases/bad_floorplan), with each fault named.
FLOORPLAN_FAULTS := "is in R90" "ingress pin scan_in\[0\]" "instances in the notch" \
                    "no obstruction covers the notch on M5" "scan flops on no chain" \
                    "which no spare tie cell drives" "lies in a keep-out" "from its nearest stack"

check-floorplan-test: $(BUILD)/4_place.odb
	@openroad -exit -no_init tests/cases/bad_floorplan/break_floorplan.tcl > $(BUILD)/bad_floorplan.log 2>&1 \
	  || { tail -n 20 $(BUILD)/bad_floorplan.log; echo "check-floorplan-test: FAIL, the bad database was not written"; exit 1; }
	@openroad -python -exit flow/check_floorplan.py $(BUILD)/bad_floorplan/4_place.odb > $(BUILD)/bad_floorplan.txt 2>&1; \
	result=$$?; status=0; \
	if [ $$result -ne 1 ]; then echo "check-floorplan-test: FAIL, exit status $$result on the bad database"; status=1; fi; \
	for finding in $(FLOORPLAN_FAULTS); do \
	  if grep -q "^FAIL .*$$finding" $(BUILD)/bad_floorplan.txt; then echo "check-floorplan-test: PASS, found '$$finding'"; \
	  else echo "check-floorplan-test: FAIL, '$$finding' not found"; status=1; fi; \
	done; \
	[ $$status -eq 0 ] || cat $(BUILD)/bad_floorplan.txt; exit $$status

check-supplies: $(BUILD)/4_place.odb
	SUPPLY_DB=$(BUILD)/4_place.odb openroad -exit -no_init flow/check_supplies.tcl

# The supply check must fail on a placed database with a spare gate's VDD pin
# on no net and on one with a logic cell's VSS pin on VDD.
SUPPLY_FAULTS := open:VDD.*is.on.no.net wrong:VSS.*is.on.VDD,.not.VSS

check-supplies-test: $(BUILD)/4_place.odb
	@openroad -exit -no_init tests/cases/bad_supply/break_supply.tcl > $(BUILD)/bad_supply.log 2>&1 \
	  || { tail -n 20 $(BUILD)/bad_supply.log; echo "check-supplies-test: FAIL, the bad databases were not written"; exit 1; }
	@status=0; \
	for case in $(SUPPLY_FAULTS); do \
	  name=$${case%%:*}; finding=$${case#*:}; \
	  SUPPLY_DB=$(BUILD)/bad_supply/$$name.odb openroad -exit -no_init flow/check_supplies.tcl > $(BUILD)/bad_supply/$$name.txt 2>&1; \
	  result=$$?; \
	  if [ $$result -eq 1 ] && grep -q "$$finding" $(BUILD)/bad_supply/$$name.txt && grep -q "^check_supplies: FAIL" $(BUILD)/bad_supply/$$name.txt; then \
	    echo "check-supplies-test: PASS, $$name fails"; \
	  else \
	    echo "check-supplies-test: FAIL, $$name gave exit status $$result"; cat $(BUILD)/bad_supply/$$name.txt; status=1; \
	  fi; \
	done; \
	exit $$status

ci-flow: place early check-floorplan check-floorplan-test check-supplies check-supplies-test scan-flush

ci: test ci-flow

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole level from RTL to GDS, then two branches side by side: the
# sign-off command and the project's own checks on the final layout
# (signoff-block), and the Vt recovery ECO on that layout, its sign-off, its
# mix and the hand-off views with their check (signoff-vt). The recovery reads
# only the frozen database, so neither branch reads what the other writes.
# It takes hours and runs outside CI. Every check runs even when an earlier
# one fails, and the target fails if any did. Each failure is marked in a
# file, since each line runs in a shell of its own, and each sub-make has a
# line to itself so that make -n runs nothing else.
SIGNOFF_FAILED := $(BUILD)/signoff.failed

# Parallel jobs of the sign-off command in this target. Its results do not
# depend on them: psprx's report at 8 jobs (r11) and at 4 (rel11) agree item
# by item. psprx's sign-off took 53 minutes at 4 jobs in rel11 and 28 at 8 in
# r11.
SIGNOFF_JOBS ?= 8

.PHONY: signoff-block signoff-vt

signoff: finish
	@rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -j 2 signoff-block signoff-vt || touch $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff: at least one check failed"; exit 1; fi

signoff-block:
	@signoff run signoff/psprx.toml -j $(SIGNOFF_JOBS) || touch $(SIGNOFF_FAILED)
	@$(PYTHON) tests/four_state.py || touch $(SIGNOFF_FAILED)
	@$(PYTHON) tests/key_bound.py || touch $(SIGNOFF_FAILED)
	@$(PYTHON) tb/port_probe.py || touch $(SIGNOFF_FAILED)
	@$(PYTHON) tb/config_probe.py || touch $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory formal formal-bad || touch $(SIGNOFF_FAILED)
	@openroad -python -exit flow/check_floorplan.py $(BUILD)/6_final.odb || touch $(SIGNOFF_FAILED)
	@$(PYTHON) tests/scan_flush.py $(BUILD)/6_final.odb || touch $(SIGNOFF_FAILED)

signoff-vt:
	@$(MAKE) --no-print-directory eco-vt || touch $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory vt-sources || touch $(SIGNOFF_FAILED)
	@signoff run signoff/psprx_vt.toml -D build=$(VT_BUILD) -D frozen=$(patsubst %/,%,$(dir $(FROZEN))) -j $(SIGNOFF_JOBS) \
	  || touch $(SIGNOFF_FAILED)
	@$(PYTHON) eco/vt_mix.py $(VT_BUILD)/6_final.v --before $(FROZEN_V) || touch $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory views-check || touch $(SIGNOFF_FAILED)

# Drop maps of the last sign-off runs of both levels (build/signoff/NAME/ir),
# written to doc/ beside the layout picture.
drop-maps:
	$(PYTHON) flow/drop_map.py build/signoff/psprx/ir doc/drop.png
	$(PYTHON) flow/drop_map.py build/signoff/psprx_vt/ir doc/drop_vt.png

clean:
	rm -rf $(BUILD) $(VT_BUILD) $(VIEWS)
