# ============================================================================
# views.mk : hand-off views of the routed block for chip integration
# ============================================================================
export FLOW_HOME ?= /opt/orfs/flow

VIEWS_DESIGN    := bachata_ifu
VIEWS_OUT       ?= build/views
VIEWS_RESULTS   ?= build/flow/results/asap7/bachata_ifu/base
# The router writes its databases in a newer schema than OpenROAD reads, so
# the views start from the final DEF of the same stage
VIEWS_DEF       ?= $(VIEWS_RESULTS)/6_final.def
VIEWS_GDS       ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_FUNC_SDC  ?= constraints/func.sdc
VIEWS_SHIFT_SDC ?= constraints/shift.sdc
VIEWS_CONFIG    ?= flow/config.mk
VIEWS_SCRIPT    := scripts/views.tcl
VIEWS_CHECKER   := scripts/views_check.tcl
VIEWS_LOGS      := $(VIEWS_OUT)/logs
VIEWS_OPENROAD  := openroad -no_init -no_splash -exit

VIEWS_CORNERS   := ss ff
VIEWS_BASE      := $(VIEWS_OUT)/$(VIEWS_DESIGN)
VIEWS_FILES     := $(VIEWS_BASE).gds $(VIEWS_BASE).v $(VIEWS_BASE).lef \
                   $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).lib $(VIEWS_BASE)_$(corner).spef) \
                   $(VIEWS_BASE).sdc $(VIEWS_BASE)_shift.sdc

.PHONY: views views-check views-check-bad views-b0 views-c0 views-check-c0 views-check-bad-c0

views: $(VIEWS_FILES)

# The same views of B0 and C0, from each ECO's routed block
views-b0:
	$(MAKE) --no-print-directory views views-check VIEWS_OUT=build/views-b0 \
	    VIEWS_DEF=build/b0/flow/results/final.def VIEWS_GDS=build/b0/flow/results/final.gds

VIEWS_C0 = VIEWS_OUT=build/views-c0 VIEWS_DEF=build/c0/flow/results/final.def \
    VIEWS_GDS=build/c0/flow/results/final.gds

views-c0:
	$(MAKE) --no-print-directory views views-check $(VIEWS_C0)

views-check-c0:
	$(MAKE) --no-print-directory views-check $(VIEWS_C0)

views-check-bad-c0:
	$(MAKE) --no-print-directory views-check-bad $(VIEWS_C0)

# ----------------------------------------------------------------------------
# Kit files, as the flow's own settings name them
# ----------------------------------------------------------------------------
# The flow's makefile prints a setting with print-NAME. Expanded only in
# recipes, so that other targets do not pay for the call.
VIEWS_FLOW_QUERY = MAKEFLAGS= MAKELEVEL= $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(VIEWS_CONFIG)) WORK_HOME=$(abspath $(VIEWS_OUT))/flow
views-setting = $(strip $(subst $(1):,,$(shell $(VIEWS_FLOW_QUERY) print-$(1))))

VIEWS_LIBERTY_ss = $(call views-setting,SLOW_LIB_FILES)
VIEWS_LIBERTY_ff = $(call views-setting,FAST_LIB_FILES)

VIEWS_KIT = VIEWS_DESIGN=$(VIEWS_DESIGN) \
    VIEWS_TECH_LEF="$(call views-setting,TECH_LEF)" \
    VIEWS_CELL_LEFS="$(call views-setting,SC_LEF) $(call views-setting,ADDITIONAL_LEFS)"

# The platform's RC rules hold a single model (index 0), which the flow's
# final report also takes. Both corners' SPEF then carry the same RC.
VIEWS_EXT_MODEL_ss := 0
VIEWS_EXT_MODEL_ff := 0

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
$(VIEWS_BASE).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Parasitics and timing model, one session for each corner
# ----------------------------------------------------------------------------
$(VIEWS_BASE)_%.lib $(VIEWS_BASE)_%.spef: $(VIEWS_DEF) $(VIEWS_FUNC_SDC) $(VIEWS_SCRIPT) $(VIEWS_CONFIG)
	@mkdir -p $(@D) $(VIEWS_LOGS)
	@echo "views: $* corner, log in $(VIEWS_LOGS)/$*.log"
	@$(VIEWS_KIT) VIEWS_SESSION=$* VIEWS_DEF=$(VIEWS_DEF) VIEWS_SDC=$(VIEWS_FUNC_SDC) \
	    VIEWS_LIBERTY="$(VIEWS_LIBERTY_$*)" \
	    VIEWS_RCX_RULES="$(call views-setting,RCX_RULES)" VIEWS_EXT_MODEL=$(VIEWS_EXT_MODEL_$*) \
	    VIEWS_SPEF=$(VIEWS_BASE)_$*.spef VIEWS_LIB=$(VIEWS_BASE)_$*.lib \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPT) > $(VIEWS_LOGS)/$*.log 2>&1 \
	    || { tail -n 20 $(VIEWS_LOGS)/$*.log; rm -f $(VIEWS_BASE)_$*.lib $(VIEWS_BASE)_$*.spef; exit 1; }

# ----------------------------------------------------------------------------
# Netlist and abstract
# ----------------------------------------------------------------------------
VIEWS_BLOCK_FILES := $(VIEWS_BASE).v $(VIEWS_BASE).lef

# The abstract closes M1 to M6 over the whole block and obstructs only the
# block's own shapes from M7 up, which leaves the core's reserved M7 tracks
# free over the block
VIEWS_LEF_BLOAT         ?= -bloat_factor 0
VIEWS_LEF_CLOSED_LAYERS ?= M1 M2 M3 M4 M5 M6

$(VIEWS_BLOCK_FILES) &: $(VIEWS_DEF) $(VIEWS_SCRIPT) $(VIEWS_CONFIG)
	@mkdir -p $(@D) $(VIEWS_LOGS)
	@echo "views: netlist and abstract, log in $(VIEWS_LOGS)/block.log"
	@$(VIEWS_KIT) VIEWS_SESSION=block VIEWS_DEF=$(VIEWS_DEF) \
	    VIEWS_NETLIST=$(VIEWS_BASE).v VIEWS_LEF=$(VIEWS_BASE).lef VIEWS_LEF_BLOAT="$(VIEWS_LEF_BLOAT)" \
	    VIEWS_LEF_CLOSED_LAYERS="$(VIEWS_LEF_CLOSED_LAYERS)" \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPT) > $(VIEWS_LOGS)/block.log 2>&1 \
	    || { tail -n 20 $(VIEWS_LOGS)/block.log; rm -f $(VIEWS_BLOCK_FILES); exit 1; }

# ----------------------------------------------------------------------------
# Constraints of each mode after the clock tree
# ----------------------------------------------------------------------------
# Both modes are read at both corners, with their SPEF, and written back
# without a source line or a procedure of sign-off's
VIEWS_CORNER_FILES = $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBERTY_$(corner)="$(VIEWS_LIBERTY_$(corner))" \
    VIEWS_SPEF_$(corner)=$(VIEWS_BASE)_$(corner).spef)

# Mode and its constraints
define views-mode-session
@mkdir -p $(@D) $(VIEWS_LOGS)
@echo "views: $(1) constraints, log in $(VIEWS_LOGS)/$(1).log"
@$(VIEWS_KIT) VIEWS_SESSION=$(1) VIEWS_DEF=$(VIEWS_DEF) VIEWS_SDC=$(2) \
    VIEWS_CORNERS="$(VIEWS_CORNERS)" $(VIEWS_CORNER_FILES) \
    VIEWS_SDC_OUT=$@ $(VIEWS_OPENROAD) $(VIEWS_SCRIPT) > $(VIEWS_LOGS)/$(1).log 2>&1 \
    || { tail -n 20 $(VIEWS_LOGS)/$(1).log; rm -f $@; exit 1; }
endef

VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).spef)

$(VIEWS_BASE).sdc: $(VIEWS_DEF) $(VIEWS_FUNC_SDC) $(VIEWS_SCRIPT) $(VIEWS_CONFIG) $(VIEWS_SPEFS)
	$(call views-mode-session,func,$(VIEWS_FUNC_SDC))

$(VIEWS_BASE)_shift.sdc: $(VIEWS_DEF) $(VIEWS_SHIFT_SDC) $(VIEWS_SCRIPT) $(VIEWS_CONFIG) $(VIEWS_SPEFS)
	$(call views-mode-session,shift,$(VIEWS_SHIFT_SDC))

# ----------------------------------------------------------------------------
# Own check of the views, and its bad input
# ----------------------------------------------------------------------------
VIEWS_BAD       := $(VIEWS_LOGS)/bad
VIEWS_BAD_LEF   := tests/cases/views_lef_pin_removed.sed
VIEWS_BAD_SPEF  := tests/cases/views_spef_net_removed.awk
VIEWS_BAD_LIB   := tests/cases/views_lib_arc_removed.sed
VIEWS_BAD_SDC   := tests/cases/views_sdc_scan_out_moved.sed

# Figures are reported at the constraints' output load (set_load, fF). The
# pin sides are read from VIEWS_PIN_CONFIG where a configuration that
# includes another is given.
VIEWS_CHECK_ENV = $(VIEWS_KIT) VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_LIBERTY="$(VIEWS_LIBERTY_ss)" \
    VIEWS_CONFIG=$(or $(VIEWS_PIN_CONFIG),$(VIEWS_CONFIG)) VIEWS_SUPPLIES="VDD VSS" VIEWS_CLOCKS="clk pclk" \
    VIEWS_OBSTRUCTION_LAYERS="M1 M2 M3 M4 M5 M6 M7" \
    VIEWS_REPORT_LOAD=10 VIEWS_REPORT_ARCS="c0_pkt_valid clk cell_rise bp_valid clk rise_constraint" \
    VIEWS_DEF=$(VIEWS_DEF) VIEWS_FUNC_SDC=$(VIEWS_FUNC_SDC) VIEWS_SHIFT_SDC=$(VIEWS_SHIFT_SDC) $(VIEWS_CORNER_FILES)

views-check: $(VIEWS_CHECKER)
	@mkdir -p $(VIEWS_LOGS)
	@$(VIEWS_CHECK_ENV) VIEWS_BASE=$(VIEWS_BASE) VIEWS_CHECK_WORK=$(VIEWS_LOGS)/check \
	    $(VIEWS_OPENROAD) $(VIEWS_CHECKER) > $(VIEWS_LOGS)/check.log 2>&1; \
	    status=$$?; grep -aE '^(PASS|FAIL|FIGURE) ' $(VIEWS_LOGS)/check.log > $(VIEWS_LOGS)/check.txt; \
	    cat $(VIEWS_LOGS)/check.txt; \
	    if [ $$status -gt 1 ]; then tail -n 5 $(VIEWS_LOGS)/check.log; fi; \
	    exit $$status

# The views again, with c0_pkt_valid cut from the abstract, the slow SPEF
# and the fast model, and with the shift constraints sourcing a file and
# moving the scan_out[3] budget, must fail on each of the five
VIEWS_BAD_ITEMS := lef-pins spef-ss lib-arcs-ff sdc-shift sdc-self-shift

views-check-bad: $(VIEWS_CHECKER) $(VIEWS_BAD_LEF) $(VIEWS_BAD_SPEF) $(VIEWS_BAD_LIB) $(VIEWS_BAD_SDC)
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD) $(VIEWS_LOGS)
	@for file in $(VIEWS_FILES); do ln -s $(abspath $$file) $(VIEWS_BAD)/; done
	@rm $(VIEWS_BAD)/$(VIEWS_DESIGN).lef $(VIEWS_BAD)/$(VIEWS_DESIGN)_ss.spef $(VIEWS_BAD)/$(VIEWS_DESIGN)_ff.lib \
	    $(VIEWS_BAD)/$(VIEWS_DESIGN)_shift.sdc
	@sed -f $(VIEWS_BAD_LEF) $(VIEWS_BASE).lef > $(VIEWS_BAD)/$(VIEWS_DESIGN).lef
	@awk -f $(VIEWS_BAD_SPEF) $(VIEWS_BASE)_ss.spef > $(VIEWS_BAD)/$(VIEWS_DESIGN)_ss.spef
	@sed -f $(VIEWS_BAD_LIB) $(VIEWS_BASE)_ff.lib > $(VIEWS_BAD)/$(VIEWS_DESIGN)_ff.lib
	@sed -f $(VIEWS_BAD_SDC) $(VIEWS_BASE)_shift.sdc > $(VIEWS_BAD)/$(VIEWS_DESIGN)_shift.sdc
	@$(VIEWS_CHECK_ENV) VIEWS_BASE=$(VIEWS_BAD)/$(VIEWS_DESIGN) VIEWS_CHECK_WORK=$(VIEWS_LOGS)/check_bad \
	    $(VIEWS_OPENROAD) $(VIEWS_CHECKER) > $(VIEWS_LOGS)/check_bad.log 2>&1; \
	    status=$$?; grep -aE '^(PASS|FAIL) ' $(VIEWS_LOGS)/check_bad.log; \
	    if [ $$status -ne 1 ]; then echo "views-check exited $$status on the bad views, not 1"; exit 1; fi; \
	    for item in $(VIEWS_BAD_ITEMS); do \
	        grep -aq "^FAIL $$item " $(VIEWS_LOGS)/check_bad.log \
	            || { echo "views-check missed the damage to $$item"; exit 1; }; \
	    done; \
	    echo "views-check failed the bad views, as it must"
