# ============================================================================
# xcheck.mk : four-state reset check of a netlist in Poppy
# ============================================================================
XCHECK_RULES   := 1
XCHECK_OUT     ?= $(or $(CHECKS_OUT),build/checks)
XCHECK_THREADS ?= 4
XCHECK_SEED    ?= 1
XCHECK_NETLIST ?= $(if $(filter final,$(CHECKS_STAGE)),$(CHECKS_NETLIST),build/synth/bachata_ifu.v)
XCHECK_DAMAGE  := tests/cases/xcheck_bp_ready_hold.sed tests/cases/xcheck_bp_kill_valid_hold.sed

.PHONY: xcheck xcheck-bad

# ----------------------------------------------------------------------------
# One run: netlist, work folder, report, optional sed damage
# ----------------------------------------------------------------------------
# The netlist runs from X with the kit's cell models and without specify
# blocks. poppy sim exits 1 on the harness's $error.
define xcheck-run
	@mkdir -p $(2); rm -f $(3); \
	fail() { echo "FAIL xcheck $$1" | tee -a $(3); exit 1; }; \
	echo "INFO xcheck netlist $(1)" | tee $(3); \
	[ -r $(1) ] || fail "$(1) cannot be read"; \
	if [ -n "$(4)" ]; then sed -f $(4) $(1) > $(2)/netlist.v || fail "$(4) did not apply"; \
	else cp $(1) $(2)/netlist.v; fi; \
	python3 scripts/cell_models.py --netlist $(2)/netlist.v --out $(2)/models > $(2)/models.f \
	    || fail "no cell models"; \
	{ cat $(2)/models.f; echo $(2)/netlist.v; echo tests/xcheck_tb.sv; } > $(2)/files.f; \
	timeout 900 poppy sim -f $(2)/files.f --top xcheck_tb --seed $(XCHECK_SEED) -nospecify \
	    --threads $(XCHECK_THREADS) > $(2)/sim.log 2>&1; status=$$?; \
	grep -E '^(INFO|FIGURE|PASS|FAIL) xcheck' $(2)/sim.log | tee -a $(3); \
	[ $$status -eq 0 ] || fail "the simulator exited $$status, see $(2)/sim.log"; \
	grep -q '^PASS xcheck' $(3) || fail "no verdict in $(2)/sim.log"; \
	! grep -q '^FAIL xcheck' $(3)
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
xcheck:
	$(call xcheck-run,$(XCHECK_NETLIST),$(XCHECK_OUT)/xcheck,$(XCHECK_OUT)/xcheck.txt,)

# Each damage leaves one output's register at its start value (bp_ready,
# bp_kill_valid), so each run must fail
xcheck-bad:
	@for damage in $(XCHECK_DAMAGE); do \
	    out=$(XCHECK_OUT)/bad/$$(basename $$damage .sed); \
	    $(MAKE) --no-print-directory -f tools/xcheck.mk XCHECK_OUT=$$out XCHECK_ONE_DAMAGE=$$damage \
	        XCHECK_NETLIST=build/synth/bachata_ifu.v xcheck-damaged > /dev/null 2>&1; \
	    status=$$?; cat $$out/xcheck.txt; \
	    if [ $$status -ne 0 ] && grep -q '^FAIL xcheck' $$out/xcheck.txt; then \
	        echo "xcheck failed on $$damage, as it must"; \
	    else \
	        echo "xcheck passed a netlist damaged by $$damage"; exit 1; \
	    fi; \
	done

.PHONY: xcheck-damaged
xcheck-damaged:
	$(call xcheck-run,$(XCHECK_NETLIST),$(XCHECK_OUT)/xcheck,$(XCHECK_OUT)/xcheck.txt,$(XCHECK_ONE_DAMAGE))
