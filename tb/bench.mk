# ============================================================================
# bench.mk  --  Verilator build and runs of the top-level testbench
# ============================================================================

BUILD          ?= build
PYTHON         ?= python3
BENCH_THREADS  ?= 4
BENCH_DIR      := $(BUILD)/bench
BENCH_BIN      := $(BENCH_DIR)/obj/muang_cxl_tb

BENCH_RTL      := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL      := $(wildcard rtl/*.sv)
endif
BENCH_MODELS   := tb/kit_cells.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v
BENCH_SOURCES  := tb/host_memory_model.sv tb/trace_bus_checker.sv tb/muang_cxl_tb.sv
BENCH_RUNS     := workload ordering completions retry backpressure ring trace \
                  reset_link reset_host reset_ring reset_all first_access

# Plusargs beyond +test for the runs that start from a forced state
BENCH_ARGS_reset_all    := +verilator+rand+reset+2 +verilator+seed+7
BENCH_ARGS_first_access := +verilator+rand+reset+1

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) design.json
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps --top-module muang_cxl_tb \
		-Mdir $(BENCH_DIR)/obj -o muang_cxl_tb \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Every run must end with BENCH PASS as its last line
bench: $(BENCH_BIN)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		case $$run in \
			reset_all)    extra="$(BENCH_ARGS_reset_all)" ;; \
			first_access) extra="$(BENCH_ARGS_first_access)" ;; \
			*)            extra="" ;; \
		esac; \
		timeout 120 $(BENCH_BIN) +test=$$run $$extra +period_ns=1.0 > $(BENCH_DIR)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
			echo "pass  $$run"; \
		else \
			echo "FAIL  $$run: $$(grep -m1 '^ERROR' $(BENCH_DIR)/$$run.log)"; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log || true; \
	if [ -n "$$failed" ]; then echo "failing runs:$$failed"; exit 1; fi
