# ============================================================================
# layers.mk : layer comparison of the A0 and B0 GDS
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

.PHONY: layer-compare layer-compare-same layer-compare-bad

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
