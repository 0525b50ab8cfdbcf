# ============================================================================
# Makefile : build, check and sign-off targets of bachata_ifu
# ============================================================================
SHELL     := /bin/bash
CONFIG    := signoff/bachata_ifu.toml
CONFIG_B0 := signoff/bachata_ifu_b0.toml
THREADS   := 4

.PHONY: all bench-signoff bench-signoff-b0 early placed-layout equiv-layout ci ci-bad signoff signoff-checks \
        signoff-checks-b0 clean

all: final-def

include tools/synth.mk
include tools/pnr.mk
include tools/eco.mk
include scripts/checks.mk
include tb/bench.mk
include eco/b0.mk
include scripts/views.mk
include scripts/hold.mk
include scripts/layers.mk

# ----------------------------------------------------------------------------
# Function: lock, design, testbench, coverage (from the RTL freeze on) and mutants
# ----------------------------------------------------------------------------
bench-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-bench

# B0: lock, design and testbench on the patched copy of the sources
bench-signoff-b0: b0-sources
	signoff run $(CONFIG_B0) --only lock,design,bench -j $(THREADS) --out build/signoff-bench-b0

# ----------------------------------------------------------------------------
# Placed block: constraints and taps, macros and supplies
# ----------------------------------------------------------------------------
early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out build/signoff-early

placed-layout: place
	signoff run $(CONFIG) --only macros,grid -D layout=$(PLACED_DEF) -j $(THREADS) --out build/signoff-placed

# The placed netlist, with scan and spare cells, against the RTL
equiv-layout: place
	$(MAKE) --no-print-directory equiv-placed PLACED_NET=$(PLACED_NETLIST)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: bench-signoff bench-signoff-b0 synth equiv place equiv-layout check-floorplan early placed-layout ci-bad

# Each own check must fail on its bad input
ci-bad: equiv-bad check-floorplan-bad

# ----------------------------------------------------------------------------
# Whole sign-off of both steppings, from a clean checkout to GDS
# ----------------------------------------------------------------------------
# A0 is built and signed off, then the B0 ECO stages run on A0's routed block
# and B0 is signed off. Each verdict and each stepping's own checks decide
# the exit code; every step runs whatever an earlier one gave.
B0_RESULTS   := build/b0/flow/results
B0_FINAL_DEF := $(B0_RESULTS)/final.def

signoff: final-def
	signoff run $(CONFIG) -j 8; a0=$$?; \
	$(MAKE) --no-print-directory -k signoff-checks; a0_checks=$$?; \
	$(MAKE) --no-print-directory b0-sources b0-synth b0-eco; eco=$$?; \
	signoff run $(CONFIG_B0) -j 8; b0=$$?; \
	$(MAKE) --no-print-directory -k signoff-checks-b0; b0_checks=$$?; \
	echo "A0 sign-off $$a0, A0 checks $$a0_checks, B0 ECO $$eco, B0 sign-off $$b0, B0 checks $$b0_checks"; \
	exit $$(( a0 | a0_checks | eco | b0 | b0_checks ))

# The clock report reads the routed block here, with extracted wires
signoff-checks:
	$(MAKE) --no-print-directory -k checks clock-report check-routed CLOCK_DEF=$(FINAL_DEF)

# The same checks on B0, the layer comparison of the two GDS, and the own
# equivalence proof of the routed B0 netlist with its bad input
signoff-checks-b0:
	@mkdir -p build/checks-b0
	$(MAKE) --no-print-directory -k checks clock-report check-routed layer-compare b0-equiv b0-equiv-bad \
	    CHECKS_OUT=build/checks-b0 CHECKS_STAGE=final CHECKS_DEF=$(B0_FINAL_DEF) \
	    CHECKS_NETLIST=$(B0_RESULTS)/final.v CLOCK_DEF=$(B0_FINAL_DEF) FINAL_DEF=$(B0_FINAL_DEF) \
	    PNR_LOGS=build/checks-b0

clean:
	rm -rf build/*
