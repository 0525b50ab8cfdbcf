# ============================================================================
# regs_cells.mk : register file cells, C0 against the 875 MHz grade
# ============================================================================
REGS_CELLS_OUT := build/regs-cells

.PHONY: regs-cells regs-patch-cells

# ----------------------------------------------------------------------------
# The register file alone, from each version's own sources, mapped to the
# block's cells and to the spare types
# ----------------------------------------------------------------------------
# Output folder, libraries, sources, top, cells, parameters
REGS_CELLS_RUN = THREADS=$(THREADS) gatesyn tools/regs_cells.tcl

define regs-cells-check
[ -s $(1)/cells.txt ] || { echo "regs-cells: no counts in $(1)"; exit 1; }
endef

# Two count files in, one table out
REGS_CELLS_TABLE = awk '{ count[FILENAME == ARGV[1] ? 1 : 2, $$1] = $$2; types[$$1] = 1 } \
    END { printf "%-16s %6s %6s %6s\n", "Cell", "$(1)", "$(2)", "Added"; fflush(); \
          for (type in types) { first = count[1, type] + 0; second = count[2, type] + 0; \
              total[1] += first; total[2] += second; \
              printf "%-16s %6d %6d %+6d\n", type, first, second, second - first | "sort"; } \
          close("sort"); \
          printf "%-16s %6d %6d %+6d\n", "Total", total[1], total[2], total[2] - total[1] }'

regs-cells: $(C0_STAMP) $(G875_STAMP) $(SYNTH_LIBS)
	@set -e; for version in c0 g875; do for cells in block spare; do \
	    out=$(REGS_CELLS_OUT)/$${version}_$$cells; mkdir -p $$out; rm -f $$out/cells.txt; \
	    $(REGS_CELLS_RUN) $$out "$(SYNTH_LIBS)" \
	        "build/$$version/src/rtl/ifu_apb_regs.sv build/$$version/src/rtl/ifu_sync.sv" \
	        ifu_apb_regs $$cells "" > $$out/synth.log 2>&1 || { tail -20 $$out/synth.log; exit 1; }; \
	    $(call regs-cells-check,$$out); \
	done; done
	@for cells in block spare; do \
	    echo "ifu_apb_regs, $$cells cells"; \
	    $(call REGS_CELLS_TABLE,C0,Grade) $(REGS_CELLS_OUT)/c0_$$cells/cells.txt $(REGS_CELLS_OUT)/g875_$$cells/cells.txt \
	        | tee $(REGS_CELLS_OUT)/difference_$$cells.txt; \
	done

# ----------------------------------------------------------------------------
# A patch module mapped onto the spare types
# ----------------------------------------------------------------------------
REGS_PATCH            ?=
REGS_PATCH_PARAMETERS ?=

regs-patch-cells: $(SYNTH_LIBS)
	@[ -f "$(REGS_PATCH)" ] || { echo "regs-patch-cells: set REGS_PATCH to a patch module file"; exit 2; }
	@out=$(REGS_CELLS_OUT)/patch; mkdir -p $$out; rm -f $$out/cells.txt; \
	top=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(REGS_PATCH) | head -1); \
	$(REGS_CELLS_RUN) $$out "$(PATCH_LIBS)" $(abspath $(REGS_PATCH)) $$top spare "$(REGS_PATCH_PARAMETERS)" \
	    > $$out/synth.log 2>&1 || { tail -20 $$out/synth.log; exit 1; }; \
	$(call regs-cells-check,$$out); \
	cat $$out/cells.txt
