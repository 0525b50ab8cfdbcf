# ============================================================================
# Makefile : build, check and sign-off targets of bachata_ifu
# ============================================================================
SHELL     := /bin/bash
CONFIG    := signoff/bachata_ifu.toml
CONFIG_B0 := signoff/bachata_ifu_b0.toml
CONFIG_C0 := signoff/bachata_ifu_c0.toml
THREADS   := 4

.PHONY: all bench-signoff bench-signoff-b0 bench-signoff-c0 early placed-layout equiv-layout ci ci-steppings \
        ci-grade ci-bad signoff \
        signoff-checks signoff-checks-b0 signoff-checks-c0 clean

all: final-def

include tools/synth.mk
include tools/pnr.mk
include tools/eco.mk
include scripts/checks.mk
include tb/bench.mk
include eco/b0.mk
include eco/c0.mk
include eco/d0.mk
include grade/grade.mk
include tools/grade.mk
include tools/d0.mk
include scripts/views.mk
include scripts/hold.mk
include scripts/layers.mk
include tools/sweep.mk
include scripts/capacity.mk
include tools/regs_cells.mk

# ----------------------------------------------------------------------------
# Function: lock, design, testbench, coverage (from the RTL freeze on) and mutants
# ----------------------------------------------------------------------------
bench-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-bench

# B0 and C0: lock, design and testbench on the patched copies of the sources
bench-signoff-b0: b0-sources
	signoff run $(CONFIG_B0) --only lock,design,bench -j $(THREADS) --out build/signoff-bench-b0

bench-signoff-c0: b0-sources c0-sources
	signoff run $(CONFIG_C0) --only lock,design,bench -j $(THREADS) --out build/signoff-bench-c0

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
# The grade's items run beside the steppings' in a make of their own, after
# the patched sources and libraries that both read are in place. The
# grade's log is printed when both are done. They run one at a time: under
# make -j2 the stock flow's floorplan stopped on a missing rule.
ci:
	@mkdir -p build
	$(MAKE) --no-print-directory b0-sources c0-sources g875-sources synth-libs
	$(MAKE) --no-print-directory ci-grade > build/ci-grade.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory ci-steppings; steppings=$$?; \
	wait $$grade; grade_status=$$?; \
	echo "---- 875 MHz grade (build/ci-grade.log)"; cat build/ci-grade.log; \
	echo "steppings $$steppings, grade $$grade_status"; exit $$(( steppings | grade_status ))

ci-steppings: bench-signoff bench-signoff-b0 bench-signoff-c0 synth c0-synth equiv place equiv-layout \
    check-floorplan early placed-layout ci-bad

ci-grade: bench-signoff-875 apb-reset-sweep apb-reset-sweep-bad g875-synth g875-check-floorplan early-875

# Each own check must fail on its bad input
ci-bad: equiv-bad check-floorplan-bad

# ----------------------------------------------------------------------------
# Whole sign-off of the three steppings and the 875 MHz grade
# ----------------------------------------------------------------------------
# The C0 sources and the libraries, which both sides read, are made first.
# The grade is then laid out, signed off and checked in its own build
# folder beside A0's flow and sign-off; its log goes to
# build/signoff-875.log. A0 is built and signed off, then the B0 ECO stages
# run on A0's routed block. B0's sign-off and checks then run beside the C0
# ECO, which starts from B0's routed block, and C0's sign-off and checks,
# each sign-off on 7 threads. The sides share no output, and the C0 side
# only reads what the B0 ECO left. Its log goes to build/signoff-c0.log.
# Both logs are printed when every side is done. Each verdict and each
# level's own checks decide the exit code, and every step runs on
# whatever an earlier one gave.
B0_RESULTS     := build/b0/flow/results
B0_FINAL_DEF   := $(B0_RESULTS)/final.def
C0_FINAL_DIR   := build/c0/flow/results
C0_FINAL_DEF   := $(C0_FINAL_DIR)/final.def
C0_SIDE_LOG    := build/signoff-c0.log
C0_SIDE_EXIT   := build/signoff-c0.exit
G875_SIDE_LOG  := build/signoff-875.log
G875_SIDE_EXIT := build/signoff-875.exit

signoff:
	@mkdir -p build; rm -f $(C0_SIDE_EXIT) $(G875_SIDE_EXIT)
	$(MAKE) --no-print-directory c0-sources synth-libs
	{ $(MAKE) --no-print-directory g875-sources g875-final-def; g_flow=$$?; \
	  signoff run $(CONFIG_875) -j 4; g=$$?; \
	  $(MAKE) --no-print-directory -k signoff-checks-875; g_checks=$$?; \
	  echo "$$g_flow $$g $$g_checks" > $(G875_SIDE_EXIT); } > $(G875_SIDE_LOG) 2>&1 & g_side=$$!; \
	$(MAKE) --no-print-directory final-def; a0_flow=$$?; \
	signoff run $(CONFIG) -j 8; a0=$$?; \
	$(MAKE) --no-print-directory -k signoff-checks; a0_checks=$$?; \
	$(MAKE) --no-print-directory b0-sources b0-synth b0-eco; eco=$$?; \
	{ $(MAKE) --no-print-directory c0-sources c0-synth c0-eco; c0_eco=$$?; \
	  signoff run $(CONFIG_C0) -j 7; c0=$$?; \
	  $(MAKE) --no-print-directory -k signoff-checks-c0; c0_checks=$$?; \
	  echo "$$c0_eco $$c0 $$c0_checks" > $(C0_SIDE_EXIT); } > $(C0_SIDE_LOG) 2>&1 & c0_side=$$!; \
	signoff run $(CONFIG_B0) -j 7; b0=$$?; \
	$(MAKE) --no-print-directory -k signoff-checks-b0; b0_checks=$$?; \
	wait $$c0_side; wait $$g_side; \
	echo "---- C0 ECO, sign-off and checks ($(C0_SIDE_LOG))"; cat $(C0_SIDE_LOG); \
	echo "---- 875 MHz grade: layout, sign-off and checks ($(G875_SIDE_LOG))"; cat $(G875_SIDE_LOG); \
	read c0_eco c0 c0_checks < $(C0_SIDE_EXIT) || { c0_eco=1; c0=1; c0_checks=1; }; \
	read g_flow g g_checks < $(G875_SIDE_EXIT) || { g_flow=1; g=1; g_checks=1; }; \
	echo "A0 layout $$a0_flow, A0 sign-off $$a0, A0 checks $$a0_checks, B0 ECO $$eco, B0 sign-off $$b0," \
	     "B0 checks $$b0_checks, C0 ECO $$c0_eco, C0 sign-off $$c0, C0 checks $$c0_checks," \
	     "grade layout $$g_flow, grade sign-off $$g, grade checks $$g_checks"; \
	exit $$(( a0_flow | a0 | a0_checks | eco | b0 | b0_checks | c0_eco | c0 | c0_checks | g_flow | g | g_checks ))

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

# On C0: the same checks, C0 against A0 by layer and against B0 by net, the
# own equivalence proof with its bad input, and the spares left free
signoff-checks-c0:
	@mkdir -p build/checks-c0
	$(MAKE) --no-print-directory -k checks clock-report check-routed layer-compare-c0 wiring-compare-c0 \
	    c0-equiv c0-equiv-bad eco-capacity eco-picture \
	    CHECKS_OUT=build/checks-c0 CHECKS_STAGE=final CHECKS_DEF=$(C0_FINAL_DEF) \
	    CHECKS_NETLIST=$(C0_FINAL_DIR)/final.v CLOCK_DEF=$(C0_FINAL_DEF) FINAL_DEF=$(C0_FINAL_DEF) \
	    PNR_LOGS=build/checks-c0

clean:
	rm -rf build/*
