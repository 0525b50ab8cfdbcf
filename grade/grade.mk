# ============================================================================
# grade.mk : bench, checks and views of the 875 MHz grade
# ============================================================================
CONFIG_875      := signoff/bachata_ifu_875.toml
G875_PERIOD     := 1.142
G875_BENCH_DIR  := build/tb-875
G875_CHECKS     := build/checks-875
G875_CONFIGS     = flow/config.mk $(G875_CONFIG)

.PHONY: g875-bench bench-signoff-875 early-875 g875-check-floorplan signoff-checks-875 \
        g875-hold-classes g875-eco-capacity views-875 views-check-875 views-check-bad-875

# ----------------------------------------------------------------------------
# Sources: the C0 sources with the grade's reset handshake
# ----------------------------------------------------------------------------
# A patch that does not apply exactly stops the build. The RTL, model and
# testbench keep their C0 names and paths below the grade's folder. The
# grade's bench patch adds run reset_handshake and changes no other run.
G875_SOURCE_DIR    := build/g875/src
G875_RTL_PATCHES   := eco/d0_rtl.patch
G875_BENCH_PATCHES := eco/d0_bench.patch
G875_STAMP         := $(G875_SOURCE_DIR)/patched
G875_RTL           := $(subst $(C0_SOURCE_DIR)/,$(G875_SOURCE_DIR)/,$(C0_RTL))
G875_SOURCES       := $(subst $(C0_SOURCE_DIR)/,$(G875_SOURCE_DIR)/,$(C0_SOURCES))
G875_TOP           := $(G875_SOURCE_DIR)/tb/bachata_ifu_tb.sv

$(G875_STAMP): $(C0_STAMP) $(G875_RTL_PATCHES) $(G875_BENCH_PATCHES)
	rm -rf $(G875_SOURCE_DIR)
	mkdir -p $(G875_SOURCE_DIR)
	cp -rp $(C0_SOURCE_DIR)/rtl $(C0_SOURCE_DIR)/model $(C0_SOURCE_DIR)/tb $(G875_SOURCE_DIR)/
	@set -e; for patch in $(G875_RTL_PATCHES) $(G875_BENCH_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -d $(G875_SOURCE_DIR) < $$patch \
	    || { echo "$$patch does not apply"; rm -rf $(G875_SOURCE_DIR); exit 1; }; \
	done
	touch $@

.PHONY: g875-sources
g875-sources: $(G875_STAMP)

# ----------------------------------------------------------------------------
# Testbench: the C0 bench's 31 runs and the grade's run reset_handshake,
# on the grade's RTL at its period
# ----------------------------------------------------------------------------
G875_BENCH_ARGS = BENCH_PERIOD=$(G875_PERIOD) C0_RTL="$(G875_RTL)" C0_SOURCES="$(G875_SOURCES)" \
    C0_TOP=$(G875_TOP) C0_MODELS="$(subst $(C0_SOURCE_DIR)/,$(G875_SOURCE_DIR)/,$(C0_MODELS))" \
    C0_RUNS="$(BENCH_RUNS) arbitration arbitration_bits reset_handshake"

g875-bench: g875-sources
	$(MAKE) --no-print-directory c0-bench $(G875_BENCH_ARGS) C0_BENCH_DIR=$(G875_BENCH_DIR)

# Lock, design, the sign-off bench, coverage and mutants on the grade's sources
bench-signoff-875: g875-sources
	signoff run $(CONFIG_875) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-bench-875

# ----------------------------------------------------------------------------
# Placed grade
# ----------------------------------------------------------------------------
early-875: g875-place
	signoff run $(CONFIG_875) --early $(G875_RESULTS)/3_place.def -j $(THREADS) --out build/signoff-early-875

g875-check-floorplan: g875-place
	$(MAKE) --no-print-directory check-floorplan PNR_WORK=$(G875_WORK) PNR_CONFIG="$(G875_CONFIGS)"

# ----------------------------------------------------------------------------
# Own checks on the routed grade
# ----------------------------------------------------------------------------
# Scan shift, four-state reset, SLVT share, spares, utilization, reserved
# M7 tracks, the clock report, the routed M7 check, hold buffers by class,
# spare capacity, the hand-off views with their bad input, and the reset
# sweep on the RTL, on its bad input and on the final netlist, each run to
# its end.
# Sign-off proves the final netlist against the synthesized one and that
# against the RTL.
signoff-checks-875:
	@mkdir -p $(G875_CHECKS)
	$(MAKE) --no-print-directory -k checks clock-report check-routed g875-hold-classes g875-eco-capacity \
	    views-875 views-check-bad-875 apb-reset-sweep apb-reset-sweep-bad apb-reset-sweep-netlist \
	    CHECKS_OUT=$(G875_CHECKS) CHECKS_STAGE=final CHECKS_RESULTS=$(G875_RESULTS) \
	    CHECKS_DEF=$(G875_FINAL_DEF) CHECKS_NETLIST=$(G875_RESULTS)/6_final.v \
	    CHECKS_CONFIG="$(G875_CONFIGS)" CLOCK_DEF=$(G875_FINAL_DEF) FINAL_DEF=$(G875_FINAL_DEF) \
	    PNR_SDC=$(G875_SDC) PNR_LOGS=$(G875_CHECKS)

g875-hold-classes:
	$(MAKE) --no-print-directory hold-classes HOLD_DEF=$(G875_FINAL_DEF) HOLD_SDC=$(G875_SDC) \
	    HOLD_OUT=build/hold-875 HOLD_RUN=g875

g875-eco-capacity:
	$(MAKE) --no-print-directory eco-capacity CAPACITY_DB=$(G875_FINAL_DEF) CAPACITY_NAME=G875 \
	    CAPACITY_OUT=build/eco-capacity-875

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
VIEWS_875 = VIEWS_OUT=build/views-875 VIEWS_DEF=$(G875_RESULTS)/6_final.def \
    VIEWS_GDS=$(G875_RESULTS)/6_final.gds VIEWS_FUNC_SDC=$(G875_SDC) VIEWS_CONFIG=$(G875_CONFIG) \
    VIEWS_PIN_CONFIG=flow/config.mk

views-875:
	$(MAKE) --no-print-directory views views-check $(VIEWS_875)

views-check-875:
	$(MAKE) --no-print-directory views-check $(VIEWS_875)

views-check-bad-875:
	$(MAKE) --no-print-directory views-check-bad $(VIEWS_875)
