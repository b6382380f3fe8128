# ============================================================================
# flow.mk  Implementation stages from RTL to placement
# ============================================================================
BUILD   ?= build/psprx
THREADS ?= 4
export BUILD THREADS

LOGS      := $(BUILD)/logs
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
COMMON    := flow/common.tcl flow/supplies.tcl constraints/psprx_func.sdc

# Each stage writes its log and its run time (wall seconds, peak memory),
# and shows the end of the log if it fails.
define run_stage
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "[$(1)] $(2)"
	@/usr/bin/time -f "%e s elapsed, %M kB peak" -o $(LOGS)/$(1).time $(2) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(LOGS)/$(1).log; echo "[$(1)] failed, see $(LOGS)/$(1).log"; exit 1; }
	@echo "[$(1)] $$(cat $(LOGS)/$(1).time)"
endef

.PHONY: synth floorplan pdn place picture FORCE
.DELETE_ON_ERROR:

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
picture:   $(BUILD)/reports/place.png

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
# A stage is judged by the content of its inputs, not by their dates. Each
# stamp holds the checksums of a stage's sources and is rewritten only when
# they change, so a fresh checkout over a kept build folder reruns nothing.
STAMPS := $(BUILD)/stamps

define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi
endef

FORCE:

$(STAMPS)/synth: FORCE
	$(call stamp,flow/synth.tcl design.json $(RTL_FILES))

$(STAMPS)/floorplan: FORCE
	$(call stamp,flow/floorplan.tcl flow/scan_swap.tcl $(COMMON))

$(STAMPS)/pdn: FORCE
	$(call stamp,flow/pdn.tcl $(COMMON))

$(STAMPS)/place: FORCE
	$(call stamp,flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(COMMON))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ABC fails with a long temporary path, so yosys gets TMPDIR=/tmp.
$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run_stage,1_synth,env TMPDIR=/tmp yosys -c flow/synth.tcl)

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan $(BUILD)/1_synth.v
	$(call run_stage,2_floorplan,openroad -exit -no_init flow/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn $(BUILD)/2_floorplan.odb
	$(call run_stage,3_pdn,openroad -exit -no_init flow/pdn.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(BUILD)/4_place.odb: $(STAMPS)/place $(BUILD)/3_pdn.odb
	$(call run_stage,4_place,openroad -exit -no_init flow/place.tcl)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
$(BUILD)/reports/place.png: flow/picture.tcl $(BUILD)/4_place.odb
	$(call run_stage,picture,openroad -exit -no_init flow/picture.tcl)
