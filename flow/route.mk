# ============================================================================
# route.mk  Clock tree, routing and final views
# ============================================================================
# Read after flow/flow.mk, whose run_stage, stamp, COMMON and BUILD it uses.
# Detailed routing runs on ROUTE_THREADS threads. Its result depends on the
# thread count, so the count is pinned like THREADS.
ROUTE_THREADS ?= 12
export ROUTE_THREADS

.PHONY: cts route hold eco finish

cts:    $(BUILD)/5_cts.odb
route:  $(BUILD)/6_route.odb
hold:   $(BUILD)/6_hold.odb
eco:    $(BUILD)/6_eco_swaps.txt
finish: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

$(STAMPS)/cts: FORCE
	$(call stamp,flow/cts.tcl flow/scan_restitch.tcl flow/corners.tcl $(COMMON))

$(STAMPS)/route: FORCE
	$(call stamp,flow/route.tcl flow/corners.tcl $(COMMON))

$(STAMPS)/hold: FORCE
	$(call stamp,flow/hold_repair.tcl flow/port_guard.tcl flow/corners.tcl constraints/psprx_shift.sdc $(COMMON))

$(STAMPS)/eco: FORCE
	$(call stamp,flow/eco.tcl flow/corners.tcl $(COMMON))

$(STAMPS)/finish: FORCE
	$(call stamp,flow/finish.tcl flow/stream_gds.py flow/corners.tcl $(COMMON))

# ----------------------------------------------------------------------------
# Clock tree and timing repair at SS and FF
# ----------------------------------------------------------------------------
$(BUILD)/5_cts.odb: $(STAMPS)/cts $(BUILD)/4_place.odb
	$(call run_stage,5_cts,openroad -exit -no_init flow/cts.tcl)

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------
$(BUILD)/6_route.odb: $(STAMPS)/route $(BUILD)/5_cts.odb
	$(call run_stage,6_route,openroad -exit -no_init flow/route.tcl)

# ----------------------------------------------------------------------------
# Hold repair on extracted parasitics
# ----------------------------------------------------------------------------
$(BUILD)/6_hold.odb: $(STAMPS)/hold $(BUILD)/6_route.odb
	$(call run_stage,6_hold,openroad -exit -no_init flow/hold_repair.tcl)

# ----------------------------------------------------------------------------
# Threshold-voltage swaps on the routed database
# ----------------------------------------------------------------------------
$(BUILD)/6_eco_swaps.txt: $(STAMPS)/eco $(BUILD)/6_hold.odb
	$(call run_stage,6_eco,openroad -exit -no_init flow/eco.tcl)

# ----------------------------------------------------------------------------
# Swaps, fill, final database, DEF, netlist and GDS
# ----------------------------------------------------------------------------
$(BUILD)/6_final.odb $(BUILD)/6_final.gds &: $(STAMPS)/finish $(BUILD)/6_hold.odb $(BUILD)/6_eco_swaps.txt
	$(call run_stage,6_finish,openroad -exit -no_init flow/finish.tcl)
