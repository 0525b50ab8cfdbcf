# ============================================================================
# synth.mk : synthesis, equivalence and early sign-off rules
# ============================================================================
THREADS      ?= 4
CONFIG       ?= signoff/bachata_ifu.toml

SYNTH_OUT    := build/synth
EQCHECK_OUT  := build/eqcheck
SYNTH_NET    := $(SYNTH_OUT)/bachata_ifu.v
SYNTH_SDC    := constraints/func.sdc

RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth synth-libs equiv equiv-placed equiv-bad early-synth

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner, RVT and LVT. The macro views go last because the first
# library sets the units. Packed views are unpacked into the build folder,
# since the equivalence checker reads plain Liberty only.
KIT_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_GROUPS  := AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 \
                SEQ_%_SS_nldm_220123 SIMPLE_%_SS_nldm_211120
CELL_LIBS    := $(foreach vt,RVT LVT,$(patsubst %,asap7sc7p5t_%.lib,$(subst %,$(vt),$(CELL_GROUPS))))
MACRO_LIBS   := fakeram_256x128.lib fakeram7_256x34.lib
SYNTH_LIBS   := $(addprefix $(SYNTH_OUT)/lib/,$(CELL_LIBS) $(MACRO_LIBS))

synth-libs: $(SYNTH_LIBS)

$(SYNTH_OUT)/lib/%.lib:
	@mkdir -p $(@D)
	if [ -f $(KIT_LIB_DIR)/$*.lib.gz ]; then \
	    gunzip -c $(KIT_LIB_DIR)/$*.lib.gz > $@.part; \
	else \
	    cp $(KIT_LIB_DIR)/$*.lib $@.part; \
	fi
	mv $@.part $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(SYNTH_NET)

$(SYNTH_NET): design.json $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_LIBS)
	@mkdir -p $(SYNTH_OUT)
	rm -f $@
	THREADS=$(THREADS) gatesyn tools/synth.tcl $(SYNTH_OUT) $(SYNTH_SDC) \
	    "$(SYNTH_LIBS)" "$(RTL_FILES)" > $(SYNTH_OUT)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_OUT)/synth.log; exit 1; }
	cp $(SYNTH_SDC) $(SYNTH_OUT)/bachata_ifu.sdc
	grep -h "FLOW-04[0-2]" $(SYNTH_OUT)/synth.log >> $(SYNTH_OUT)/summary.txt
	cat $(SYNTH_OUT)/summary.txt
	@if grep -q "FLOW-042" $(SYNTH_OUT)/summary.txt; then \
	    echo "A path misses the clock by far, see $(SYNTH_OUT)/worst_paths.txt"; \
	fi

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# RTL against the synthesized netlist.
equiv: $(SYNTH_NET)
	tools/eqcheck/run.sh --work $(EQCHECK_OUT)/synth --netlist $(SYNTH_NET) \
	    --hints $(SYNTH_OUT)/stages --libs "$(SYNTH_LIBS)" --sources "$(RTL_FILES)" \
	    --threads $(THREADS)

# RTL against the placed netlist, after scan insertion.
equiv-placed: $(SYNTH_LIBS)
	@[ -n "$(PLACED_NET)" ] || { echo "equiv-placed: set PLACED_NET to the netlist after scan insertion"; exit 2; }
	tools/eqcheck/run.sh --work $(EQCHECK_OUT)/placed --netlist $(PLACED_NET) \
	    --scan --hints $(SYNTH_OUT)/stages --libs "$(SYNTH_LIBS)" --sources "$(RTL_FILES)" --threads $(THREADS)

# The job must refuse a netlist with one gate changed.
equiv-bad: $(SYNTH_NET)
	tools/eqcheck/run.sh --work $(EQCHECK_OUT)/bad --netlist $(SYNTH_NET) \
	    --hints $(SYNTH_OUT)/stages --libs "$(SYNTH_LIBS)" --sources "$(RTL_FILES)" \
	    --threads $(THREADS) --mutate tests/cases/netlist_changed_gate.sed \
	    --expect-fail

# ----------------------------------------------------------------------------
# Early sign-off on the synthesized netlist
# ----------------------------------------------------------------------------
early-synth: $(SYNTH_NET)
	signoff run $(CONFIG) --early $(SYNTH_NET) -j $(THREADS) --out build/signoff-early-synth
