# ============================================================================
# b0.mk : B0 stepping sources and testbench runs
# ============================================================================

B0_SOURCE_DIR    := build/b0/src
B0_BENCH_DIR     ?= build/tb-b0
B0_RTL_PATCHES   := eco/b0_conflict_rtl.patch eco/b0_fill_rtl.patch
B0_BENCH_PATCHES := eco/b0_conflict_bench.patch eco/b0_fill_bench.patch
B0_RUNS          ?= $(BENCH_RUNS) arbitration
B0_DIRECTED_RUNS ?= arbitration

B0_RTL           := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design_b0.json"))["files"]))')
B0_SOURCES       := $(B0_SOURCE_DIR)/model/ifu_ref_model.sv $(B0_SOURCE_DIR)/tb/macro_models.sv
B0_TOP           := $(B0_SOURCE_DIR)/tb/bachata_ifu_tb.sv
B0_STAMP         := $(B0_SOURCE_DIR)/patched

# ============================================================================
# Patched copy of the frozen sources
# ============================================================================
# The RTL patches go first, in stepping order, then the bench patches. A
# patch that does not apply exactly stops the build.
$(B0_STAMP): $(wildcard rtl/*.sv model/*.sv tb/*.sv) $(B0_RTL_PATCHES) $(B0_BENCH_PATCHES)
	rm -rf $(B0_SOURCE_DIR)
	mkdir -p $(B0_SOURCE_DIR)
	cp -rp rtl model tb $(B0_SOURCE_DIR)/
	@set -e; for patch in $(B0_RTL_PATCHES) $(B0_BENCH_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -d $(B0_SOURCE_DIR) < $$patch \
	    || { echo "$$patch does not apply"; rm -rf $(B0_SOURCE_DIR); exit 1; }; \
	done
	touch $@

.PHONY: b0-sources
b0-sources: $(B0_STAMP)

# ============================================================================
# Testbench runs
# ============================================================================
# The bench rule of the A0 stepping runs on the patched copy.
.PHONY: b0-bench
b0-bench: b0-sources
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(B0_BENCH_DIR) BENCH_RTL="$(B0_RTL)" \
	  BENCH_SOURCES="$(B0_SOURCES)" BENCH_TOP=$(B0_TOP) BENCH_RUNS="$(B0_RUNS)"

# The B0 bench on the A0 RTL must fail at least one directed B0 run. A build
# failure is not a catch.
B0_BAD_DIR := $(B0_BENCH_DIR)/a0-rtl

.PHONY: b0-bench-bad
b0-bench-bad: b0-sources
	@$(MAKE) --no-print-directory $(B0_BAD_DIR)/default/Vbachata_ifu_tb BENCH_DIR=$(B0_BAD_DIR) \
	  BENCH_SOURCES="$(B0_SOURCES)" BENCH_TOP=$(B0_TOP)
	@caught=0; \
	for run in $(B0_DIRECTED_RUNS); do \
	  log=$(B0_BAD_DIR)/default/$$run.log; \
	  timeout 120 $(B0_BAD_DIR)/default/Vbachata_ifu_tb +test=$$run +seed=1 +verilator+rand+reset+2 \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "$$run passed on the A0 arbiter"; \
	  else \
	    caught=$$((caught + 1)); \
	    echo "$$run failed on the A0 arbiter: $$(grep -m 1 '^ERROR' $$log | cut -c1-120)"; \
	  fi; \
	done; \
	[ $$caught -gt 0 ]
