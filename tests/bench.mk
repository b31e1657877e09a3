# Top-level bench

# Use from the project root: make -f tests/bench.mk bench
BENCH_DIR ?= build/bench

# Take the design's files and the runs from design.json
BENCH_DESIGN = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
BENCH_RTL = $(or $(BENCH_DESIGN),$(shell cat rtl/files.f))
BENCH_SOURCES = $(BENCH_RTL) $(sort $(wildcard tb/models/*.sv)) tb/cell_models.sv tb/ofe_tb.sv
BENCH_LISTED = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
# Add the runs that the sign-off's list leaves out: power_up alone from random starts, and converge alone
BENCH_EXTRA ?= power_up converge
BENCH_RUNS ?= $(or $(BENCH_LISTED),workload stalls edges clamp boundary offsets ring core_reset ring_reset resets reach core_states) \
              $(BENCH_EXTRA)
BENCH_PERIOD ?= 0.6734
BENCH_SEEDS ?= 1 2

# The power_up run starts from random flip-flop values, one draw for each of these seeds
BENCH_START_SEEDS ?= $(shell seq 1 64)

# The tools make include names the simulator's script
-include tools/tools.mk
BENCH_SIM ?=

# Build as the sign-off does
BENCH_JOBS ?= 3
BENCH_FLAGS = --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps --top-module ofe_tb -o bench \
              -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-MODDUP \
              --x-initial unique --x-assign unique

.PHONY: bench bench-build bench-sim

bench-build: $(BENCH_DIR)/obj/bench

$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	@echo "bench: build $(words $(BENCH_SOURCES)) files with Verilator"
	@verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || \
	  { grep -m 20 '%Error' $(BENCH_DIR)/build.log; echo "bench: build failed, see $(BENCH_DIR)/build.log"; exit 1; }

# Run every test from the project root; a run passes when its verdict is BENCH PASS and nothing failed
bench: $(BENCH_DIR)/obj/bench
	@passed=0; failed=0; strict=0; \
	for run in $(BENCH_RUNS); do \
	  starts=1; \
	  if [ $$run = power_up ]; then starts="$(strip $(BENCH_START_SEEDS))"; fi; \
	  for seed in $$starts; do \
	    name=$$run; random=; \
	    if [ $$run = power_up ]; then name=$$run.seed$$seed; random=+verilator+rand+reset+2; fi; \
	    log=$(BENCH_DIR)/$$name.log; \
	    echo "bench: run $$name"; \
	    start=$$(date +%s.%N); \
	    $(BENCH_DIR)/obj/bench $$random +verilator+seed+$$seed +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	    seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f", b - a }'); \
	    grep '^FIGURE' $$log || true; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -qE '^%(Error|Fatal)|BENCH FAIL' $$log; then \
	      passed=$$((passed + 1)); echo "bench: $$name PASS in $$seconds s"; \
	    else \
	      failed=$$((failed + 1)); \
	      grep -m 3 'ERROR\|%Error\|%Fatal' $$log; \
	      if grep -q "^ofe:bench:run/test=$$run " signoff/pending 2>/dev/null; then \
	        echo "bench: $$name FAIL in $$seconds s (listed in signoff/pending)"; \
	      else \
	        strict=$$((strict + 1)); echo "bench: $$name FAIL in $$seconds s, see $$log"; \
	      fi; \
	    fi; \
	  done; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$strict -eq 0

# Run every test in the simulator from random start states
bench-sim:
	@test -n "$(BENCH_SIM)" || { echo "bench: BENCH_SIM is not set by tools/tools.mk"; exit 1; }
	@$(BENCH_SIM) --period $(BENCH_PERIOD) --seeds "$(BENCH_SEEDS)" $(BENCH_RUNS)
