# ============================================================================
# hold.mk : hold buffers by endpoint class, and its bad input
# ============================================================================
export FLOW_HOME ?= /opt/orfs/flow

HOLD_DEF      ?= build/flow/results/final.def
HOLD_SDC      ?= constraints/func.sdc
HOLD_OUT      ?= build/hold
HOLD_THREADS  ?= 4
# Named after the run folder: build/flow gives flow, build/r8 gives r8
HOLD_RUN      ?= $(notdir $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(HOLD_DEF))))))
HOLD_DAMAGE   := tests/cases/hold_clock_pin.tcl
HOLD_OPENROAD := openroad -no_init -no_splash -threads $(HOLD_THREADS) -exit

.PHONY: hold-classes hold-classes-bad

# ----------------------------------------------------------------------------
# Classes of one layout
# ----------------------------------------------------------------------------
hold-classes:
	@mkdir -p $(HOLD_OUT)
	@HOLD_CLASSES_DEF=$(HOLD_DEF) HOLD_CLASSES_SDC=$(HOLD_SDC) \
	    $(HOLD_OPENROAD) scripts/hold_classes.tcl > $(HOLD_OUT)/$(HOLD_RUN).log 2>&1; \
	status=$$?; \
	sed -n '/^Hold buffers in /,$$p' $(HOLD_OUT)/$(HOLD_RUN).log > $(HOLD_OUT)/$(HOLD_RUN).txt; \
	grep -E '^(FAIL|INFO fast)' $(HOLD_OUT)/$(HOLD_RUN).log | grep -vxFf $(HOLD_OUT)/$(HOLD_RUN).txt; \
	cat $(HOLD_OUT)/$(HOLD_RUN).txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The damaged copy must fail on its unclassified pin, with exit 1. A crash
# or an unreadable layout does not count as the expected failure.
hold-classes-bad:
	@mkdir -p $(HOLD_OUT)/bad
	@echo "---- hold_classes on $(HOLD_DAMAGE)"
	@HOLD_DAMAGE_IN=$(HOLD_DEF) HOLD_DAMAGE_OUT=$(HOLD_OUT)/bad/final.def \
	    $(HOLD_OPENROAD) $(HOLD_DAMAGE) > $(HOLD_OUT)/bad/damage.log 2>&1 \
	    || { tail -5 $(HOLD_OUT)/bad/damage.log; echo "the damaged copy was not written"; exit 1; }
	@grep '^Damage:' $(HOLD_OUT)/bad/damage.log
	@HOLD_CLASSES_DEF=$(HOLD_OUT)/bad/final.def HOLD_CLASSES_SDC=$(HOLD_SDC) HOLD_CLASSES_TIMING=0 \
	    $(HOLD_OPENROAD) scripts/hold_classes.tcl > $(HOLD_OUT)/bad/hold_classes.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|INFO unclassified|FIGURE hold_(buffers|endpoints)_unclassified) ' $(HOLD_OUT)/bad/hold_classes.log; \
	if [ $$status -eq 1 ] && grep -Eq '^FIGURE hold_endpoints_unclassified [1-9]' $(HOLD_OUT)/bad/hold_classes.log; then \
	    echo "hold_classes failed on $(HOLD_DAMAGE), as it must"; \
	else \
	    echo "hold_classes did not fail on $(HOLD_DAMAGE) (exit $$status)"; exit 1; \
	fi
