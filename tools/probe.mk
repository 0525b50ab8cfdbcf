# ============================================================================
# probe.mk : short core reset probe of the register handshake
# ============================================================================
# Runs tests/apb_short_reset_probe.sv in Poppy on the A0 register file and
# on the C0 one, at 1.25 and 1.142 ns. A run passes only when its last PROBE
# line is PROBE PASS. Today every run fails (a listed miss of the README),
# so the target is not part of CI.
PROBE_DIR     := build/probe
PROBE_SOURCE  := tests/apb_short_reset_probe.sv
PROBE_PERIODS := 1.25 1.142
PROBE_FILES_a0 = rtl/ifu_sync.sv rtl/ifu_apb_regs.sv $(PROBE_SOURCE)
PROBE_FILES_c0 = $(C0_SOURCE_DIR)/rtl/ifu_sync.sv $(C0_SOURCE_DIR)/rtl/ifu_apb_regs.sv $(PROBE_SOURCE)
PROBE_DEFINES_c0 := -D PROBE_C0

.PHONY: apb-reset-probe
apb-reset-probe: c0-sources
	@mkdir -p $(PROBE_DIR); failed=0; \
	for rtl in a0 c0; do \
	  files="$(PROBE_FILES_a0)"; defines=; \
	  if [ $$rtl = c0 ]; then files="$(PROBE_FILES_c0)"; defines="$(PROBE_DEFINES_c0)"; fi; \
	  for period in $(PROBE_PERIODS); do \
	    log=$(PROBE_DIR)/$$rtl-$$period.log; \
	    timeout 120 poppy sim --timescale 1ns/1ps $$defines --top apb_short_reset_probe $$files \
	      +period_ns=$$period > $$log 2>&1; \
	    echo "---- $$rtl at $$period ns"; grep '^PROBE' $$log; \
	    [ "$$(grep '^PROBE' $$log | tail -n 1)" = "PROBE PASS" ] || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "$$failed of 4 probe runs failed"; [ $$failed -eq 0 ]
