# ============================================================================
# d0.mk : D0 stepping sources, testbench and own checks
# ============================================================================

D0_DIR           := build/d0
D0_SOURCE_DIR    := $(D0_DIR)/src
D0_BENCH_DIR     ?= $(D0_DIR)/tb
D0_RTL_PATCHES   := eco/d0_rtl.patch
D0_BENCH_PATCHES := eco/d0_bench.patch
D0_PERIOD        := 1.25

D0_RTL           := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design_d0.json"))["files"]))')
D0_MODELS        := $(subst $(C0_SOURCE_DIR)/,$(D0_SOURCE_DIR)/,$(C0_MODELS))
D0_SOURCES       := $(subst $(C0_SOURCE_DIR)/,$(D0_SOURCE_DIR)/,$(C0_SOURCES))
D0_TOP           := $(D0_SOURCE_DIR)/tb/bachata_ifu_tb.sv
D0_STAMP         := $(D0_SOURCE_DIR)/patched

# ============================================================================
# Patched copy of the C0 sources
# ============================================================================
# A patch that does not apply exactly stops the build
$(D0_STAMP): $(C0_STAMP) $(D0_RTL_PATCHES) $(D0_BENCH_PATCHES)
	rm -rf $(D0_SOURCE_DIR)
	mkdir -p $(D0_SOURCE_DIR)
	cp -rp $(C0_SOURCE_DIR)/rtl $(C0_SOURCE_DIR)/model $(C0_SOURCE_DIR)/tb $(D0_SOURCE_DIR)/
	@set -e; for patch in $(D0_RTL_PATCHES) $(D0_BENCH_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -d $(D0_SOURCE_DIR) < $$patch \
	    || { echo "$$patch does not apply"; rm -rf $(D0_SOURCE_DIR); exit 1; }; \
	done
	touch $@

.PHONY: d0-sources
d0-sources: $(D0_STAMP)

# ============================================================================
# Testbench runs
# ============================================================================
# The C0 runs and reset_handshake, on the D0 RTL at the block's period
D0_BENCH_ARGS = BENCH_PERIOD=$(D0_PERIOD) C0_RTL="$(D0_RTL)" C0_SOURCES="$(D0_SOURCES)" \
    C0_TOP=$(D0_TOP) C0_MODELS="$(D0_MODELS)" \
    C0_RUNS="$(BENCH_RUNS) arbitration arbitration_bits reset_handshake"

.PHONY: d0-bench
d0-bench: d0-sources
	$(MAKE) --no-print-directory c0-bench $(D0_BENCH_ARGS) C0_BENCH_DIR=$(D0_BENCH_DIR)

# ============================================================================
# ECO stage on the routed C0 block
# ============================================================================
D0_C0         ?= $(C0_RESULTS)/$(C0_STAGE)
D0_START      := $(D0_DIR)/c0_start
D0_PATCH_DIR  := $(D0_DIR)/patch
D0_WORK       := $(D0_DIR)/flow
D0_RESULTS    := $(D0_WORK)/results/asap7/bachata_ifu
D0_LOGS       := $(D0_WORK)/logs/asap7/bachata_ifu
D0_REPORTS    := $(D0_WORK)/reports/asap7/bachata_ifu
D0_STAGE      := d0
D0_C0_RECORDS := $(D0_START)/stage1_spares.txt $(D0_START)/stage2_spares.txt $(D0_START)/c0_spares.txt
D0_SPARES      = $(D0_C0_RECORDS) $(D0_RESULTS)/$(D0_STAGE)/spares.txt
D0_NETLIST    := $(D0_WORK)/results/final.v
D0_FINAL_DEF  := $(D0_WORK)/results/final.def

.PHONY: d0-eco d0-start d0-match d0-layout

d0-eco:
	$(ECO_MAKE) d0-start D0_C0=$(D0_C0)
	$(ECO_MAKE) d0-match
	$(ECO_MAKE) d0-patch
	$(ECO_MAKE) d0-stage
	$(ECO_MAKE) d0-layout

# A copy of the routed C0 block and the spare records of B0 and C0
d0-start:
	rm -rf $(D0_START)
	mkdir -p $(D0_START)
	for kind in odb def v sdc gds spef; do cp $(D0_C0)/6_final.$$kind $(D0_START)/ || exit 1; done
	cp $(C0_B0_RECORDS) $(D0_START)/
	cp $(D0_C0)/spares.txt $(D0_START)/c0_spares.txt

# C0 nets by function, and the pins that move, checked against D0 by
# simulation
d0-match: $(D0_SYNTH_NET) $(SYNTH_LIBS)
	@[ -f $(D0_START)/6_final.v ] || { echo "d0-match: run make d0-start first"; exit 2; }
	@mkdir -p $(D0_PATCH_DIR)
	python3 eco/match_d0.py --netlist $(D0_START)/6_final.v --d0-netlist $(D0_SYNTH_NET) \
	    --libs $(SYNTH_LIBS) --records $(D0_C0_RECORDS) --tcl $(D0_PATCH_DIR)/match.tcl \
	    --report $(D0_PATCH_DIR)/match.txt --parameters $(D0_PATCH_DIR)/parameters.txt > /dev/null \
	    || { grep "^FAIL" $(D0_PATCH_DIR)/match.txt; exit 1; }
	grep -E "differ|in place|PASS" $(D0_PATCH_DIR)/match.txt

# The D0 layout under the names that sign-off reads
d0-layout:
	@[ -f $(D0_RESULTS)/$(D0_STAGE)/6_final.odb ] || { echo "d0-layout: run make d0-stage first"; exit 2; }
	for kind in def gds v sdc; do \
	    cp $(D0_RESULTS)/$(D0_STAGE)/6_final.$$kind $(D0_WORK)/results/final.$$kind || exit 1; \
	done

# ============================================================================
# Own checks on the D0 layout
# ============================================================================
# The block checks, D0 against A0 by layer and against C0 by net, the own
# equivalence proof with its bad input, the spares left free, and the reset
# sweep on the final netlist
D0_CHECKS     := $(D0_DIR)/checks
D0_LAYERS_OUT := $(D0_DIR)/layers

.PHONY: signoff-checks-d0 layer-compare-d0 wiring-compare-d0 d0-eco-capacity

signoff-checks-d0:
	@mkdir -p $(D0_CHECKS)
	$(MAKE) --no-print-directory -k checks clock-report check-routed layer-compare-d0 wiring-compare-d0 \
	    d0-equiv d0-equiv-bad d0-eco-capacity apb-reset-sweep-netlist \
	    SWEEP_NETLIST=$(D0_NETLIST) SWEEP_NETLIST_NAME=d0-netlist \
	    CHECKS_OUT=$(D0_CHECKS) CHECKS_STAGE=final CHECKS_DEF=$(D0_FINAL_DEF) \
	    CHECKS_NETLIST=$(D0_NETLIST) CLOCK_DEF=$(D0_FINAL_DEF) FINAL_DEF=$(D0_FINAL_DEF) \
	    PNR_LOGS=$(D0_CHECKS)

layer-compare-d0:
	@mkdir -p $(D0_LAYERS_OUT)
	$(LAYERS_COMPARE) --kit $(LAYERS_KIT) --names A0,D0 $(LAYERS_A) $(D0_WORK)/results/final.gds \
	    --table $(D0_LAYERS_OUT)/compare.rst --report $(D0_LAYERS_OUT)/compare.txt

wiring-compare-d0:
	@mkdir -p $(D0_LAYERS_OUT)
	$(LAYERS_PYTHON) scripts/wiring_compare.py --names C0,D0 --tech-lef $(WIRING_TECH_LEF) \
	    --top-layer $(WIRING_TOP) --changed $(C0_FINAL_DIR)/final.def $(D0_FINAL_DEF) \
	    --table $(D0_LAYERS_OUT)/wiring.rst --report $(D0_LAYERS_OUT)/wiring.txt

d0-eco-capacity:
	$(MAKE) --no-print-directory eco-capacity CAPACITY_DB=$(D0_FINAL_DEF) CAPACITY_NAME=D0 \
	    CAPACITY_OUT=$(D0_DIR)/eco-capacity
