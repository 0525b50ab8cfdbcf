# ============================================================================
# capacity.mk : spare cells left free for a later ECO
# ============================================================================
CAPACITY_DB          ?= build/c0/flow/results/final.def
CAPACITY_NAME        ?= C0
CAPACITY_OUT         ?= build/eco-capacity
CAPACITY_TABLE       ?= $(CAPACITY_OUT)/$(CAPACITY_NAME).rst
CAPACITY_CONFIG      ?= flow/config.mk
CAPACITY_BANK_MASTER := fakeram_256x128
CAPACITY_CLOCK_PORT  := $(shell sed -n 's/^export CLOCK_PORT *= *//p' $(CAPACITY_CONFIG))

.PHONY: eco-capacity

# A final DEF or a stage database of the router's own format; the router
# reads both
eco-capacity:
	@mkdir -p $(CAPACITY_OUT)
	@CAPACITY_DB=$(CAPACITY_DB) CAPACITY_NAME=$(CAPACITY_NAME) CAPACITY_TABLE=$(CAPACITY_TABLE) \
	    CAPACITY_CONFIG=$(CAPACITY_CONFIG) CAPACITY_BANK_MASTER=$(CAPACITY_BANK_MASTER) \
	    CAPACITY_CLOCK_PORT=$(CAPACITY_CLOCK_PORT) \
	    $(PNR_EXE) -exit scripts/eco_capacity.tcl > $(CAPACITY_OUT)/$(CAPACITY_NAME).log 2>&1 \
	    || { tail -n 20 $(CAPACITY_OUT)/$(CAPACITY_NAME).log; exit 1; }
	@cat $(CAPACITY_TABLE)
	@grep -a '^FIGURE ' $(CAPACITY_OUT)/$(CAPACITY_NAME).log

# ----------------------------------------------------------------------------
# Picture of the ECO area, the stage's cells marked
# ----------------------------------------------------------------------------
ECO_PICTURE_GDS     ?= build/c0/flow/results/final.gds
ECO_PICTURE_RECORDS ?= $(wildcard build/c0/flow/results/asap7/bachata_ifu/c0/*.txt)
ECO_PICTURE_AREA    ?= 95 95 225 195
ECO_PICTURE_PNG     ?= $(CAPACITY_OUT)/eco_area.png

.PHONY: eco-picture

eco-picture:
	@mkdir -p $(dir $(ECO_PICTURE_PNG))
	$(LAYERS_PYTHON) scripts/eco_picture.py --gds $(ECO_PICTURE_GDS) --records $(ECO_PICTURE_RECORDS) \
	    --area $(ECO_PICTURE_AREA) --width 1300 --out $(ECO_PICTURE_PNG)

# ----------------------------------------------------------------------------
# Free spares by type and distance from the register file
# ----------------------------------------------------------------------------
# The cost of a metal-only fix of the short-reset erratum on C0 (integration
# notes, section 9.1). REACH_PINS are the C0 pins that the fix would move;
# the anchor is the mean of those pins and the handshake's flops.
REACH_DEF  ?= build/c0/flow/results/final.def
REACH_OUT  ?= build/spare-reach
REACH_PINS := _30769_/A _30778_/A1 _30784_/A1 _30790_/A _39456_/B _39582_/B _30858_/C spare_94_NOR2x1_3/B

.PHONY: spare-reach

spare-reach:
	@mkdir -p $(REACH_OUT)
	@REACH_DEF=$(REACH_DEF) REACH_REPO=$(CURDIR) REACH_PINS="$(REACH_PINS)" \
	    $(PNR_EXE) -exit scripts/spare_reach.tcl > $(REACH_OUT)/spare_reach.log 2>&1 \
	    || { tail -n 20 $(REACH_OUT)/spare_reach.log; exit 1; }
	@grep -q '^DONE spare_reach' $(REACH_OUT)/spare_reach.log || { echo "spare-reach: no verdict"; exit 1; }
	@grep -E '^(REGS|ANCHOR|PCLK_LEAF)' $(REACH_OUT)/spare_reach.log
	@awk '$$1 == "SPARE" && $$4 == "free" { \
	        type = $$3; if (type == "SDFHx1") type = type ($$0 ~ /root=clk / ? " on clk" : " gated"); \
	        split($$8, reach, "="); types[type] = 1; \
	        if (reach[2] + 0 <= 20) near[type]++; if (reach[2] + 0 <= 40) far[type]++ } \
	    END { printf "%-16s %8s %8s\n", "Free spare", "20 um", "40 um"; \
	          for (type in types) printf "%-16s %8d %8d\n", type, near[type], far[type] | "sort" }' \
	    $(REACH_OUT)/spare_reach.log
