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
