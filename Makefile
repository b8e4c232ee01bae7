# ============================================================================
# Makefile  --  Muang-CXL build, flow and sign-off entry points
# ============================================================================

THREADS     ?= 8
BUILD       ?= build
PYTHON      ?= python3
SIGNOFF_CFG := signoff/muang_cxl.toml

RTL_FILES   := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all help ci signoff model bench

all: place

help:
	@echo "make bench      testbench on the RTL (Verilator)"
	@echo "make model      Murphi models and the reference model's self-test"
	@echo "make synth      synthesis (ORFS, yosys)"
	@echo "make place      floorplan, power grid, scan flops and placement"
	@echo "make ci         the checks that CI runs on every landing"
	@echo "make signoff    the whole flow to GDS, hand-off views and sign-off"

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/backend.mk
include tests/test_modes/test_modes.mk
-include scripts/scripts.mk

# ----------------------------------------------------------------------------
# CI: function checks, flow through global placement, early sign-off
# ----------------------------------------------------------------------------

# The function checks need no layout, so they run beside synthesis and
# global placement, with CI_JOBS cores of their own. The early run and the
# floorplan check both read the placed database and run side by side.
CI_JOBS       ?= 4
CI_EARLY_JOBS ?= $(THREADS)
CI_TARGETS    := ci-function ci-sync-cases ci-tracker-pick ci-tracker-entries ci-reset-domains \
                 ci-early ci-floorplan

.PHONY: $(CI_TARGETS)

ci:
	$(MAKE) --no-print-directory --output-sync=target --keep-going -j $(words $(CI_TARGETS)) $(CI_TARGETS)

ci-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(BUILD)/signoff/ci-function

ci-sync-cases:
	tests/sync_first_stage/run.sh

# The tracker's tree pick proven equal to the one-hot pick it replaced
ci-tracker-pick:
	TRACKER_PICK_WORK=$(abspath $(BUILD))/tracker_pick tests/tracker_pick/run.sh

# The bench at 32 and 48 tracker entries, and with reset crossing checks
# bound into the RTL
ci-tracker-entries:
	TRACKER_ENTRIES_WORK=$(abspath $(BUILD))/tracker_entries tests/tracker_entries/run.sh

ci-reset-domains:
	RESET_DOMAINS_WORK=$(abspath $(BUILD))/reset_domains tests/reset_domains/run.sh

ci-early: ci-place
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/flow/3_place_global.odb -j $(CI_EARLY_JOBS) --out $(BUILD)/signoff/ci-early

ci-floorplan: ci-place
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(BUILD)/flow/3_place_global.odb

# ----------------------------------------------------------------------------
# Sign-off: every stage to GDS and views, then the command and own checks
# ----------------------------------------------------------------------------

# Every check runs even when an earlier one fails; the target fails if any did.
signoff: gds views
	@status=0; \
	signoff run $(SIGNOFF_CFG) -j $(THREADS) || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) sync-check || status=1; \
	$(MAKE) check-floorplan CHECK_ODB=$(BUILD)/flow/6_final.odb || status=1; \
	$(MAKE) test-modes || status=1; \
	tests/four_state/run.sh > /dev/null || status=1; \
	tests/clock_controller/run.sh > /dev/null || status=1; \
	$(MAKE) controller-netlist || status=1; \
	exit $$status
