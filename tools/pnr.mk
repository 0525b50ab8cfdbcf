# ============================================================================
# pnr.mk : floorplan and placement with laypnr on the flow scripts
# ============================================================================
export FLOW_HOME ?= /opt/orfs/flow

PNR_EXE      ?= $(shell command -v laypnr)
PNR_THREADS  ?= 8
PNR_NETLIST  ?= build/synth/bachata_ifu.v
PNR_SDC      ?= constraints/func.sdc
PNR_WORK     ?= build/flow
PNR_CONFIG   := flow/config.mk
PNR_RESULTS  := $(PNR_WORK)/results/asap7/bachata_ifu/base
PNR_LOGS     := $(PNR_WORK)/logs/asap7/bachata_ifu/base

FLOORPLAN_DEF_OUT := $(PNR_RESULTS)/2_floorplan.def
PLACED_DEF        := $(PNR_RESULTS)/3_place.def
PLACED_NETLIST    := $(PNR_RESULTS)/3_place.v
PLACE_PICTURE     := $(PNR_WORK)/place.png

PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) \
    WORK_HOME=$(abspath $(PNR_WORK)) \
    OPENROAD_EXE=$(PNR_EXE) \
    NUM_CORES=$(PNR_THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
    SDC_FILE=$(abspath $(PNR_SDC)) \
    -o $(abspath $(PNR_RESULTS))/1_2_yosys.v \
    -o $(abspath $(PNR_RESULTS))/1_2_yosys.sdc

# Hooks that each stage reads, beyond those the flow itself tracks
PNR_FLOORPLAN_HOOKS := $(PNR_CONFIG) flow/outline.tcl flow/tracks.tcl flow/scan_swap.tcl flow/layer_rc.tcl
PNR_MACRO_HOOKS     := flow/macros.tcl
PNR_PDN_HOOKS       := flow/pdn.tcl flow/floorplan_done.tcl
PNR_PIN_HOOKS       := flow/pins.tcl
PNR_GLOBAL_HOOKS    := flow/scan_spares.tcl flow/port_registers.tcl flow/global_place_done.tcl flow/spare_flops.tcl
PNR_DETAIL_HOOKS    := flow/place_done.tcl
PNR_CTS_HOOKS       := flow/cts.tcl flow/cts_done.tcl flow/port_registers.tcl flow/scan_restitch.tcl \
                       flow/hold_margins.tcl flow/stage_timing.tcl
PNR_GRT_HOOKS       := flow/global_route_start.tcl flow/global_route_done.tcl flow/hold_margins.tcl \
                       flow/stage_timing.tcl
PNR_DRT_HOOKS       := flow/detail_route_done.tcl flow/hold_margins.tcl
PNR_FILL_HOOKS      := flow/fill_done.tcl
PNR_FINAL_HOOKS     := flow/final_start.tcl flow/final_done.tcl flow/stage_timing.tcl

.PHONY: floorplan place place-picture check-floorplan check-floorplan-bad pnr-clean
.PHONY: cts grt route final final-def route-picture clock-report clock-report-bad check-routed check-routed-bad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The flow takes the netlist as its own synthesis result. A netlist or SDC
# whose content changed drops the first database, so that every later stage
# is redone. Equal content keeps the copy and its date.
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST)
	@mkdir -p $(@D)
	@cmp -s $< $@ || { echo "$< changed, the layout is redone"; cp $< $@; rm -f $(PNR_RESULTS)/1_synth.odb; }

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC)
	@mkdir -p $(@D)
	@cmp -s $< $@ || { echo "$< changed, the layout is redone"; cp $< $@; rm -f $(PNR_RESULTS)/1_synth.odb; }

# A stage keeps the checksum of its hooks beside its database, and a hook
# whose content changed drops that database. Dates alone redo nothing.
define pnr-stale
	@mkdir -p $(PNR_RESULTS); \
	sum=$$(cat $(2) | md5sum | cut -d' ' -f1); stamp=$(PNR_RESULTS)/$(1).hooks; \
	if [ -e $(PNR_RESULTS)/$(1) ] && [ "$$(cat $$stamp 2>/dev/null)" != "$$sum" ]; then \
	    echo "a hook of $(1) changed, it is redone"; rm -f $(PNR_RESULTS)/$(1); \
	fi; \
	echo $$sum > $$stamp
endef

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
floorplan: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc
	$(call pnr-stale,2_1_floorplan.odb,$(PNR_FLOORPLAN_HOOKS))
	$(call pnr-stale,2_2_floorplan_macro.odb,$(PNR_MACRO_HOOKS))
	$(call pnr-stale,2_4_floorplan_pdn.odb,$(PNR_PDN_HOOKS))
	$(PNR_FLOW) floorplan

place: floorplan
	$(call pnr-stale,3_2_place_iop.odb,$(PNR_PIN_HOOKS))
	$(call pnr-stale,3_3_place_gp.odb,$(PNR_GLOBAL_HOOKS))
	$(call pnr-stale,3_5_place_dp.odb,$(PNR_DETAIL_HOOKS))
	$(PNR_FLOW) place

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# laypnr's tree builder trades skew for slack unless -max_skew bounds it.
# 20 ps keeps the port registers well inside 30 ps of the mean.
PNR_CTS_ARGS ?= -max_skew 20

cts: place
	$(call pnr-stale,4_1_cts.odb,$(PNR_CTS_HOOKS))
	$(PNR_FLOW) CTS_ARGS="$(PNR_CTS_ARGS)" cts

# ----------------------------------------------------------------------------
# Routing, fill and GDS
# ----------------------------------------------------------------------------
# The route runs on eight threads, always the same count, so that its
# results repeat.
PNR_ROUTE_THREADS ?= 8

route: cts
	$(call pnr-stale,5_1_grt.odb,$(PNR_GRT_HOOKS))
	$(call pnr-stale,5_2_route.odb,$(PNR_DRT_HOOKS))
	$(call pnr-stale,5_3_fillcell.odb,$(PNR_FILL_HOOKS))
	$(PNR_FLOW) NUM_CORES=$(PNR_ROUTE_THREADS) route

# Global routing alone, to read overflow and timing before detailed routing
grt: cts
	$(call pnr-stale,5_1_grt.odb,$(PNR_GRT_HOOKS))
	$(PNR_FLOW) NUM_CORES=$(PNR_ROUTE_THREADS) $(abspath $(PNR_RESULTS))/5_1_grt.odb

final: route
	$(call pnr-stale,6_1_fill.odb,$(PNR_FINAL_HOOKS))
	$(PNR_FLOW) NUM_CORES=$(PNR_ROUTE_THREADS) finish

FINAL_DEF := $(PNR_WORK)/results/final.def
FINAL_GDS := $(PNR_WORK)/results/final.gds

final-def: final
	cp $(PNR_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(PNR_RESULTS)/6_final.gds $(FINAL_GDS)

# ----------------------------------------------------------------------------
# Clock arrival report, on the tree's DEF unless another is given
# ----------------------------------------------------------------------------
CLOCK_DEF ?= $(PNR_RESULTS)/4_cts.def

clock-report:
	CLOCK_REPORT_DEF=$(CLOCK_DEF) CLOCK_REPORT_SDC=$(PNR_SDC) \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl 2>&1 | tee $(PNR_LOGS)/clock_report.log \
	    | grep -E '^(PASS|FAIL)|^Clock arrival|^clock |^clk |^pclk '; exit $${PIPESTATUS[0]}

# A port register clocked from the root must fail, and so must the placed
# block, which has no tree
clock-report-bad:
	@CLOCK_REPORT_DEF=$(PNR_RESULTS)/4_cts.def CLOCK_REPORT_SDC=$(PNR_SDC) \
	    CLOCK_REPORT_CORRUPT=tests/cases/clock_report_bad.tcl \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(PNR_LOGS)/clock_report_bad.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(PNR_LOGS)/clock_report_bad.log; \
	    if [ $$status -ne 1 ] || ! grep -q '^FAIL ports-clk ' $(PNR_LOGS)/clock_report_bad.log; then \
	        echo "clock-report passed a port register clocked from the root"; exit 1; fi
	@CLOCK_REPORT_DEF=$(PLACED_DEF) CLOCK_REPORT_SDC=$(PNR_SDC) \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(PNR_LOGS)/clock_report_untreed.log 2>&1; \
	    status=$$?; grep -aE '^(PASS|FAIL)' $(PNR_LOGS)/clock_report_untreed.log; \
	    if [ $$status -ne 1 ] || ! grep -aq '^FAIL tree-clk ' $(PNR_LOGS)/clock_report_untreed.log; then \
	        echo "clock-report passed a block without a clock tree"; exit 1; fi
	@echo "clock-report failed both bad inputs, as it must"

# ----------------------------------------------------------------------------
# Reserved M7 tracks on the routed block
# ----------------------------------------------------------------------------
check-routed:
	CHECK_ROUTED_DEF=$(FINAL_DEF) CHECK_CONFIG="$(PNR_CONFIG)" \
	    openroad -no_init -no_splash -exit scripts/check_routed.tcl

# An M7 wire laid along a reserved track must fail
check-routed-bad:
	@CHECK_ROUTED_DEF=$(FINAL_DEF) CHECK_CONFIG=$(PNR_CONFIG) CHECK_CORRUPT=tests/cases/check_routed_bad.tcl \
	    openroad -no_init -no_splash -exit scripts/check_routed.tcl > $(PNR_LOGS)/check_routed_bad.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(PNR_LOGS)/check_routed_bad.log; \
	    if [ $$status -ne 1 ] || ! grep -q '^FAIL m7-routes ' $(PNR_LOGS)/check_routed_bad.log; then \
	        echo "check-routed passed a wire on a reserved track"; exit 1; fi; \
	    echo "check-routed failed the bad input, as it must"

# ----------------------------------------------------------------------------
# Picture of the routed block
# ----------------------------------------------------------------------------
ROUTE_PICTURE := $(PNR_WORK)/route.png

route-picture: $(ROUTE_PICTURE)

$(ROUTE_PICTURE): $(FINAL_DEF) flow/route_picture.tcl
	PICTURE_DEF=$(abspath $(FINAL_DEF)) PICTURE_PNG=$(abspath $@) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/route_picture.tcl \
	    > $(PNR_LOGS)/route_picture.log 2>&1 || { tail -20 $(PNR_LOGS)/route_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Picture of the placed block, drawn by OpenROAD from the DEF
# ----------------------------------------------------------------------------
place-picture: $(PLACE_PICTURE)

$(PLACE_PICTURE): $(PLACED_DEF) flow/picture.tcl
	PICTURE_DEF=$(abspath $(PLACED_DEF)) PICTURE_PNG=$(abspath $@) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	    > $(PNR_LOGS)/place_picture.log 2>&1 || { tail -20 $(PNR_LOGS)/place_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the placed block
# ----------------------------------------------------------------------------
check-floorplan:
	CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF_OUT) CHECK_PLACED_DEF=$(PLACED_DEF) CHECK_CONFIG="$(PNR_CONFIG)" \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Fed damaged settings and a damaged block, every item must fail
PNR_CHECK_ITEMS := utilization orientation keep-out layers m7-tracks m7-shapes ports chains

check-floorplan-bad:
	@CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF_OUT) CHECK_PLACED_DEF=$(PLACED_DEF) \
	    CHECK_CONFIG="$(PNR_CONFIG) tests/cases/check_floorplan_bad.mk" \
	    CHECK_CORRUPT=tests/cases/check_floorplan_bad.tcl \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(PNR_LOGS)/check_floorplan_bad.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(PNR_LOGS)/check_floorplan_bad.log; \
	    if [ $$status -ne 1 ]; then echo "check-floorplan exited $$status on the bad input, not 1"; exit 1; fi; \
	    for item in $(PNR_CHECK_ITEMS); do \
	        grep -q "^FAIL $$item " $(PNR_LOGS)/check_floorplan_bad.log \
	            || { echo "check-floorplan missed the damage to $$item"; exit 1; }; \
	    done; \
	    echo "check-floorplan failed every item on the bad input, as it must"

pnr-clean:
	rm -rf $(PNR_WORK)
