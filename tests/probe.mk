# ============================================================================
# probe.mk : directed probe of the register handshake across short core resets
# ============================================================================
# The probe (tests/apb_short_reset_probe.sv) runs on the A0 register file and
# on the C0 one, at 1.25 and at 1.142 ns. It fails today: a core reset shorter
# than five pclk cycles replays the last APB access and can service one
# access three times. It is a listed miss of the README, not part of CI.
PROBE_DIR     := build/probe
PROBE_SOURCE  := tests/apb_short_reset_probe.sv
PROBE_PERIODS := 1.25 1.142
PROBE_FLAGS   := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                 --top-module apb_short_reset_probe

$(PROBE_DIR)/a0/Vapb_short_reset_probe: rtl/ifu_sync.sv rtl/ifu_apb_regs.sv $(PROBE_SOURCE)
	@mkdir -p $(@D)
	verilator $(PROBE_FLAGS) -Mdir $(@D) $^ > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(PROBE_DIR)/c0/Vapb_short_reset_probe: $(C0_STAMP) $(PROBE_SOURCE)
	@mkdir -p $(@D)
	verilator $(PROBE_FLAGS) -DPROBE_C0 -Mdir $(@D) $(C0_SOURCE_DIR)/rtl/ifu_sync.sv \
	    $(C0_SOURCE_DIR)/rtl/ifu_apb_regs.sv $(PROBE_SOURCE) > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

# Each run passes only when its last line is PROBE PASS
.PHONY: apb-reset-probe
apb-reset-probe: $(PROBE_DIR)/a0/Vapb_short_reset_probe $(PROBE_DIR)/c0/Vapb_short_reset_probe
	@failed=0; \
	for rtl in a0 c0; do for period in $(PROBE_PERIODS); do \
	  log=$(PROBE_DIR)/$$rtl/probe-$$period.log; \
	  timeout 60 $(PROBE_DIR)/$$rtl/Vapb_short_reset_probe +period_ns=$$period > $$log 2>&1; \
	  echo "---- $$rtl at $$period ns"; grep '^PROBE' $$log; \
	  [ "$$(grep '^PROBE' $$log | tail -n 1)" = "PROBE PASS" ] || failed=$$((failed + 1)); \
	done; done; \
	echo "$$failed of 4 probe runs failed"; [ $$failed -eq 0 ]
