# ============================================================================
# eco.mk : B0 metal-only ECO rules on the routed A0 block
# ============================================================================
B0_DIR        := build/b0
B0_PATCHES    := eco/b0_conflict_rtl.patch eco/b0_fill_rtl.patch

# Sources of B0: a copy of our own, patched again whenever a patch changes
B0_SRC        := $(B0_DIR)/eco_rtl
B0_RTL_FILES   = $(patsubst rtl/%,$(B0_SRC)/rtl/%,$(RTL_FILES))

B0_SYNTH_OUT  := $(B0_DIR)/synth
B0_SYNTH_NET  := $(B0_SYNTH_OUT)/bachata_ifu.v

.PHONY: b0-rtl b0-synth

# ----------------------------------------------------------------------------
# B0 sources
# ----------------------------------------------------------------------------
b0-rtl: $(B0_DIR)/eco_rtl/.patched

$(B0_DIR)/eco_rtl/.patched: $(wildcard rtl/*.sv) $(B0_PATCHES)
	rm -rf $(B0_DIR)/eco_rtl
	mkdir -p $(B0_DIR)/eco_rtl
	cp -r rtl $(B0_DIR)/eco_rtl/rtl
	for patch in $(B0_PATCHES); do \
	    patch -s -p1 -d $(B0_DIR)/eco_rtl < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# B0 synthesis, with the script and constraints of A0
# ----------------------------------------------------------------------------
b0-synth: $(B0_SYNTH_NET)

$(B0_SYNTH_NET): $(B0_DIR)/eco_rtl/.patched \
                 $(SYNTH_SDC) tools/synth.tcl $(SYNTH_LIBS)
	@mkdir -p $(B0_SYNTH_OUT)
	rm -f $@
	THREADS=$(THREADS) gatesyn tools/synth.tcl $(B0_SYNTH_OUT) $(SYNTH_SDC) \
	    "$(SYNTH_LIBS)" "$(B0_RTL_FILES)" > $(B0_SYNTH_OUT)/synth.log 2>&1 \
	    || { tail -30 $(B0_SYNTH_OUT)/synth.log; exit 1; }
	cp $(SYNTH_SDC) $(B0_SYNTH_OUT)/bachata_ifu.sdc
	grep -h "FLOW-04[0-2]" $(B0_SYNTH_OUT)/synth.log >> $(B0_SYNTH_OUT)/summary.txt
	cat $(B0_SYNTH_OUT)/summary.txt

# ----------------------------------------------------------------------------
# Start: a copy of the routed A0 block
# ----------------------------------------------------------------------------
ECO_A0        ?= $(PNR_RESULTS)
ECO_START     := $(B0_DIR)/a0_start
ECO_PATCH_DIR := $(B0_DIR)/patch
ECO_WORK      := $(B0_DIR)/flow
ECO_RESULTS   := $(ECO_WORK)/results/asap7/bachata_ifu
ECO_LOGS      := $(ECO_WORK)/logs/asap7/bachata_ifu
ECO_REPORTS   := $(ECO_WORK)/reports/asap7/bachata_ifu
ECO_THREADS   ?= 8
ECO_RESERVE   ?= 12

.PHONY: b0-eco b0-start b0-match b0-patch b0-conflict b0-fill b0-layout

# The whole ECO from a new A0 database (ECO_A0), each step in turn. The top
# makefile is read again, with this file where it does not include it.
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
    $(shell grep -qs '^include tools/eco.mk' $(firstword $(MAKEFILE_LIST)) || echo -f tools/eco.mk)

b0-eco:
	$(ECO_MAKE) b0-start ECO_A0=$(ECO_A0)
	$(ECO_MAKE) b0-match
	$(ECO_MAKE) b0-patch
	$(ECO_MAKE) b0-conflict
	$(ECO_MAKE) b0-fill
	$(ECO_MAKE) b0-layout
	$(ECO_MAKE) b0-compare

b0-start:
	rm -rf $(ECO_START)
	mkdir -p $(ECO_START)
	for kind in odb def v sdc gds spef; do cp $(ECO_A0)/6_final.$$kind $(ECO_START)/ || exit 1; done

# ----------------------------------------------------------------------------
# Nets of A0 by function, checked against B0 by substitution
# ----------------------------------------------------------------------------
b0-match: $(B0_SYNTH_NET) $(SYNTH_LIBS)
	@[ -f $(ECO_START)/6_final.v ] || { echo "b0-match: run make b0-start first"; exit 2; }
	@mkdir -p $(ECO_PATCH_DIR)
	python3 eco/match_nets.py --netlist $(ECO_START)/6_final.v --b0-netlist $(B0_SYNTH_NET) \
	    --libs $(SYNTH_LIBS) --tcl $(ECO_PATCH_DIR)/match.tcl --report $(ECO_PATCH_DIR)/match.txt \
	    --parameters $(ECO_PATCH_DIR)/parameters.txt

# ----------------------------------------------------------------------------
# Patches, synthesized onto the spare cell types alone
# ----------------------------------------------------------------------------
SPARE_CELLS   := NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 INVx1 BUFx2
SPARE_VT      := R
PATCH_LIBS    := $(filter %_RVT_SS_nldm_211120.lib %_RVT_SS_nldm_220122.lib %_RVT_SS_nldm_220123.lib,$(SYNTH_LIBS))

define patch-synth
	cd $(ECO_PATCH_DIR) && gatesyn -e \
	    "foreach library {$(abspath $(PATCH_LIBS))} { read_liberty \$$library }" \
	    "set_dont_use {*}" \
	    "unset_dont_use {$(patsubst %,%_ASAP7_75t_$(SPARE_VT),$(SPARE_CELLS))}" \
	    "read_rtl -top b0_$(1)_patch $(foreach p,$(shell sed -n 's/^$(1) //p' $(ECO_PATCH_DIR)/parameters.txt),-parameter $(p)) $(abspath eco/b0_$(1)_patch.v)" \
	    "set_port_buffer -none" \
	    "read_sdc $(abspath eco/b0_patch.sdc)" \
	    "synthesize" \
	    "write_netlist $(1).v" \
	    "report_checks -path_count 8 -format end" > $(1)_synth.log 2>&1 \
	    || { tail -20 $(1)_synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO_PATCH_DIR)/$(1)_synth.log
	python3 eco/patch_cells.py --netlist $(ECO_PATCH_DIR)/$(1).v --tcl $(ECO_PATCH_DIR)/$(1)_cells.tcl
endef

b0-patch:
	@[ -f $(ECO_PATCH_DIR)/parameters.txt ] || { echo "b0-patch: run make b0-match first"; exit 2; }
	$(call patch-synth,conflict)
	$(call patch-synth,fill)

# ----------------------------------------------------------------------------
# Stages: each a script on the previous database, then the flow's report and GDS
# ----------------------------------------------------------------------------
ECO_SIGNAL_LAYERS := $(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' $(PNR_CONFIG))-$(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(PNR_CONFIG))
ECO_M6_ADJUSTMENT := $(shell sed -n 's/^export M6_ADJUSTMENT *= *//p' $(PNR_CONFIG))
ECO_CLOCK_PORT    := $(shell sed -n 's/^export CLOCK_PORT *= *//p' $(PNR_CONFIG))

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) \
    WORK_HOME=$(abspath $(ECO_WORK)) \
    OPENROAD_EXE=$(PNR_EXE) \
    NUM_CORES=$(ECO_THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
    SDC_FILE=$(abspath $(PNR_SDC))

# $(1) stage name, $(2) patch, $(3) input database, $(4) its SDC
define eco-stage
	rm -rf $(ECO_RESULTS)/$(1) $(ECO_LOGS)/$(1) $(ECO_REPORTS)/$(1)
	mkdir -p $(ECO_RESULTS)/$(1) $(ECO_LOGS)/$(1) $(ECO_REPORTS)/$(1)
	ECO_INPUT_DB=$(3) ECO_OUTPUT_DB=$(ECO_RESULTS)/$(1)/6_1_fill.odb ECO_THREADS=$(ECO_THREADS) \
	ECO_MATCH=$(ECO_PATCH_DIR)/match.tcl ECO_PATCH=$(ECO_PATCH_DIR)/$(2)_cells.tcl \
	ECO_RECORD=$(ECO_RESULTS)/$(1)/spares.txt ECO_DRC_REPORT=$(ECO_REPORTS)/$(1)/eco_drc.rpt \
	ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) ECO_M6_ADJUSTMENT=$(ECO_M6_ADJUSTMENT) ECO_RESERVE=$(ECO_RESERVE) ECO_CLOCK_PORT=$(ECO_CLOCK_PORT) \
	    $(PNR_EXE) -exit eco/b0_$(2).tcl > $(ECO_LOGS)/$(1)/eco.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/$(1)/eco.log; exit 1; }
	cp $(4) $(ECO_RESULTS)/$(1)/6_1_fill.sdc
	cp $(4) $(ECO_RESULTS)/$(1)/6_final.sdc
	$(ECO_FLOW) FLOW_VARIANT=$(1) do-6_report > $(ECO_LOGS)/$(1)/report.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/$(1)/report.log; exit 1; }
	$(ECO_FLOW) FLOW_VARIANT=$(1) do-gds > $(ECO_LOGS)/$(1)/gds.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/$(1)/gds.log; exit 1; }
	grep -h "ECO-00\|violations" $(ECO_LOGS)/$(1)/eco.log | tail -4
endef

b0-conflict:
	@[ -f $(ECO_PATCH_DIR)/conflict_cells.tcl ] || { echo "b0-conflict: run make b0-patch first"; exit 2; }
	$(call eco-stage,stage1,conflict,$(ECO_START)/6_final.odb,$(ECO_START)/6_final.sdc)

b0-fill:
	@[ -f $(ECO_RESULTS)/stage1/6_final.odb ] || { echo "b0-fill: run make b0-conflict first"; exit 2; }
	$(call eco-stage,stage2,fill,$(ECO_RESULTS)/stage1/6_final.odb,$(ECO_RESULTS)/stage1/6_final.sdc)

# The B0 layout: stage 2's results under the names that sign-off reads
b0-layout:
	@[ -f $(ECO_RESULTS)/stage2/6_final.odb ] || { echo "b0-layout: run make b0-fill first"; exit 2; }
	for kind in def gds v sdc; do \
	    cp $(ECO_RESULTS)/stage2/6_final.$$kind $(ECO_WORK)/results/final.$$kind || exit 1; \
	done

# ----------------------------------------------------------------------------
# Checks of the B0 layout against the B0 RTL
# ----------------------------------------------------------------------------
ECO_SPARES    = $(ECO_RESULTS)/stage1/spares.txt $(ECO_RESULTS)/stage2/spares.txt
ECO_NETLIST   := $(ECO_WORK)/results/final.v
B0_EQUIV_OUT  := $(B0_DIR)/eqcheck

.PHONY: b0-compare b0-compare-bad b0-equiv b0-equiv-synth b0-equiv-bad

# Random simulation against the B0 netlist, by register name
b0-compare: $(SYNTH_LIBS)
	python3 eco/compare_b0.py --netlist $(ECO_NETLIST) --b0-netlist $(B0_SYNTH_NET) \
	    --libs $(SYNTH_LIBS) --spares $(ECO_SPARES) --clock $(ECO_CLOCK_PORT) --report $(B0_DIR)/compare.txt

# The ECO netlist with one age load put back on its A0 net must fail it
ECO_BAD_NETLIST := $(B0_DIR)/compare_bad_netlist.v

b0-compare-bad: $(SYNTH_LIBS)
	python3 tests/cases/b0_age_load_restored.py --netlist $(ECO_NETLIST) \
	    --match $(ECO_PATCH_DIR)/match.tcl --out $(ECO_BAD_NETLIST)
	@python3 eco/compare_b0.py --netlist $(ECO_BAD_NETLIST) --b0-netlist $(B0_SYNTH_NET) \
	    --libs $(SYNTH_LIBS) --spares $(ECO_SPARES) --clock $(ECO_CLOCK_PORT) \
	    --report $(B0_DIR)/compare_bad.txt > /dev/null; \
	status=$$?; tail -1 $(B0_DIR)/compare_bad.txt; \
	if [ $$status -ne 1 ]; then echo "b0-compare passed the damaged netlist"; exit 1; fi; \
	echo "b0-compare failed the damaged netlist, as it must"

# Formal proof of the B0 synthesized netlist against the B0 RTL, with its
# own synthesis stages as hints
b0-equiv-synth: $(B0_SYNTH_NET)
	tools/eqcheck/run.sh --work $(B0_DIR)/eqcheck_synth --netlist $(B0_SYNTH_NET) \
	    --hints $(B0_SYNTH_OUT)/stages --libs "$(SYNTH_LIBS)" --sources "$(B0_RTL_FILES)" \
	    --threads $(THREADS)

# Formal proof of the routed B0 netlist against the B0 RTL, in two jobs: the
# B0 synthesized netlist against the RTL (b0-equiv-synth), then the routed
# netlist against the B0 synthesized netlist, with the spare flops under the
# names of its registers. A single job of the RTL against the routed netlist
# ends undecided (exit 2), because the B0 stages lead to the B0 netlist and
# not to the routed one, which A0's synthesis and the ECO made.
B0_EQUIV_NET  := $(B0_DIR)/equiv_netlist.v

b0-equiv: b0-equiv-synth $(SYNTH_LIBS)
	python3 eco/equiv_netlist.py --netlist $(ECO_NETLIST) --b0-netlist $(B0_SYNTH_NET) \
	    --spares $(ECO_SPARES) --out $(B0_EQUIV_NET)
	tools/eqcheck/run.sh --work $(B0_EQUIV_OUT) --golden $(B0_SYNTH_NET) --netlist $(B0_EQUIV_NET) \
	    --scan --libs "$(SYNTH_LIBS)" --threads $(THREADS)

# The second job must refuse the ECO netlist with its first input buffer
# turned into an inverter
B0_EQUIV_BAD  := $(B0_DIR)/equiv_bad_netlist.v

b0-equiv-bad: $(B0_SYNTH_NET) $(SYNTH_LIBS)
	python3 eco/equiv_netlist.py --netlist $(ECO_NETLIST) --b0-netlist $(B0_SYNTH_NET) \
	    --spares $(ECO_SPARES) --out $(B0_EQUIV_BAD)
	tools/eqcheck/run.sh --work $(B0_DIR)/eqcheck_bad --golden $(B0_SYNTH_NET) --netlist $(B0_EQUIV_BAD) \
	    --scan --libs "$(SYNTH_LIBS)" --threads $(THREADS) \
	    --mutate tests/cases/b0_input_buffer_inverted.sed --expect-fail

# ============================================================================
# C0 metal-only ECO rules on the routed B0 block
# ============================================================================
C0_DIR        := build/c0
C0_PATCHES    := $(B0_PATCHES) eco/c0_rtl.patch

C0_SRC        := $(C0_DIR)/eco_rtl
C0_RTL_FILES   = $(patsubst rtl/%,$(C0_SRC)/rtl/%,$(RTL_FILES))

C0_SYNTH_OUT  := $(C0_DIR)/synth
C0_SYNTH_NET  := $(C0_SYNTH_OUT)/bachata_ifu.v

.PHONY: c0-rtl c0-synth

# ----------------------------------------------------------------------------
# C0 sources: the B0 patches, then the C0 patch
# ----------------------------------------------------------------------------
c0-rtl: $(C0_SRC)/.patched

$(C0_SRC)/.patched: $(wildcard rtl/*.sv) $(C0_PATCHES)
	rm -rf $(C0_SRC)
	mkdir -p $(C0_SRC)
	cp -r rtl $(C0_SRC)/rtl
	for patch in $(C0_PATCHES); do \
	    patch -s -p1 --fuzz=0 -d $(C0_SRC) < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# C0 synthesis, with the script and constraints of A0
# ----------------------------------------------------------------------------
c0-synth: $(C0_SYNTH_NET)

$(C0_SYNTH_NET): $(C0_SRC)/.patched $(SYNTH_SDC) tools/synth.tcl $(SYNTH_LIBS)
	@mkdir -p $(C0_SYNTH_OUT)
	rm -f $@
	THREADS=$(THREADS) gatesyn tools/synth.tcl $(C0_SYNTH_OUT) $(SYNTH_SDC) \
	    "$(SYNTH_LIBS)" "$(C0_RTL_FILES)" > $(C0_SYNTH_OUT)/synth.log 2>&1 \
	    || { tail -30 $(C0_SYNTH_OUT)/synth.log; exit 1; }
	cp $(SYNTH_SDC) $(C0_SYNTH_OUT)/bachata_ifu.sdc
	grep -h "FLOW-04[0-2]" $(C0_SYNTH_OUT)/synth.log >> $(C0_SYNTH_OUT)/summary.txt
	cat $(C0_SYNTH_OUT)/summary.txt

# ----------------------------------------------------------------------------
# Start: a copy of the routed B0 block and its spare records
# ----------------------------------------------------------------------------
C0_B0         ?= $(ECO_RESULTS)
C0_START      := $(C0_DIR)/b0_start
C0_PATCH_DIR  := $(C0_DIR)/patch
C0_WORK       := $(C0_DIR)/flow
C0_RESULTS    := $(C0_WORK)/results/asap7/bachata_ifu
C0_LOGS       := $(C0_WORK)/logs/asap7/bachata_ifu
C0_REPORTS    := $(C0_WORK)/reports/asap7/bachata_ifu
C0_B0_RECORDS := $(C0_START)/stage1_spares.txt $(C0_START)/stage2_spares.txt

.PHONY: c0-eco c0-start c0-match c0-patch c0-stage c0-layout

c0-eco:
	$(ECO_MAKE) c0-start C0_B0=$(C0_B0)
	$(ECO_MAKE) c0-match
	$(ECO_MAKE) c0-patch
	$(ECO_MAKE) c0-stage
	$(ECO_MAKE) c0-layout
	$(ECO_MAKE) c0-compare

c0-start:
	rm -rf $(C0_START)
	mkdir -p $(C0_START)
	for kind in odb def v sdc gds spef; do cp $(C0_B0)/stage2/6_final.$$kind $(C0_START)/ || exit 1; done
	for stage in stage1 stage2; do cp $(C0_B0)/$$stage/spares.txt $(C0_START)/$${stage}_spares.txt || exit 1; done

# ----------------------------------------------------------------------------
# B0 nets by function
# ----------------------------------------------------------------------------
c0-match: $(SYNTH_LIBS)
	@[ -f $(C0_START)/6_final.v ] || { echo "c0-match: run make c0-start first"; exit 2; }
	@mkdir -p $(C0_PATCH_DIR)
	python3 eco/match_c0.py --netlist $(C0_START)/6_final.v --libs $(SYNTH_LIBS) \
	    --tcl $(C0_PATCH_DIR)/match.tcl --report $(C0_PATCH_DIR)/match.txt \
	    --parameters $(C0_PATCH_DIR)/parameters.txt

# ----------------------------------------------------------------------------
# Patches, synthesized onto the spare cell types alone
# ----------------------------------------------------------------------------
define c0-patch-synth
	cd $(C0_PATCH_DIR) && gatesyn -e \
	    "foreach library {$(abspath $(PATCH_LIBS))} { read_liberty \$$library }" \
	    "set_dont_use {*}" \
	    "unset_dont_use {$(patsubst %,%_ASAP7_75t_$(SPARE_VT),$(SPARE_CELLS))}" \
	    "read_rtl -top c0_$(1)_patch $(foreach p,$(shell sed -n 's/^$(1) //p' $(C0_PATCH_DIR)/parameters.txt),-parameter $(p)) $(abspath eco/c0_$(1)_patch.v)" \
	    "set_port_buffer -none" \
	    "read_sdc $(abspath eco/b0_patch.sdc)" \
	    "synthesize" \
	    "write_netlist $(1).v" \
	    "report_checks -path_count 8 -format end" > $(1)_synth.log 2>&1 \
	    || { tail -20 $(1)_synth.log; exit 1; }
	grep -h "FLOW-040" $(C0_PATCH_DIR)/$(1)_synth.log
	python3 eco/patch_cells.py --netlist $(C0_PATCH_DIR)/$(1).v --tcl $(C0_PATCH_DIR)/$(1)_cells.tcl
endef

c0-patch:
	@[ -f $(C0_PATCH_DIR)/parameters.txt ] || { echo "c0-patch: run make c0-match first"; exit 2; }
	$(call c0-patch-synth,register)
	$(call c0-patch-synth,conflict)
	$(call c0-patch-synth,fill)

# ----------------------------------------------------------------------------
# Stage: one script on the B0 database, then the flow's report and GDS
# ----------------------------------------------------------------------------
C0_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) \
    WORK_HOME=$(abspath $(C0_WORK)) \
    OPENROAD_EXE=$(PNR_EXE) \
    NUM_CORES=$(ECO_THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
    SDC_FILE=$(abspath $(PNR_SDC))

C0_STAGE := c0

c0-stage:
	@[ -f $(C0_PATCH_DIR)/fill_cells.tcl ] || { echo "c0-stage: run make c0-patch first"; exit 2; }
	rm -rf $(C0_RESULTS)/$(C0_STAGE) $(C0_LOGS)/$(C0_STAGE) $(C0_REPORTS)/$(C0_STAGE)
	mkdir -p $(C0_RESULTS)/$(C0_STAGE) $(C0_LOGS)/$(C0_STAGE) $(C0_REPORTS)/$(C0_STAGE)
	ECO_INPUT_DB=$(C0_START)/6_final.odb ECO_OUTPUT_DB=$(C0_RESULTS)/$(C0_STAGE)/6_1_fill.odb \
	ECO_THREADS=$(ECO_THREADS) ECO_MATCH=$(C0_PATCH_DIR)/match.tcl C0_PATCH_DIR=$(C0_PATCH_DIR) \
	B0_RECORDS="$(C0_B0_RECORDS)" C0_RETIRED=$(C0_RESULTS)/$(C0_STAGE)/retired.txt \
	ECO_RECORD=$(C0_RESULTS)/$(C0_STAGE)/spares.txt ECO_DRC_REPORT=$(C0_REPORTS)/$(C0_STAGE)/eco_drc.rpt \
	ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) ECO_M6_ADJUSTMENT=$(ECO_M6_ADJUSTMENT) ECO_RESERVE=$(ECO_RESERVE) \
	ECO_CLOCK_PORT=$(ECO_CLOCK_PORT) \
	    $(PNR_EXE) -exit eco/c0_arbitration.tcl > $(C0_LOGS)/$(C0_STAGE)/eco.log 2>&1 \
	    || { tail -30 $(C0_LOGS)/$(C0_STAGE)/eco.log; exit 1; }
	cp $(C0_START)/6_final.sdc $(C0_RESULTS)/$(C0_STAGE)/6_1_fill.sdc
	cp $(C0_START)/6_final.sdc $(C0_RESULTS)/$(C0_STAGE)/6_final.sdc
	$(C0_FLOW) FLOW_VARIANT=$(C0_STAGE) do-6_report > $(C0_LOGS)/$(C0_STAGE)/report.log 2>&1 \
	    || { tail -30 $(C0_LOGS)/$(C0_STAGE)/report.log; exit 1; }
	$(C0_FLOW) FLOW_VARIANT=$(C0_STAGE) do-gds > $(C0_LOGS)/$(C0_STAGE)/gds.log 2>&1 \
	    || { tail -30 $(C0_LOGS)/$(C0_STAGE)/gds.log; exit 1; }
	grep -h "ECO-00\|ECO-04[68]\|ECO-050\|violations" $(C0_LOGS)/$(C0_STAGE)/eco.log | tail -8

# The C0 layout under the names that sign-off reads
c0-layout:
	@[ -f $(C0_RESULTS)/$(C0_STAGE)/6_final.odb ] || { echo "c0-layout: run make c0-stage first"; exit 2; }
	for kind in def gds v sdc; do \
	    cp $(C0_RESULTS)/$(C0_STAGE)/6_final.$$kind $(C0_WORK)/results/final.$$kind || exit 1; \
	done

# ----------------------------------------------------------------------------
# Checks of the C0 layout against the C0 RTL
# ----------------------------------------------------------------------------
C0_SPARES     = $(C0_B0_RECORDS) $(C0_RESULTS)/$(C0_STAGE)/spares.txt
C0_NETLIST    := $(C0_WORK)/results/final.v

.PHONY: c0-compare c0-equiv c0-equiv-synth c0-equiv-bad

c0-compare: $(SYNTH_LIBS)
	python3 eco/compare_b0.py --netlist $(C0_NETLIST) --b0-netlist $(C0_SYNTH_NET) \
	    --libs $(SYNTH_LIBS) --spares $(C0_SPARES) --clock $(ECO_CLOCK_PORT) --report $(C0_DIR)/compare.txt

c0-equiv-synth: $(C0_SYNTH_NET)
	tools/eqcheck/run.sh --work $(C0_DIR)/eqcheck_synth --netlist $(C0_SYNTH_NET) \
	    --hints $(C0_SYNTH_OUT)/stages --libs "$(SYNTH_LIBS)" --sources "$(C0_RTL_FILES)" \
	    --threads $(THREADS)

# As for B0: the C0 synthesized netlist against the RTL, then the routed
# netlist against the C0 synthesized netlist
C0_EQUIV_NET  := $(C0_DIR)/equiv_netlist.v

c0-equiv: c0-equiv-synth $(SYNTH_LIBS)
	python3 eco/equiv_netlist.py --netlist $(C0_NETLIST) --b0-netlist $(C0_SYNTH_NET) \
	    --spares $(C0_SPARES) --out $(C0_EQUIV_NET)
	tools/eqcheck/run.sh --work $(C0_DIR)/eqcheck --golden $(C0_SYNTH_NET) --netlist $(C0_EQUIV_NET) \
	    --scan --libs "$(SYNTH_LIBS)" --threads $(THREADS)

C0_EQUIV_BAD  := $(C0_DIR)/equiv_bad_netlist.v

c0-equiv-bad: $(C0_SYNTH_NET) $(SYNTH_LIBS)
	python3 eco/equiv_netlist.py --netlist $(C0_NETLIST) --b0-netlist $(C0_SYNTH_NET) \
	    --spares $(C0_SPARES) --out $(C0_EQUIV_BAD)
	tools/eqcheck/run.sh --work $(C0_DIR)/eqcheck_bad --golden $(C0_SYNTH_NET) --netlist $(C0_EQUIV_BAD) \
	    --scan --libs "$(SYNTH_LIBS)" --threads $(THREADS) \
	    --mutate tests/cases/b0_input_buffer_inverted.sed --expect-fail
