# ============================================================================
# flow.mk  --  synthesis, floorplan and placement targets
# ============================================================================

# Included by the top Makefile, run from the project's root. Each stage
# writes its database to build/flow and runs again only when the content
# of one of its inputs changes (a hash stamp per stage, not file dates).

THREADS    ?= 8
BUILD      ?= build
FLOW_BUILD := $(BUILD)/flow
FLOW_SDC   ?= constraints/func.sdc
OPENROAD   ?= openroad

.PHONY: synth floorplan place ci-place check-floorplan layout-image FORCE

# ----------------------------------------------------------------------------
# Hash stamps
# ----------------------------------------------------------------------------

# $(call stamp,FILES,SETTINGS) rewrites the target only when the hash of the
# files' content and the settings' text differs from the one it holds.
define stamp
	@mkdir -p $(dir $@)
	@{ cat $(1) | sha256sum; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Synthesis (ORFS, yosys)
# ----------------------------------------------------------------------------

# The platform sets DONT_USE_CELLS after the design's config is read, so the
# list travels on make's command line: the platform's own entries, then
# DFFHQx4 and DFFLQx4, which have no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
RTL_FILES      ?= $(shell jq -r '.files[]' design.json 2>/dev/null)
SYNTH_RTL      := $(if $(strip $(RTL_FILES)),$(RTL_FILES),$(sort $(wildcard rtl/*.sv)))

# ORFS's two synthesis goals must run in order, so its make never takes
# jobs from a parallel make ci
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD))/orfs \
	NUM_CORES=$(THREADS) \
	SYNTH_HDL_FRONTEND=slang \
	VERILOG_FILES="$(abspath $(SYNTH_RTL))" \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"

ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/muang_cxl/base

$(FLOW_BUILD)/synth.hash: FORCE
	$(call stamp,$(SYNTH_RTL) flow/config.mk,$(SYNTH_DONT_USE) $(SYNTH_RTL))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.hash
	@mkdir -p $(FLOW_BUILD)
	$(ORFS) do-yosys-canonicalize do-yosys > $(FLOW_BUILD)/1_synth.log 2>&1 \
		|| { tail -30 $(FLOW_BUILD)/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(FLOW_BUILD)/orfs/reports/asap7/muang_cxl/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt
	@grep -E "Number of cells|Chip area" $(FLOW_BUILD)/1_synth_stat.txt | tail -2

synth: $(FLOW_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------

# Every stage script reads these from the environment.
STAGE_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS)

# $(call stage,SCRIPT,LOG) runs one stage script in a fresh OpenROAD session.
define stage
	@mkdir -p $(FLOW_BUILD)
	$(STAGE_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) \
		> $(FLOW_BUILD)/$(2).log 2>&1 || { tail -40 $(FLOW_BUILD)/$(2).log; exit 1; }
	@tail -4 $(FLOW_BUILD)/$(2).log
endef

FLOW_COMMON = flow/setup.tcl flow/libraries.tcl
# The stages read the functional constraints alone; the shift and capture
# files are for sign-off and the views
FLOW_SDCS   = $(FLOW_SDC) constraints/muang_cxl.sdc

# Floorplan: outline, rows and tracks
$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/1_synth.v FORCE
	$(call stamp,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON),)
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/floorplan.hash $(FLOW_BUILD)/1_synth.v
	$(call stage,flow/floorplan.tcl,2_1_floorplan)

# Macros, keep-outs and the trace fences
$(FLOW_BUILD)/macros.hash: $(FLOW_BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$(FLOW_BUILD)/2_1_floorplan.odb flow/macros.tcl $(FLOW_COMMON),)
$(FLOW_BUILD)/2_2_macros.odb: $(FLOW_BUILD)/macros.hash $(FLOW_BUILD)/2_1_floorplan.odb
	$(call stage,flow/macros.tcl,2_2_macros)

# Pins
$(FLOW_BUILD)/pins.hash: $(FLOW_BUILD)/2_2_macros.odb FORCE
	$(call stamp,$(FLOW_BUILD)/2_2_macros.odb flow/pins.tcl $(FLOW_COMMON),)
$(FLOW_BUILD)/2_3_pins.odb: $(FLOW_BUILD)/pins.hash $(FLOW_BUILD)/2_2_macros.odb
	$(call stage,flow/pins.tcl,2_3_pins)

# Taps and power grid
$(FLOW_BUILD)/pdn.hash: $(FLOW_BUILD)/2_3_pins.odb FORCE
	$(call stamp,$(FLOW_BUILD)/2_3_pins.odb flow/pdn.tcl flow/grid.tcl $(FLOW_COMMON),)
$(FLOW_BUILD)/2_4_pdn.odb: $(FLOW_BUILD)/pdn.hash $(FLOW_BUILD)/2_3_pins.odb
	$(call stage,flow/pdn.tcl,2_4_pdn)

# Scan flops
$(FLOW_BUILD)/scan.hash: $(FLOW_BUILD)/2_4_pdn.odb FORCE
	$(call stamp,$(FLOW_BUILD)/2_4_pdn.odb flow/scan.tcl $(FLOW_COMMON),)
$(FLOW_BUILD)/2_5_scan.odb: $(FLOW_BUILD)/scan.hash $(FLOW_BUILD)/2_4_pdn.odb
	$(call stage,flow/scan.tcl,2_5_scan)

floorplan: $(FLOW_BUILD)/2_5_scan.odb

# Global placement, with the checks that CI relies on
$(FLOW_BUILD)/place_global.hash: $(FLOW_BUILD)/2_5_scan.odb FORCE
	$(call stamp,$(FLOW_BUILD)/2_5_scan.odb flow/place_global.tcl $(FLOW_COMMON) $(FLOW_SDCS),$(FLOW_SDC))
$(FLOW_BUILD)/3_place_global.odb: $(FLOW_BUILD)/place_global.hash $(FLOW_BUILD)/2_5_scan.odb
	$(call stage,flow/place_global.tcl,3_place_global)

# Repair, detailed placement and timing repair
$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/3_place_global.odb FORCE
	$(call stamp,$(FLOW_BUILD)/3_place_global.odb flow/place.tcl $(FLOW_COMMON) $(FLOW_SDCS),$(FLOW_SDC))
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.hash $(FLOW_BUILD)/3_place_global.odb
	$(call stage,flow/place.tcl,3_place)

ci-place: $(FLOW_BUILD)/3_place_global.odb

place: $(FLOW_BUILD)/3_place.odb

# Layout picture of the placed design
$(FLOW_BUILD)/3_place.png: $(FLOW_BUILD)/3_place.odb flow/layout_image.py
	echo 'read_db $(FLOW_BUILD)/3_place.odb; write_def $(FLOW_BUILD)/3_place.def' | $(OPENROAD) -no_init -no_splash -exit
	klayout -b -r flow/layout_image.py -rd layout=$(FLOW_BUILD)/3_place.def -rd png=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7

layout-image: $(FLOW_BUILD)/3_place.png

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

CHECK_ODB ?= $(FLOW_BUILD)/3_place.odb

check-floorplan:
	CHECK_ODB=$(CHECK_ODB) $(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
