# ============================================================================
# backend.mk  --  scan chains, clock tree, routing, GDS and views
# ============================================================================

# Included by the top Makefile after flow/flow.mk, whose hash stamps, stage
# runner and settings it shares. Each stage runs again only when the content
# of one of its inputs changes.

VIEWS_DIR := $(BUILD)/views

.PHONY: scan-stitch cts global-route route eco final gds views clock-report scan-shift sync-check layout-image-final

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/scan_stitch.hash: $(FLOW_BUILD)/3_place.odb FORCE
	$(call stamp,$(FLOW_BUILD)/3_place.odb flow/scan_stitch.tcl $(FLOW_COMMON),$(FLOW_SDC))
$(FLOW_BUILD)/3_scan_stitch.odb: $(FLOW_BUILD)/scan_stitch.hash $(FLOW_BUILD)/3_place.odb
	$(call stage,flow/scan_stitch.tcl,3_scan_stitch)

scan-stitch: $(FLOW_BUILD)/3_scan_stitch.odb

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/3_scan_stitch.odb FORCE
	$(call stamp,$(FLOW_BUILD)/3_scan_stitch.odb flow/cts.tcl flow/clock_gates.tcl flow/clock_balance.tcl flow/repair.tcl $(FLOW_BUILD)/scan_chains.txt $(FLOW_COMMON),$(FLOW_SDC) $(CTS_ROOT_NETS))
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.hash $(FLOW_BUILD)/3_scan_stitch.odb
	$(call stage,flow/cts.tcl,4_cts)

cts: $(FLOW_BUILD)/4_cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/route.hash: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call stamp,$(FLOW_BUILD)/4_cts.odb flow/route.tcl flow/repair.tcl flow/shift_hold_probe.tcl constraints/shift.sdc $(FLOW_COMMON),$(FLOW_SDC) $(ROUTE_ALLOW_OVERFLOW) $(ROUTE_CONGESTION_ITERATIONS) $(ROUTE_REPAIR))
$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/route.hash $(FLOW_BUILD)/4_cts.odb
	$(call stage,flow/route.tcl,5_1_global_route)

$(FLOW_BUILD)/detail_route.hash: $(FLOW_BUILD)/5_1_global_route.odb FORCE
	$(call stamp,$(FLOW_BUILD)/5_1_global_route.odb flow/detail_route.tcl $(FLOW_COMMON),$(DROUTE_END_ITER))
$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/detail_route.hash $(FLOW_BUILD)/5_1_global_route.odb
	$(call stage,flow/detail_route.tcl,5_2_detail_route)

global-route: $(FLOW_BUILD)/5_1_global_route.odb

route: $(FLOW_BUILD)/5_route.odb

# Repair on the routed database's extracted parasitics, then the changed
# nets routed again
$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/5_route.odb FORCE
	$(call stamp,$(FLOW_BUILD)/5_route.odb flow/eco.tcl flow/repair.tcl flow/extract.tcl $(FLOW_COMMON),$(FLOW_SDC))
$(FLOW_BUILD)/5_3_eco_repaired.odb: $(FLOW_BUILD)/eco.hash $(FLOW_BUILD)/5_route.odb
	$(call stage,flow/eco.tcl,5_3_eco)

$(FLOW_BUILD)/eco_route.hash: $(FLOW_BUILD)/5_3_eco_repaired.odb FORCE
	$(call stamp,$(FLOW_BUILD)/5_3_eco_repaired.odb flow/eco_route.tcl flow/repair.tcl flow/extract.tcl $(FLOW_COMMON),$(FLOW_SDC) $(DROUTE_END_ITER))
$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/eco_route.hash $(FLOW_BUILD)/5_3_eco_repaired.odb
	$(call stage,flow/eco_route.tcl,5_4_eco_route)

eco: $(FLOW_BUILD)/5_eco.odb

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

# ECO=0 takes the routed database to the final stage without the eco
# repair, when there is no time for its two stages; such a run says so.
ECO         ?= 1
FINAL_INPUT := $(FLOW_BUILD)/$(if $(filter 0,$(ECO)),5_route.odb,5_eco.odb)

$(FLOW_BUILD)/final.hash: $(FINAL_INPUT) FORCE
	$(call stamp,$(FINAL_INPUT) flow/final.tcl flow/grid.tcl $(FLOW_COMMON),)
$(FLOW_BUILD)/6_final.odb: STAGE_ENV += FINAL_INPUT=$(FINAL_INPUT)
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/final.hash $(FINAL_INPUT)
	$(call stage,flow/final.tcl,6_final)

final: $(FLOW_BUILD)/6_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/gds.hash: $(FLOW_BUILD)/6_final.odb FORCE
	$(call stamp,$(FLOW_BUILD)/6_final.def flow/gds.sh,)
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/gds.hash $(FLOW_BUILD)/6_final.odb
	flow/gds.sh $(FLOW_BUILD) > $(FLOW_BUILD)/6_gds.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/6_gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $(FLOW_BUILD)/6_gds.log | head -5 || true

gds: $(FLOW_BUILD)/6_final.gds

# Layout picture of the routed design
$(FLOW_BUILD)/6_final.png: $(FLOW_BUILD)/6_final.odb flow/layout_image.py
	klayout -b -r flow/layout_image.py -rd layout=$(FLOW_BUILD)/6_final.def -rd png=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7 -rd routed=1

layout-image-final: $(FLOW_BUILD)/6_final.png

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One session for each corner
$(VIEWS_DIR)/views.hash: $(FLOW_BUILD)/6_final.odb FORCE
	$(call stamp,$(FLOW_BUILD)/6_final.odb flow/views.tcl $(FLOW_COMMON),$(FLOW_SDC))
$(VIEWS_DIR)/muang_cxl_%.lib: $(VIEWS_DIR)/views.hash $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(VIEWS_DIR)
	$(STAGE_ENV) VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -no_init -no_splash -threads $(THREADS) \
		-exit flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 || { tail -40 $(VIEWS_DIR)/views_$*.log; exit 1; }

# The sessions run one after the other, to stay within THREADS
$(VIEWS_DIR)/muang_cxl_fast.lib: $(VIEWS_DIR)/muang_cxl_slow.lib

views: $(VIEWS_DIR)/muang_cxl_slow.lib $(VIEWS_DIR)/muang_cxl_fast.lib

# ----------------------------------------------------------------------------
# Own checks on the routed design
# ----------------------------------------------------------------------------

# These read what the flow has built and never start a stage; make signoff
# builds first. Each fails when its input is missing.
CLOCK_REPORT_ODB ?= $(FLOW_BUILD)/6_final.odb

clock-report:
	$(STAGE_ENV) CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) $(OPENROAD) -no_init -no_splash -threads $(THREADS) \
		-exit scripts/clock_report.tcl

scan-shift:
	tests/scan_shift/run.sh $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/scan_chains.txt

# The synchronisers' first stages: off the chains, and their outputs only
# to their own second stages (the shift-mode hold exception on their SI)
sync-check:
	python3 scripts/check_sync_first_stage.py $(FLOW_BUILD)/6_final.v
