# ============================================================================
# d0.mk : D0 synthesis, ECO stage and equivalence on the routed C0 block
# ============================================================================
D0_SYNTH_OUT  := $(D0_DIR)/synth
D0_SYNTH_NET  := $(D0_SYNTH_OUT)/bachata_ifu.v

.PHONY: d0-synth

# ----------------------------------------------------------------------------
# D0 synthesis, with the script and constraints of A0
# ----------------------------------------------------------------------------
d0-synth: $(D0_SYNTH_NET)

$(D0_SYNTH_NET): $(D0_STAMP) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_LIBS)
	@mkdir -p $(D0_SYNTH_OUT)
	rm -f $@
	THREADS=$(THREADS) gatesyn tools/synth.tcl $(D0_SYNTH_OUT) $(SYNTH_SDC) \
	    "$(SYNTH_LIBS)" "$(D0_RTL)" > $(D0_SYNTH_OUT)/synth.log 2>&1 \
	    || { tail -30 $(D0_SYNTH_OUT)/synth.log; exit 1; }
	cp $(SYNTH_SDC) $(D0_SYNTH_OUT)/bachata_ifu.sdc
	grep -h "FLOW-04[0-2]" $(D0_SYNTH_OUT)/synth.log >> $(D0_SYNTH_OUT)/summary.txt
	cat $(D0_SYNTH_OUT)/summary.txt

# ----------------------------------------------------------------------------
# Equivalence of the D0 synthesized netlist with the D0 RTL
# ----------------------------------------------------------------------------
.PHONY: d0-equiv-synth

d0-equiv-synth: $(D0_SYNTH_NET)
	tools/eqcheck/run.sh --work $(D0_DIR)/eqcheck_synth --netlist $(D0_SYNTH_NET) \
	    --hints $(D0_SYNTH_OUT)/stages --libs "$(SYNTH_LIBS)" --sources "$(D0_RTL)" \
	    --threads $(THREADS)

# ----------------------------------------------------------------------------
# Patch, synthesized onto the spare types alone
# ----------------------------------------------------------------------------
.PHONY: d0-patch d0-stage

d0-patch:
	@[ -f $(D0_PATCH_DIR)/parameters.txt ] || { echo "d0-patch: run make d0-match first"; exit 2; }
	cd $(D0_PATCH_DIR) && gatesyn -e \
	    "foreach library {$(abspath $(PATCH_LIBS))} { read_liberty \$$library }" \
	    "set_dont_use {*}" \
	    "unset_dont_use {$(patsubst %,%_ASAP7_75t_$(SPARE_VT),$(SPARE_CELLS))}" \
	    "read_rtl -top d0_handshake_patch $(foreach p,$(shell sed -n 's/^handshake //p' $(D0_PATCH_DIR)/parameters.txt),-parameter $(p)) $(abspath eco/d0_handshake_patch.v)" \
	    "set_port_buffer -none" \
	    "read_sdc $(abspath eco/d0_patch.sdc)" \
	    "synthesize" \
	    "write_netlist handshake.v" \
	    "report_checks -path_count 8 -format end" > handshake_synth.log 2>&1 \
	    || { tail -20 handshake_synth.log; exit 1; }
	grep -h "FLOW-040" $(D0_PATCH_DIR)/handshake_synth.log
	python3 eco/patch_cells.py --netlist $(D0_PATCH_DIR)/handshake.v --tcl $(D0_PATCH_DIR)/handshake_cells.tcl

# ----------------------------------------------------------------------------
# Stage: one script on the C0 database, then the flow's report and GDS
# ----------------------------------------------------------------------------
D0_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) \
    WORK_HOME=$(abspath $(D0_WORK)) \
    OPENROAD_EXE=$(PNR_EXE) \
    NUM_CORES=$(ECO_THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
    SDC_FILE=$(abspath $(PNR_SDC))

d0-stage:
	@[ -f $(D0_PATCH_DIR)/handshake_cells.tcl ] || { echo "d0-stage: run make d0-patch first"; exit 2; }
	rm -rf $(D0_RESULTS)/$(D0_STAGE) $(D0_LOGS)/$(D0_STAGE) $(D0_REPORTS)/$(D0_STAGE)
	mkdir -p $(D0_RESULTS)/$(D0_STAGE) $(D0_LOGS)/$(D0_STAGE) $(D0_REPORTS)/$(D0_STAGE)
	ECO_INPUT_DB=$(D0_START)/6_final.odb ECO_OUTPUT_DB=$(D0_RESULTS)/$(D0_STAGE)/6_1_fill.odb \
	ECO_THREADS=$(ECO_THREADS) ECO_MATCH=$(D0_PATCH_DIR)/match.tcl D0_PATCH_DIR=$(D0_PATCH_DIR) \
	ECO_RECORD=$(D0_RESULTS)/$(D0_STAGE)/spares.txt D0_RECLOCKED=$(D0_RESULTS)/$(D0_STAGE)/reclocked.txt \
	ECO_DRC_REPORT=$(D0_REPORTS)/$(D0_STAGE)/eco_drc.rpt \
	ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) ECO_M6_ADJUSTMENT=$(ECO_M6_ADJUSTMENT) ECO_RESERVE=$(ECO_RESERVE) \
	ECO_CLOCK_PORT=$(ECO_CLOCK_PORT) \
	    $(PNR_EXE) -exit eco/d0_stage.tcl > $(D0_LOGS)/$(D0_STAGE)/eco.log 2>&1 \
	    || { tail -30 $(D0_LOGS)/$(D0_STAGE)/eco.log; exit 1; }
	cp $(D0_START)/6_final.sdc $(D0_RESULTS)/$(D0_STAGE)/6_1_fill.sdc
	cp $(D0_START)/6_final.sdc $(D0_RESULTS)/$(D0_STAGE)/6_final.sdc
	$(D0_FLOW) FLOW_VARIANT=$(D0_STAGE) do-6_report > $(D0_LOGS)/$(D0_STAGE)/report.log 2>&1 \
	    || { tail -30 $(D0_LOGS)/$(D0_STAGE)/report.log; exit 1; }
	$(D0_FLOW) FLOW_VARIANT=$(D0_STAGE) do-gds > $(D0_LOGS)/$(D0_STAGE)/gds.log 2>&1 \
	    || { tail -30 $(D0_LOGS)/$(D0_STAGE)/gds.log; exit 1; }
	grep -h "ECO-0[0-9]*\|violations" $(D0_LOGS)/$(D0_STAGE)/eco.log | tail -12

# ----------------------------------------------------------------------------
# Equivalence of the routed D0 netlist
# ----------------------------------------------------------------------------
# As for C0: the D0 synthesized netlist against the RTL (d0-equiv-synth),
# then the routed netlist against the D0 synthesized netlist, with the spare
# flops under the names of the registers they hold
D0_EQUIV_NET  := $(D0_DIR)/equiv_netlist.v
D0_EQUIV_BAD  := $(D0_DIR)/equiv_bad_netlist.v

.PHONY: d0-equiv d0-equiv-bad

d0-equiv: d0-equiv-synth $(SYNTH_LIBS)
	python3 eco/equiv_netlist.py --netlist $(D0_NETLIST) --b0-netlist $(D0_SYNTH_NET) \
	    --spares $(D0_SPARES) --out $(D0_EQUIV_NET)
	python3 eco/equiv_align.py --netlist $(D0_EQUIV_NET) --golden $(D0_SYNTH_NET)
	tools/eqcheck/run.sh --work $(D0_DIR)/eqcheck --golden $(D0_SYNTH_NET) --netlist $(D0_EQUIV_NET) \
	    --scan --libs "$(SYNTH_LIBS)" --threads $(THREADS)

# The second job must refuse the routed netlist with its first input
# buffer turned into an inverter
d0-equiv-bad: $(D0_SYNTH_NET) $(SYNTH_LIBS)
	python3 eco/equiv_netlist.py --netlist $(D0_NETLIST) --b0-netlist $(D0_SYNTH_NET) \
	    --spares $(D0_SPARES) --out $(D0_EQUIV_BAD)
	python3 eco/equiv_align.py --netlist $(D0_EQUIV_BAD) --golden $(D0_SYNTH_NET)
	tools/eqcheck/run.sh --work $(D0_DIR)/eqcheck_bad --golden $(D0_SYNTH_NET) --netlist $(D0_EQUIV_BAD) \
	    --scan --libs "$(SYNTH_LIBS)" --threads $(THREADS) \
	    --mutate tests/cases/b0_input_buffer_inverted.sed --expect-fail
