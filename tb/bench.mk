# ============================================================================
# bench.mk : testbench builds and runs in Verilator
# ============================================================================

BENCH_DIR      ?= build/tb
BENCH_THREADS  ?= 4
BENCH_RUNS     ?= workload conflicts misses redirects backpressure core_reset \
                  apb_reset apb parity seq_wrap random random:2
BENCH_DEPTHS   ?= 3 6
BENCH_PERIOD   ?= 1.25

BENCH_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCES  := model/ifu_ref_model.sv tb/macro_models.sv
BENCH_TOP      := tb/bachata_ifu_tb.sv
BENCH_FLAGS    := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                  --top-module bachata_ifu_tb -j $(BENCH_THREADS) \
                  --x-assign unique --x-initial unique

# ============================================================================
# Default build
# ============================================================================
$(BENCH_DIR)/default/Vbachata_ifu_tb: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_TOP)
	mkdir -p $(BENCH_DIR)/default
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/default \
	  $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_TOP) > $(BENCH_DIR)/default/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/default/build.log; exit 1)

# A run passes when its last line is BENCH PASS. Names with a colon carry
# a seed (random:2 runs +test=random +seed=2).
.PHONY: bench
bench: $(BENCH_DIR)/default/Vbachata_ifu_tb
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=1; \
	  case $$run in *:*) seed=$${run#*:};; esac; \
	  log=$(BENCH_DIR)/default/$$test-$$seed.log; \
	  timeout 120 $< +test=$$test +seed=$$seed +verilator+rand+reset+2 \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-14s %-5s %s\n' "$$run" "$$result" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Delivery buffer depths
# ============================================================================
# Each depth builds from a copy of the top level whose parameter default is
# changed, so that the bench still instantiates the design unchanged.
.PHONY: bench-depths
bench-depths:
	@passed=0; failed=0; \
	for depth in $(BENCH_DEPTHS); do \
	  dir=$(BENCH_DIR)/depth$$depth; mkdir -p $$dir; \
	  sed -E "s/(parameter[^;,)]*DELIVERY_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$$depth/" \
	    rtl/bachata_ifu.sv > $$dir/bachata_ifu.sv; \
	  if ! grep -Eq "DELIVERY_DEPTH[[:space:]]*=[[:space:]]*$$depth" $$dir/bachata_ifu.sv; then \
	    echo "depth $$depth: parameter default not found"; failed=$$((failed + 1)); continue; \
	  fi; \
	  rtl=$$(echo $(BENCH_RTL) | tr ' ' '\n' | grep -v 'rtl/bachata_ifu.sv' | tr '\n' ' '); \
	  if ! verilator $(BENCH_FLAGS) -Mdir $$dir $(BENCH_SOURCES) $$rtl $$dir/bachata_ifu.sv \
	       $(BENCH_TOP) > $$dir/build.log 2>&1; then \
	    echo "depth $$depth: build failed"; failed=$$((failed + 1)); continue; \
	  fi; \
	  timeout 120 $$dir/Vbachata_ifu_tb +test=workload +depth=$$depth +verilator+rand+reset+2 \
	    +period_ns=$(BENCH_PERIOD) > $$dir/workload.log 2>&1; \
	  rate=$$(awk '/^FIGURE blocks_per_cycle/ {print $$3}' $$dir/workload.log); \
	  if [ "$$(grep -v '^- ' $$dir/workload.log | tail -n 1)" = "BENCH PASS" ] && \
	     awk -v rate="$$rate" 'BEGIN {exit !(rate != "" && rate + 0 >= 2.0)}'; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  echo "depth $$depth $$result blocks_per_cycle $${rate:-none}"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Faults the bench must catch
# ============================================================================
# Each tests/cases/bench_*.patch puts one design review fault into a copy of
# the RTL, or gives the bench a bad input on its Plusargs line. The target
# passes when the run named in the patch fails. A patch without a diff runs
# the default build, with its plusargs, instead of building a copy.
BENCH_FAULTS ?= $(wildcard tests/cases/bench_*.patch)

.PHONY: bench-faults
bench-faults: $(BENCH_DIR)/default/Vbachata_ifu_tb
	@passed=0; failed=0; \
	for fault in $(BENCH_FAULTS); do \
	  name=$$(basename $$fault .patch); dir=$(BENCH_DIR)/faults/$$name; \
	  run=$$(sed -n 's/^Expected: run \([a-z_]*\) fails\.$$/\1/p' $$fault); \
	  plusargs=$$(sed -n 's/^Plusargs: //p' $$fault); \
	  rm -rf $$dir; mkdir -p $$dir; \
	  if [ -z "$$run" ]; then \
	    echo "$$name: no expected run"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if grep -q '^--- ' $$fault; then \
	    cp -r rtl $$dir/; \
	    if ! patch -s -p1 -d $$dir < $$fault; then \
	      echo "$$name: patch does not apply"; failed=$$((failed + 1)); continue; \
	    fi; \
	    rtl=$$(echo $(BENCH_RTL) | tr ' ' '\n' | sed "s|^|$$dir/|" | tr '\n' ' '); \
	    if ! verilator $(BENCH_FLAGS) -Mdir $$dir/obj $(BENCH_SOURCES) $$rtl $(BENCH_TOP) \
	         > $$dir/build.log 2>&1; then \
	      echo "$$name: build failed"; failed=$$((failed + 1)); continue; \
	    fi; \
	    binary=$$dir/obj/Vbachata_ifu_tb; \
	  else \
	    binary=$<; \
	  fi; \
	  timeout 120 $$binary +test=$$run $$plusargs +verilator+rand+reset+2 \
	    +period_ns=$(BENCH_PERIOD) > $$dir/$$run.log 2>&1; \
	  if [ "$$(grep -v '^- ' $$dir/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    failed=$$((failed + 1)); echo "$$name: $$run passed, fault missed"; \
	  else \
	    passed=$$((passed + 1)); \
	    echo "$$name: $$run caught it: $$(grep -m 1 '^ERROR' $$dir/$$run.log | cut -c1-100)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
