# ============================================================================
# grade.mk : synthesis, layout and equivalence of the 875 MHz grade
# ============================================================================
# The grade is the C0 RTL with its reset handshake (make g875-sources),
# laid out anew at 875 MHz. It runs the synthesis script and layout rules
# of the 800 MHz block, with the grade's constraints and flow settings, in
# a build folder of its own.
G875_DIR        := build/g875
G875_SDC        := constraints/func_875.sdc
G875_CONFIG     := flow/config_875.mk
G875_SYNTH_OUT  := $(G875_DIR)/synth
G875_SYNTH_NET  := $(G875_SYNTH_OUT)/bachata_ifu.v
G875_RTL_FILES   = $(G875_RTL)
G875_WORK       := $(G875_DIR)/flow
G875_RESULTS    := $(G875_WORK)/results/asap7/bachata_ifu/base
G875_LOGS       := $(G875_WORK)/logs/asap7/bachata_ifu/base
G875_REPORTS    := $(G875_WORK)/reports/asap7/bachata_ifu/base
G875_FINAL_DEF  := $(G875_WORK)/results/final.def
G875_THREADS    ?= 8

.PHONY: g875-synth g875-floorplan g875-place g875-cts g875-grt g875-route g875-final-def g875-equiv

# ----------------------------------------------------------------------------
# Synthesis: the grade's sources with its constraints
# ----------------------------------------------------------------------------
g875-synth: $(G875_SYNTH_NET)

$(G875_SYNTH_NET): $(G875_STAMP) $(G875_SDC) tools/synth.tcl $(SYNTH_LIBS)
	@mkdir -p $(G875_SYNTH_OUT)
	rm -f $@
	THREADS=$(THREADS) gatesyn tools/synth.tcl $(G875_SYNTH_OUT) $(G875_SDC) \
	    "$(SYNTH_LIBS)" "$(G875_RTL_FILES)" > $(G875_SYNTH_OUT)/synth.log 2>&1 \
	    || { tail -30 $(G875_SYNTH_OUT)/synth.log; exit 1; }
	cp $(G875_SDC) $(G875_SYNTH_OUT)/bachata_ifu.sdc
	grep -h "FLOW-04[0-2]" $(G875_SYNTH_OUT)/synth.log >> $(G875_SYNTH_OUT)/summary.txt
	cat $(G875_SYNTH_OUT)/summary.txt

# ----------------------------------------------------------------------------
# Layout: the rules of pnr.mk in the grade's folder. Each stage's hooks
# include both configuration files, since the grade's reads the block's.
# ----------------------------------------------------------------------------
G875_PNR = $(MAKE) --no-print-directory -f Makefile \
    PNR_WORK=$(G875_WORK) PNR_NETLIST=$(G875_SYNTH_NET) PNR_SDC=$(G875_SDC) \
    PNR_CONFIG=$(G875_CONFIG) PNR_THREADS=$(G875_THREADS) PNR_ROUTE_THREADS=$(G875_THREADS) \
    PNR_FLOORPLAN_HOOKS="$(G875_CONFIG) flow/config.mk flow/outline.tcl flow/tracks.tcl flow/scan_swap.tcl flow/layer_rc.tcl"

g875-floorplan: $(G875_SYNTH_NET)
	$(G875_PNR) floorplan

g875-place: $(G875_SYNTH_NET)
	$(G875_PNR) place

g875-cts: $(G875_SYNTH_NET)
	$(G875_PNR) cts

g875-grt: $(G875_SYNTH_NET)
	$(G875_PNR) grt

g875-route: $(G875_SYNTH_NET)
	$(G875_PNR) route

g875-final-def: $(G875_SYNTH_NET)
	$(G875_PNR) final-def

# ----------------------------------------------------------------------------
# Equivalence: the grade's synthesized netlist against its RTL
# ----------------------------------------------------------------------------
g875-equiv: $(G875_SYNTH_NET) $(SYNTH_LIBS)
	tools/eqcheck/run.sh --work $(G875_DIR)/eqcheck --netlist $(G875_SYNTH_NET) \
	    --hints $(G875_SYNTH_OUT)/stages --libs "$(SYNTH_LIBS)" --sources "$(G875_RTL_FILES)" \
	    --threads $(THREADS)
