# ============================================================================
# c0.mk : C0 stepping sources and testbench runs
# ============================================================================

C0_SOURCE_DIR    := build/c0/src
C0_BENCH_DIR     ?= build/tb-c0
C0_RTL_PATCHES   := eco/b0_conflict_rtl.patch eco/b0_fill_rtl.patch eco/c0_rtl.patch
C0_BENCH_PATCHES := eco/b0_conflict_bench.patch eco/b0_fill_bench.patch eco/c0_bench.patch

# A run is TEST or TEST:SEED, and a suffix @BITS makes the bench write BITS
# to ARBITRATION after bring-up and after every core reset
C0_RUNS          ?= $(BENCH_RUNS) arbitration arbitration_bits
C0_OFF_RUNS      ?= $(addsuffix @0,$(BENCH_RUNS))
C0_ALONE_RUNS    ?= arbitration@0 arbitration@1 arbitration@2 random@1 random@2

C0_RTL           := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design_c0.json"))["files"]))')
C0_MODELS        := $(C0_SOURCE_DIR)/model/ifu_ref_model.sv $(C0_SOURCE_DIR)/tb/macro_models.sv
C0_SOURCES       := $(C0_MODELS) $(C0_SOURCE_DIR)/tb/arbiter_monitor.sv
C0_TOP           := $(C0_SOURCE_DIR)/tb/bachata_ifu_tb.sv
C0_STAMP         := $(C0_SOURCE_DIR)/patched

# ============================================================================
# Patched copy of the frozen sources
# ============================================================================
# The RTL patches go first, in stepping order, then the bench patches. A
# patch that does not apply exactly stops the build.
$(C0_STAMP): $(wildcard rtl/*.sv model/*.sv tb/*.sv) $(C0_RTL_PATCHES) $(C0_BENCH_PATCHES)
	rm -rf $(C0_SOURCE_DIR)
	mkdir -p $(C0_SOURCE_DIR)
	cp -rp rtl model tb $(C0_SOURCE_DIR)/
	@set -e; for patch in $(C0_RTL_PATCHES) $(C0_BENCH_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -d $(C0_SOURCE_DIR) < $$patch \
	    || { echo "$$patch does not apply"; rm -rf $(C0_SOURCE_DIR); exit 1; }; \
	done
	touch $@

.PHONY: c0-sources
c0-sources: $(C0_STAMP)

# ============================================================================
# Testbench runs
# ============================================================================
# The B0 runs with the bits at reset, the A0 runs with both bits clear, and
# each bit clear alone. A run passes when its last line is BENCH PASS.
.PHONY: c0-bench
c0-bench: c0-sources
	@$(MAKE) --no-print-directory $(C0_BENCH_DIR)/default/Vbachata_ifu_tb BENCH_DIR=$(C0_BENCH_DIR) \
	  BENCH_RTL="$(C0_RTL)" BENCH_SOURCES="$(C0_SOURCES)" BENCH_TOP=$(C0_TOP)
	@binary=$(C0_BENCH_DIR)/default/Vbachata_ifu_tb; passed=0; failed=0; \
	for run in $(C0_RUNS) $(C0_OFF_RUNS) $(C0_ALONE_RUNS); do \
	  name=$${run%%@*}; test=$${name%%:*}; seed=1; bits=; \
	  case $$name in *:*) seed=$${name#*:};; esac; \
	  case $$run in *@*) bits=$${run#*@};; esac; \
	  log=$(C0_BENCH_DIR)/default/$$test-$$seed$${bits:+-bits$$bits}.log; \
	  timeout 120 $$binary +test=$$test +seed=$$seed $${bits:++arbitration=$$bits} +verilator+rand+reset+2 \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-18s %-5s %s\n' "$$run" "$$result" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Faults the C0 bench must catch
# ============================================================================
# Each tests/cases/c0_*.patch puts one fault into a copy of the C0 RTL, and
# the run named on its Expected line must end in BENCH FAIL. A build failure
# is not a catch, and neither is a run that ends without the bench's
# verdict. These builds leave out the arbiter monitor, as sign-off does, and
# skip the C++ optimization, which takes a build from minutes to under one.
C0_BAD_PATCHES ?= $(wildcard tests/cases/c0_*.patch)
C0_BAD_DIR     := build/c0-bad
C0_BAD_FLAGS   := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: c0-bench-bad
c0-bench-bad: c0-sources
	@caught=0; missed=0; \
	for fault in $(C0_BAD_PATCHES); do \
	  name=$$(basename $$fault .patch); dir=$(C0_BAD_DIR)/$$name; \
	  run=$$(sed -n 's/^Expected: run \([a-z_]*\) fails\.$$/\1/p' $$fault); \
	  plusargs=$$(sed -n 's/^Plusargs: //p' $$fault); \
	  rm -rf $$dir; mkdir -p $$dir; \
	  if [ -z "$$run" ]; then \
	    echo "$$name: no expected run"; missed=$$((missed + 1)); continue; \
	  fi; \
	  cp -rp $(C0_SOURCE_DIR)/rtl $$dir/; \
	  if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$dir < $$fault; then \
	    echo "$$name: patch does not apply"; missed=$$((missed + 1)); continue; \
	  fi; \
	  rtl=$$(echo $(C0_RTL) | sed "s|$(C0_SOURCE_DIR)/rtl/|$$dir/rtl/|g"); \
	  if ! verilator $(BENCH_FLAGS) $(C0_BAD_FLAGS) -Mdir $$dir/obj $(C0_MODELS) $$rtl $(C0_TOP) \
	       > $$dir/build.log 2>&1; then \
	    echo "$$name: build failed"; missed=$$((missed + 1)); continue; \
	  fi; \
	  log=$$dir/$$run.log; \
	  timeout 120 $$dir/obj/Vbachata_ifu_tb +test=$$run $$plusargs +verilator+rand+reset+2 \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    missed=$$((missed + 1)); echo "$$name: $$run passed, fault missed"; \
	  elif grep -q '^BENCH FAIL' $$log; then \
	    caught=$$((caught + 1)); echo "$$name: $$run caught it: $$(grep -m 1 '^ERROR' $$log | cut -c1-120)"; \
	  else \
	    missed=$$((missed + 1)); echo "$$name: $$run ended without a verdict"; \
	  fi; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	[ $$missed -eq 0 ] && [ $$caught -gt 0 ]
