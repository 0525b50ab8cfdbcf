# ============================================================================
# checks.mk : block checks beyond sign-off, and their bad inputs
# ============================================================================
CHECKS_TOP      := $(firstword $(MAKEFILE_LIST))
CHECKS_OUT      ?= build/checks
CHECKS_RESULTS  ?= build/flow/results/asap7/bachata_ifu/base
CHECKS_CONFIG   ?= flow/config.mk
CHECKS_THREADS  ?= 4
CHECKS_FLOORPLAN_DEF := $(CHECKS_RESULTS)/2_floorplan.def
CHECKS_PLACED_DEF    := $(CHECKS_RESULTS)/3_place.def

# The final layout when it exists, else the placed one
CHECKS_FINAL_DEF ?= build/flow/results/final.def
CHECKS_STAGE     ?= $(if $(wildcard $(CHECKS_FINAL_DEF)),final,placed)
ifeq ($(CHECKS_STAGE),final)
CHECKS_DEF       ?= $(CHECKS_FINAL_DEF)
CHECKS_NETLIST   ?= $(CHECKS_RESULTS)/6_final.v
else
CHECKS_DEF       ?= $(CHECKS_PLACED_DEF)
CHECKS_NETLIST   ?= $(CHECKS_RESULTS)/3_place.v
endif

CHECKS_ITEMS    := check-scan-shift xcheck check-slvt check-spares check-utilization check-m7
CHECKS_REPORTS  := scan_shift xcheck slvt spares utilization m7_tracks
CHECKS_OPENROAD := openroad -no_init -no_splash -exit

ifndef XCHECK_RULES
include tools/xcheck.mk
endif

.PHONY: checks checks-bad $(CHECKS_ITEMS)

# ----------------------------------------------------------------------------
# All checks, each run to its end
# ----------------------------------------------------------------------------
checks:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(foreach item,$(CHECKS_REPORTS),$(CHECKS_OUT)/$(item).txt)
	@echo "Checks on the $(CHECKS_STAGE) layout: $(CHECKS_DEF), netlist $(CHECKS_NETLIST)"
	@$(MAKE) --no-print-directory -k -f $(CHECKS_TOP) CHECKS_STAGE=$(CHECKS_STAGE) $(CHECKS_ITEMS); \
	status=$$?; \
	{ echo "STAGE $(CHECKS_STAGE) $(CHECKS_DEF)"; \
	  for item in $(CHECKS_REPORTS); do \
	      if [ -f $(CHECKS_OUT)/$$item.txt ]; then grep -E '^(FIGURE|PASS|FAIL) ' $(CHECKS_OUT)/$$item.txt; \
	      else echo "FAIL $$item wrote no report"; fi; \
	  done; } > $(CHECKS_OUT)/summary.txt; \
	echo; echo "Summary ($(CHECKS_OUT)/summary.txt)"; cat $(CHECKS_OUT)/summary.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Single checks
# ----------------------------------------------------------------------------
check-scan-shift:
	python3 scripts/scan_shift.py --netlist $(CHECKS_NETLIST) --work $(CHECKS_OUT)/scan_shift \
	    --report $(CHECKS_OUT)/scan_shift.txt --threads $(CHECKS_THREADS)

check-slvt:
	python3 scripts/check_vt.py --def $(CHECKS_DEF) --report $(CHECKS_OUT)/slvt.txt

check-spares:
	CHECK_DEF=$(CHECKS_DEF) CHECK_CONFIG="$(CHECKS_CONFIG)" CHECK_REPORT=$(CHECKS_OUT)/spares.txt \
	    $(CHECKS_OPENROAD) scripts/check_spares.tcl > $(CHECKS_OUT)/spares.log 2>&1 \
	    || { grep -E '^(INFO|FIGURE|PASS|FAIL) ' $(CHECKS_OUT)/spares.log; exit 1; }
	@grep -E '^(INFO|FIGURE|PASS|FAIL) ' $(CHECKS_OUT)/spares.log

# Utilization is a floorplan figure, whatever the stage
check-utilization:
	scripts/check_utilization.sh $(CHECKS_FLOORPLAN_DEF) $(CHECKS_PLACED_DEF) \
	    $(CHECKS_OUT)/utilization.txt $(CHECKS_CONFIG)

check-m7:
	CHECK_DEF=$(CHECKS_DEF) CHECK_CONFIG="$(CHECKS_CONFIG)" CHECK_REPORT=$(CHECKS_OUT)/m7_tracks.txt \
	    $(CHECKS_OPENROAD) scripts/check_m7.tcl > $(CHECKS_OUT)/m7_tracks.log 2>&1 \
	    || { grep -E '^(INFO|FIGURE|PASS|FAIL) ' $(CHECKS_OUT)/m7_tracks.log; exit 1; }
	@grep -E '^(INFO|FIGURE|PASS|FAIL) ' $(CHECKS_OUT)/m7_tracks.log

# ----------------------------------------------------------------------------
# Bad inputs, each of which must fail its check
# ----------------------------------------------------------------------------
# A check passes this target only when it exits non-zero and its report
# holds a FAIL line. The damaged layouts are made from the placed block.
CHECKS_BAD := $(CHECKS_OUT)/bad

define expect-fail
	@echo "---- $(1) on $(2)"; \
	$(3) > $(CHECKS_BAD)/$(1).log 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL) ' $(CHECKS_BAD)/$(1).txt 2>/dev/null; \
	if [ $$status -ne 0 ] && grep -q '^FAIL ' $(CHECKS_BAD)/$(1).txt 2>/dev/null; then \
	    echo "$(1) failed on $(2), as it must"; \
	else \
	    echo "$(1) did not fail on $(2) (exit $$status)"; exit 1; \
	fi
endef

checks-bad:
	@mkdir -p $(CHECKS_BAD)
	$(call expect-fail,scan_shift,tests/cases/scan_shift_cut.sed,\
	    python3 scripts/scan_shift.py --netlist $(CHECKS_RESULTS)/3_place.v \
	    --damage tests/cases/scan_shift_cut.sed --work $(CHECKS_BAD)/scan_shift \
	    --report $(CHECKS_BAD)/scan_shift.txt --threads $(CHECKS_THREADS))
	@echo "---- xcheck on $(XCHECK_DAMAGE)"
	@$(MAKE) --no-print-directory -f $(CHECKS_TOP) XCHECK_OUT=$(CHECKS_OUT) xcheck-bad
	$(call expect-fail,slvt,tests/cases/slvt_heavy.def,\
	    python3 scripts/check_vt.py --def tests/cases/slvt_heavy.def --report $(CHECKS_BAD)/slvt.txt)
	$(call expect-fail,spares,tests/cases/spares_bad.tcl,\
	    CHECK_DEF=$(CHECKS_PLACED_DEF) CHECK_CONFIG="$(CHECKS_CONFIG)" CHECK_REPORT=$(CHECKS_BAD)/spares.txt \
	    CHECK_CORRUPT=tests/cases/spares_bad.tcl $(CHECKS_OPENROAD) scripts/check_spares.tcl)
	$(call expect-fail,utilization,tests/cases/utilization_off_target.mk,\
	    scripts/check_utilization.sh $(CHECKS_FLOORPLAN_DEF) $(CHECKS_PLACED_DEF) $(CHECKS_BAD)/utilization.txt \
	    $(CHECKS_CONFIG) tests/cases/utilization_off_target.mk)
	$(call expect-fail,m7_tracks,tests/cases/m7_on_reserved.tcl,\
	    CHECK_DEF=$(CHECKS_DEF) CHECK_CONFIG="$(CHECKS_CONFIG)" CHECK_REPORT=$(CHECKS_BAD)/m7_tracks.txt \
	    CHECK_CORRUPT=tests/cases/m7_on_reserved.tcl $(CHECKS_OPENROAD) scripts/check_m7.tcl)
	@echo "Every check failed on its bad input"
