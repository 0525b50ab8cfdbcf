# ============================================================================
# sweep.mk : core and APB reset sweep of the register file in Poppy
# ============================================================================
SWEEP_DIR             := build/sweep
SWEEP_SOURCE          := tests/apb_reset_sweep.sv
SWEEP_PERIODS         := 1.142 1.25
SWEEP_TIMEOUT         := 600
SWEEP_THREADS         := 1
SWEEP_NETLIST         ?= build/g875/flow/results/asap7/bachata_ifu/base/6_final.v
SWEEP_NETLIST_NAME    ?= netlist
SWEEP_NETLIST_DEFINES ?= -D SWEEP_ARBITRATION
SWEEP_NETLIST_TIMEOUT ?= 1800
SWEEP_NETLIST_THREADS ?= 4
SWEEP_BAD_PATCHES     := tests/cases/g875_reset_old_handshake.patch tests/cases/g875_reset_setup_only.patch \
                         tests/cases/g875_reset_no_stale_hold.patch tests/cases/g875_reset_acknowledge_cleared.patch \
                         tests/cases/g875_reset_wanted_cleared.patch tests/cases/g875_reset_access_retaken.patch
SWEEP_BAD_SOURCE      := $(SWEEP_DIR)/bad/src
SWEEP_LATE_MODES      := request flush all
SWEEP_HANDSHAKE       := -D SWEEP_HANDSHAKE
SWEEP_STEPPING_NETLISTS = a0:$(PNR_WORK)/results/asap7/bachata_ifu/base/6_final.v b0:$(B0_RESULTS)/final.v c0:$(C0_FINAL_DIR)/final.v

SWEEP_FILES     = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
SWEEP_RTL_g875 := $(shell $(SWEEP_FILES) grade/design_875.json)
SWEEP_RTL_c0   := $(shell $(SWEEP_FILES) eco/design_c0.json)
SWEEP_RTL_b0    = $(patsubst $(C0_SOURCE_DIR)/rtl/%,$(B0_SOURCE_DIR)/rtl/%,$(SWEEP_RTL_c0))
SWEEP_RTL_a0    = $(patsubst $(C0_SOURCE_DIR)/rtl/%,rtl/%,$(SWEEP_RTL_c0))
SWEEP_RTL_bad   = $(patsubst $(G875_SOURCE_DIR)/rtl/%,$(SWEEP_BAD_SOURCE)/rtl/%,$(SWEEP_RTL_g875))

.PHONY: apb-reset-sweep apb-reset-sweep-steppings apb-reset-sweep-bad apb-reset-sweep-netlist \
        apb-reset-sweep-steppings-netlist

# ----------------------------------------------------------------------------
# One run: name, period, defines, timeout, threads, then the design files
# ----------------------------------------------------------------------------
# The kit's cell and macro models serve the RTL (its clock gate cell) and the
# netlist alike, without specify blocks. tb/macro_models.sv is not used,
# because its clock gate clashes with the kit's and it binds a report into
# the testbench. A run passes only when the simulator ends by itself and the
# last SWEEP line of its log is SWEEP PASS.
define SWEEP_RUN
sweep_run() { \
  name=$$1; period=$$2; defines=$$3; limit=$$4; threads=$$5; shift 5; \
  dir=$(SWEEP_DIR)/$$name-$$period; rm -rf $$dir; mkdir -p $$dir; \
  echo "---- $$name at $$period ns"; \
  if ! cat "$$@" > $$dir/design.v; then \
    echo "$$name at $$period ns: design files missing" | tee $$dir/result.txt; return 1; \
  fi; \
  if ! python3 scripts/cell_models.py --netlist $$dir/design.v --out $$dir/models > $$dir/models.f; then \
    echo "$$name at $$period ns: no cell models" | tee $$dir/result.txt; return 1; \
  fi; \
  { cat $$dir/models.f; printf '%s\n' "$$@" $(SWEEP_SOURCE); } > $$dir/files.f; \
  start=$$(date +%s); \
  timeout $$limit poppy sim -f $$dir/files.f --timescale 1ns/1ps -nospecify --threads $$threads \
      --top apb_reset_sweep $$defines +period_ns=$$period > $$dir/sim.log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  grep -E '^(SWEEP|FIGURE)' $$dir/sim.log | grep -Ev '^SWEEP (TRACE|AGAIN)'; \
  last=$$(grep '^SWEEP' $$dir/sim.log | tail -n 1); \
  if [ $$status -eq 124 ]; then verdict="timed out after $$limit s"; \
  elif [ $$status -ne 0 ]; then verdict="the simulator exited $$status"; \
  elif [ -z "$$last" ]; then verdict="no verdict"; \
  else verdict=$$last; fi; \
  echo "$$name at $$period ns: $$verdict, $$seconds s, $$dir/sim.log" | tee $$dir/result.txt; \
  [ $$status -eq 0 ] && [ "$$last" = "SWEEP PASS" ]; \
}
endef

# ----------------------------------------------------------------------------
# The grade's RTL at its period and the steppings'
# ----------------------------------------------------------------------------
# The late runs have the request synchronizer, the flush synchronizer or
# every synchronizer resolve one cycle late on every change, which only the
# RTL can model.
SWEEP_RTL_DEFINES := -D SWEEP_RTL -D SWEEP_ARBITRATION $(SWEEP_HANDSHAKE)

apb-reset-sweep: g875-sources
	@$(SWEEP_RUN); failed=0; runs=0; \
	for period in $(SWEEP_PERIODS); do \
	  runs=$$((runs + 1)); \
	  sweep_run g875 $$period "$(SWEEP_RTL_DEFINES)" $(SWEEP_TIMEOUT) $(SWEEP_THREADS) \
	    $(SWEEP_RTL_g875) || failed=$$((failed + 1)); \
	done; \
	for late in $(SWEEP_LATE_MODES); do \
	  runs=$$((runs + 1)); \
	  sweep_run g875-late-$$late 1.142 "$(SWEEP_RTL_DEFINES) +late_sync=$$late" $(SWEEP_TIMEOUT) \
	    $(SWEEP_THREADS) $(SWEEP_RTL_g875) || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $$runs grade runs failed"; [ $$failed -eq 0 ]

# A0, B0 and C0 have no reset handshake, so every run is expected to fail,
# and the target is not part of CI
apb-reset-sweep-steppings: b0-sources c0-sources
	@$(SWEEP_RUN); failed=0; \
	sweep_run a0 1.25 "-D SWEEP_RTL" $(SWEEP_TIMEOUT) $(SWEEP_THREADS) $(SWEEP_RTL_a0) || failed=$$((failed + 1)); \
	sweep_run b0 1.25 "-D SWEEP_RTL" $(SWEEP_TIMEOUT) $(SWEEP_THREADS) $(SWEEP_RTL_b0) || failed=$$((failed + 1)); \
	for period in $(SWEEP_PERIODS); do \
	  sweep_run c0 $$period "-D SWEEP_RTL -D SWEEP_ARBITRATION" $(SWEEP_TIMEOUT) $(SWEEP_THREADS) \
	    $(SWEEP_RTL_c0) || failed=$$((failed + 1)); \
	done; \
	echo "---- steppings"; cat $(SWEEP_DIR)/a0-1.25/result.txt $(SWEEP_DIR)/b0-1.25/result.txt \
	  $(foreach period,$(SWEEP_PERIODS),$(SWEEP_DIR)/c0-$(period)/result.txt); \
	echo "$$failed of 4 stepping runs failed"; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Bad inputs: the grade's RTL with a part of its handshake undone
# ----------------------------------------------------------------------------
# Each damaged copy runs as its Run: line gives (normal, or late-NAME for
# a late synchronizer), must reach a verdict and must break a rule that the
# grade's own RTL keeps in the same run, so a rule that both break is no
# catch.
apb-reset-sweep-bad: g875-sources
	@$(SWEEP_RUN); missed=0; \
	rules() { sed -n 's/^SWEEP rule "\(.*\)" broken in .*/\1/p' $(SWEEP_DIR)/$$1-1.142/sim.log | sort; }; \
	verdict() { grep -Eq ': SWEEP (PASS|FAILED [0-9]+ rules broken), ' $(SWEEP_DIR)/$$1-1.142/result.txt; }; \
	sweep_run g875 1.142 "$(SWEEP_RTL_DEFINES)" $(SWEEP_TIMEOUT) $(SWEEP_THREADS) $(SWEEP_RTL_g875); \
	for late in $(SWEEP_LATE_MODES); do \
	  sweep_run g875-late-$$late 1.142 "$(SWEEP_RTL_DEFINES) +late_sync=$$late" $(SWEEP_TIMEOUT) \
	    $(SWEEP_THREADS) $(SWEEP_RTL_g875); \
	done; \
	for fault in $(SWEEP_BAD_PATCHES); do \
	  name=$$(basename $$fault .patch); \
	  mode=$$(sed -n 's/^Run: //p' $$fault); mode=$${mode:-normal}; \
	  case $$mode in late-*) reference=g875-$$mode; plusargs="+late_sync=$${mode#late-}";; \
	    *) reference=g875; plusargs=;; esac; \
	  rm -rf $(SWEEP_BAD_SOURCE); mkdir -p $(SWEEP_BAD_SOURCE); \
	  cp -rp $(G875_SOURCE_DIR)/rtl $(SWEEP_BAD_SOURCE)/; \
	  if ! patch -s -p1 --fuzz=0 --forward --no-backup-if-mismatch -d $(SWEEP_BAD_SOURCE) < $$fault; then \
	    echo "$$fault does not apply"; missed=$$((missed + 1)); continue; \
	  fi; \
	  sweep_run $$name 1.142 "$(SWEEP_RTL_DEFINES) $$plusargs" $(SWEEP_TIMEOUT) $(SWEEP_THREADS) \
	    $(SWEEP_RTL_bad); \
	  if ! verdict $$reference || ! verdict $$name; then \
	    echo "$$name: the sweep reached no verdict, so nothing is caught"; missed=$$((missed + 1)); continue; \
	  fi; \
	  caught=$$(comm -13 <(rules $$reference) <(rules $$name)); \
	  if [ -n "$$caught" ] && grep -q '^SWEEP FAIL ' $(SWEEP_DIR)/$$name-1.142/sim.log; then \
	    echo "the sweep failed on $$fault, as it must, by rules the grade keeps:"; \
	    echo "$$caught" | sed 's/^/  /'; \
	  else \
	    echo "the sweep broke no rule on $$fault that the grade's RTL keeps"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$$missed of $(words $(SWEEP_BAD_PATCHES)) bad inputs missed"; [ $$missed -eq 0 ]

# ----------------------------------------------------------------------------
# Netlist: port-level checks only, scan inputs tied off
# ----------------------------------------------------------------------------
# Both periods simulate one copy, because the layout flow can rewrite the
# netlist while the sweep runs.
SWEEP_NETLIST_COPY = $(SWEEP_DIR)/$(SWEEP_NETLIST_NAME).v

apb-reset-sweep-netlist:
	@mkdir -p $(SWEEP_DIR); \
	cp $(SWEEP_NETLIST) $(SWEEP_NETLIST_COPY) || { echo "$(SWEEP_NETLIST) cannot be read"; exit 1; }; \
	echo "netlist $(SWEEP_NETLIST), md5 $$(md5sum < $(SWEEP_NETLIST_COPY) | cut -d' ' -f1)"; \
	$(SWEEP_RUN); failed=0; \
	for period in $(SWEEP_PERIODS); do \
	  sweep_run $(SWEEP_NETLIST_NAME) $$period "$(SWEEP_NETLIST_DEFINES)" $(SWEEP_NETLIST_TIMEOUT) \
	    $(SWEEP_NETLIST_THREADS) $(SWEEP_NETLIST_COPY) || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of 2 netlist runs failed"; [ $$failed -eq 0 ]

# The steppings' final netlists at 1.25 ns, C0's also at the grade's period,
# each from a copy. Every run is expected to fail, and the target is not
# part of CI.
apb-reset-sweep-steppings-netlist:
	@mkdir -p $(SWEEP_DIR); $(SWEEP_RUN); failed=0; runs=0; \
	for entry in $(SWEEP_STEPPING_NETLISTS); do \
	  name=$${entry%%:*}-netlist; netlist=$${entry#*:}; copy=$(SWEEP_DIR)/$$name.v; \
	  cp $$netlist $$copy || { echo "$$netlist cannot be read"; failed=$$((failed + 1)); continue; }; \
	  echo "netlist $$netlist, md5 $$(md5sum < $$copy | cut -d' ' -f1)"; \
	  defines=; periods=1.25; \
	  case $$name in c0*) defines="-D SWEEP_ARBITRATION"; periods="$(SWEEP_PERIODS)";; esac; \
	  for period in $$periods; do \
	    runs=$$((runs + 1)); \
	    sweep_run $$name $$period "$$defines" $(SWEEP_NETLIST_TIMEOUT) $(SWEEP_NETLIST_THREADS) $$copy \
	      || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "$$failed of $$runs stepping netlist runs failed"; [ $$failed -eq 0 ]
