# ============================================================================
# Makefile : build, check and sign-off targets of bachata_ifu
# ============================================================================
SHELL     := /bin/bash
CONFIG    := signoff/bachata_ifu.toml
CONFIG_B0 := signoff/bachata_ifu_b0.toml
THREADS   := 4

.PHONY: all bench-signoff bench-signoff-b0 early placed-layout equiv-layout ci ci-bad signoff signoff-checks clean

all: final-def

include tools/synth.mk
include tools/pnr.mk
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
# Whole sign-off, from a clean checkout to GDS
# ----------------------------------------------------------------------------
# The command's verdict and the block's own checks both decide the exit code
signoff: final-def
	signoff run $(CONFIG) -j 8; verdict=$$?; \
	$(MAKE) --no-print-directory -k signoff-checks; checks=$$?; \
	exit $$(( verdict | checks ))

# The clock report reads the routed block here, with extracted wires
signoff-checks:
	$(MAKE) --no-print-directory -k checks clock-report check-routed CLOCK_DEF=$(FINAL_DEF)

clean:
	rm -rf build/*
