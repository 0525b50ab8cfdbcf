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
B0_MODELS        := $(B0_SOURCE_DIR)/model/ifu_ref_model.sv $(B0_SOURCE_DIR)/tb/macro_models.sv
B0_SOURCES       := $(B0_MODELS) $(B0_SOURCE_DIR)/tb/arbiter_monitor.sv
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

# The B0 bench must fail at least one directed B0 run on the A0 RTL and on
# the release 1.0 B0 RTL, whose conflict rule compares the occupancies of the
# cycle before. A build failure is not a catch, and neither is a run that
# ends without the bench's verdict. The arbiter monitor is left out on the
# A0 RTL, which has no fill priority.
B0_BAD_DIR       := $(B0_BENCH_DIR)/a0-rtl
B0_BEFORE_PATCH  := tests/cases/b0_conflict_cycle_before.patch
B0_BEFORE_SOURCE := build/b0-cycle-before/src
B0_BEFORE_STAMP  := $(B0_BEFORE_SOURCE)/patched
B0_BEFORE_DIR    := $(B0_BENCH_DIR)/cycle-before
B0_BEFORE_RTL    := $(patsubst $(B0_SOURCE_DIR)/%,$(B0_BEFORE_SOURCE)/%,$(B0_RTL))
B0_BEFORE_FILES  := $(patsubst $(B0_SOURCE_DIR)/%,$(B0_BEFORE_SOURCE)/%,$(B0_SOURCES))

$(B0_BEFORE_STAMP): $(wildcard rtl/*.sv model/*.sv tb/*.sv) $(B0_BEFORE_PATCH) eco/b0_fill_rtl.patch \
                    $(B0_BENCH_PATCHES)
	rm -rf $(B0_BEFORE_SOURCE)
	mkdir -p $(B0_BEFORE_SOURCE)
	cp -rp rtl model tb $(B0_BEFORE_SOURCE)/
	@set -e; for patch in $(B0_BEFORE_PATCH) eco/b0_fill_rtl.patch $(B0_BENCH_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -d $(B0_BEFORE_SOURCE) < $$patch \
	    || { echo "$$patch does not apply"; rm -rf $(B0_BEFORE_SOURCE); exit 1; }; \
	done
	touch $@

.PHONY: b0-bench-bad
b0-bench-bad: b0-sources $(B0_BEFORE_STAMP)
	@$(MAKE) --no-print-directory $(B0_BAD_DIR)/default/Vbachata_ifu_tb BENCH_DIR=$(B0_BAD_DIR) \
	  BENCH_SOURCES="$(B0_MODELS)" BENCH_TOP=$(B0_TOP)
	@$(MAKE) --no-print-directory $(B0_BEFORE_DIR)/default/Vbachata_ifu_tb BENCH_DIR=$(B0_BEFORE_DIR) \
	  BENCH_RTL="$(B0_BEFORE_RTL)" BENCH_SOURCES="$(B0_BEFORE_FILES)" \
	  BENCH_TOP=$(B0_BEFORE_SOURCE)/tb/bachata_ifu_tb.sv
	@missed=0; \
	for build in "A0:$(B0_BAD_DIR)" "1.0 B0:$(B0_BEFORE_DIR)"; do \
	  name=$${build%%:*}; dir=$${build#*:}; caught=0; \
	  for run in $(B0_DIRECTED_RUNS); do \
	    log=$$dir/default/$$run.log; \
	    timeout 120 $$dir/default/Vbachata_ifu_tb +test=$$run +seed=1 +verilator+rand+reset+2 \
	      +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	      echo "$$run passed on the $$name arbiter"; \
	    elif grep -q '^BENCH FAIL' $$log; then \
	      caught=$$((caught + 1)); \
	      echo "$$run failed on the $$name arbiter: $$(grep -m 1 '^ERROR' $$log | cut -c1-140)"; \
	    else \
	      echo "$$run ended without a verdict on the $$name arbiter"; \
	    fi; \
	  done; \
	  [ $$caught -gt 0 ] || missed=$$((missed + 1)); \
	done; \
	[ $$missed -eq 0 ]

# The bound on requesting cycles, set one below the largest span that the run
# arbitration reaches under the specified bound, must fail that run. The
# constructed worst case must reach the specified bound itself.
B0_BOUND_LOG   := $(B0_BENCH_DIR)/default/bound
B0_BOUND_WORST := 11

.PHONY: b0-bound-bad
b0-bound-bad: b0-sources
	@$(MAKE) --no-print-directory $(B0_BENCH_DIR)/default/Vbachata_ifu_tb BENCH_DIR=$(B0_BENCH_DIR) \
	  BENCH_RTL="$(B0_RTL)" BENCH_SOURCES="$(B0_SOURCES)" BENCH_TOP=$(B0_TOP)
	@binary=$(B0_BENCH_DIR)/default/Vbachata_ifu_tb; \
	timeout 120 $$binary +test=arbitration +seed=1 +verilator+rand+reset+2 +period_ns=$(BENCH_PERIOD) \
	  > $(B0_BOUND_LOG)-specified.log 2>&1; \
	reached=$$(awk '/^FIGURE request_cycles_max/ {print $$3}' $(B0_BOUND_LOG)-specified.log); \
	if [ "$$(grep -v '^- ' $(B0_BOUND_LOG)-specified.log | tail -n 1)" != "BENCH PASS" ] || [ -z "$$reached" ]; then \
	  echo "arbitration does not pass with the specified bound"; exit 1; \
	fi; \
	if [ "$$reached" -ne $(B0_BOUND_WORST) ]; then \
	  echo "the longest span of arbitration is $$reached requesting cycles, not $(B0_BOUND_WORST)"; exit 1; \
	fi; \
	bound=$$((reached - 1)); \
	timeout 120 $$binary +test=arbitration +seed=1 +verilator+rand+reset+2 +period_ns=$(BENCH_PERIOD) \
	  +request_bound=$$bound > $(B0_BOUND_LOG)-$$bound.log 2>&1; \
	if grep -q '^BENCH FAIL' $(B0_BOUND_LOG)-$$bound.log && \
	   grep -q "^ERROR.* has requested in $$reached cycles, bound $$bound$$" $(B0_BOUND_LOG)-$$bound.log; then \
	  echo "largest span $$reached requesting cycles, bound $$bound caught it: $$(grep -m 1 '^ERROR' $(B0_BOUND_LOG)-$$bound.log | cut -c1-120)"; \
	else \
	  echo "largest span $$reached requesting cycles, bound $$bound missed it"; exit 1; \
	fi
