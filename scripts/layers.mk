# ============================================================================
# layers.mk : layer and wiring comparisons of the steppings
# ============================================================================
export FLOW_HOME ?= /opt/orfs/flow

LAYERS_A       ?= build/flow/results/final.gds
LAYERS_B       ?= build/b0/flow/results/final.gds
LAYERS_TOP     ?= bachata_ifu
LAYERS_OUT     ?= build/layers
LAYERS_THREADS ?= 4
LAYERS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
LAYERS_KIT     ?= $(FLOW_HOME)/platforms/asap7/KLayout

# Layers outside the kit's layer map, as L/D=NAME, which the comparison
# otherwise fails. The final GDS holds none.
LAYERS_EXTRA   ?=

LAYERS_COMPARE = $(LAYERS_PYTHON) scripts/layer_compare.py --top $(LAYERS_TOP) --threads $(LAYERS_THREADS) \
    $(foreach layer,$(LAYERS_EXTRA),--extra $(layer))

.PHONY: layer-compare layer-compare-same layer-compare-bad layer-compare-c0 wiring-compare-c0 wiring-compare-bad

# ----------------------------------------------------------------------------
# B0 against A0, and A0 against itself
# ----------------------------------------------------------------------------
layer-compare:
	@mkdir -p $(LAYERS_OUT)
	$(LAYERS_COMPARE) --kit $(LAYERS_KIT) $(LAYERS_A) $(LAYERS_B) \
	    --table $(LAYERS_OUT)/compare.rst --report $(LAYERS_OUT)/compare.txt

layer-compare-same:
	@mkdir -p $(LAYERS_OUT)
	$(LAYERS_COMPARE) --kit $(LAYERS_KIT) --names A0,A0 $(LAYERS_A) $(LAYERS_A) \
	    --table $(LAYERS_OUT)/same.rst --report $(LAYERS_OUT)/same.txt

# ----------------------------------------------------------------------------
# C0 against A0 by layer, and against B0 net by net
# ----------------------------------------------------------------------------
LAYERS_C0      ?= build/c0/flow/results/final.gds
LAYERS_C0_OUT  ?= build/layers-c0

layer-compare-c0:
	@mkdir -p $(LAYERS_C0_OUT)
	$(LAYERS_COMPARE) --kit $(LAYERS_KIT) --names A0,C0 $(LAYERS_A) $(LAYERS_C0) \
	    --table $(LAYERS_C0_OUT)/compare.rst --report $(LAYERS_C0_OUT)/compare.txt

# The wiring of two final DEFs, by net and layer. Only the signal layers,
# up to the flow's top routing layer, may differ, and C0 must differ from
# B0 somewhere, so that a copy of B0's layout cannot pass as C0.
WIRING_A        ?= build/b0/flow/results/final.def
WIRING_B        ?= build/c0/flow/results/final.def
WIRING_NAMES    ?= B0,C0
WIRING_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
WIRING_TOP      := $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk)

WIRING_COMPARE = $(LAYERS_PYTHON) scripts/wiring_compare.py --names $(WIRING_NAMES) \
    --tech-lef $(WIRING_TECH_LEF) --top-layer $(WIRING_TOP)

wiring-compare-c0:
	@mkdir -p $(LAYERS_C0_OUT)
	$(WIRING_COMPARE) --changed $(WIRING_A) $(WIRING_B) \
	    --table $(LAYERS_C0_OUT)/wiring.rst --report $(LAYERS_C0_OUT)/wiring.txt

# ----------------------------------------------------------------------------
# Bad inputs, each of which must fail the comparison
# ----------------------------------------------------------------------------
# A case passes only when the comparison exits 1 and its report holds a
# FAIL line that names the expected layer.
LAYERS_BAD := $(LAYERS_OUT)/bad

define layers-expect-fail
	@echo "---- $(1): a FAIL line naming $(2)"; \
	$(3) > $(LAYERS_BAD)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(LAYERS_BAD)/$(1).txt 2>/dev/null; \
	if [ $$status -eq 1 ] && grep -E '^FAIL ' $(LAYERS_BAD)/$(1).txt | grep -qF '$(2)'; then \
	    echo "$(1) failed on $(2), as it must"; \
	else \
	    echo "$(1) did not fail on $(2) (exit $$status)"; exit 1; \
	fi
endef

layer-compare-bad:
	@mkdir -p $(LAYERS_BAD)
	$(LAYERS_PYTHON) tests/cases/layers_moved_cell.py $(LAYERS_A) $(LAYERS_BAD)/moved_cell.gds $(LAYERS_TOP)
	$(call layers-expect-fail,moved_cell,LISD drawing 17/0,\
	    $(LAYERS_COMPARE) --kit $(LAYERS_KIT) $(LAYERS_A) $(LAYERS_BAD)/moved_cell.gds \
	    --table $(LAYERS_BAD)/moved_cell.rst --report $(LAYERS_BAD)/moved_cell.txt)
	$(LAYERS_PYTHON) tests/cases/layers_swapped_cell.py $(LAYERS_A) $(LAYERS_BAD)/swapped_cell.gds $(LAYERS_TOP)
	$(call layers-expect-fail,swapped_cell,LVT drawing 98/0,\
	    $(LAYERS_COMPARE) --kit $(LAYERS_KIT) $(LAYERS_A) $(LAYERS_BAD)/swapped_cell.gds \
	    --table $(LAYERS_BAD)/swapped_cell.rst --report $(LAYERS_BAD)/swapped_cell.txt)
	$(LAYERS_PYTHON) tests/cases/layers_moved_sram.py $(LAYERS_A) $(LAYERS_BAD)/moved_sram.gds $(LAYERS_TOP)
	$(call layers-expect-fail,moved_sram,placements of cells with base layers,\
	    $(LAYERS_COMPARE) --kit $(LAYERS_KIT) $(LAYERS_A) $(LAYERS_BAD)/moved_sram.gds \
	    --table $(LAYERS_BAD)/moved_sram.rst --report $(LAYERS_BAD)/moved_sram.txt)
	$(LAYERS_PYTHON) tests/cases/layers_unknown_layer.py $(LAYERS_A) $(LAYERS_BAD)/unknown_layer.gds $(LAYERS_TOP)
	$(call layers-expect-fail,unknown_layer,layer 63/0,\
	    $(LAYERS_COMPARE) --kit $(LAYERS_KIT) $(LAYERS_A) $(LAYERS_BAD)/unknown_layer.gds \
	    --table $(LAYERS_BAD)/unknown_layer.rst --report $(LAYERS_BAD)/unknown_layer.txt)
	$(LAYERS_PYTHON) tests/cases/layers_kit_without_sdt.py $(LAYERS_KIT) $(LAYERS_BAD)/kit_without_sdt
	$(call layers-expect-fail,kit_without_sdt,SDT is below M1,\
	    $(LAYERS_COMPARE) --kit $(LAYERS_BAD)/kit_without_sdt $(LAYERS_A) $(LAYERS_A) \
	    --table $(LAYERS_BAD)/kit_without_sdt.rst --report $(LAYERS_BAD)/kit_without_sdt.txt)
	@rm -f $(LAYERS_BAD)/*.gds
	@echo "The layer comparison failed on every bad input"

# The second DEF with a signal wire on M8, with a spare gate moved by one
# site, and with a spare input joined to a net whose wiring stays
define wiring-bad-case
	awk -f tests/cases/wiring_$(1).awk $(WIRING_B) > $(LAYERS_BAD)/wiring_$(1).def
	$(call layers-expect-fail,wiring_$(1),$(2),\
	    $(WIRING_COMPARE) $(WIRING_A) $(LAYERS_BAD)/wiring_$(1).def \
	    --table $(LAYERS_BAD)/wiring_$(1).rst --report $(LAYERS_BAD)/wiring_$(1).txt)
endef

wiring-compare-bad:
	@mkdir -p $(LAYERS_BAD)
	$(call wiring-bad-case,grid_wire,outside the signal layers)
	$(call wiring-bad-case,moved_spare,components)
	$(call wiring-bad-case,pin_unrouted,with unchanged wiring)
	@rm -f $(LAYERS_BAD)/wiring_*.def
	@echo "The wiring comparison failed on every bad input"
