# ============================================================================
# config.mk : layout flow settings of bachata_ifu, by stage
# ============================================================================
FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
export DESIGN_NAME           = bachata_ifu
export PLATFORM              = asap7
export ASAP7_USE_VT          = RVT LVT

export MACRO_MASTERS         = fakeram_256x128 fakeram7_256x34
export ADDITIONAL_LEFS       = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS       = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Repair works at the slow corner, hold is seen at the fast one
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file, hence the override.
# DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# ----------------------------------------------------------------------------
# Floorplan: outline
# ----------------------------------------------------------------------------
# Core = (cells with scan flops + 3% spares + 25,472 um2 of macros) / 46%,
# at 2:1. Widths snap to 1.728 um (sites, M5 and M7 triples), heights to
# two rows.
export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/outline.tcl
export FLOOR_UTILIZATION     = 46
export FLOOR_UTIL_TOLERANCE  = 1.0
export FLOOR_ASPECT          = 2.0
export FLOOR_CORE_SPACE      = 2.16
export FLOOR_WIDTH_GRID      = 1.728
export FLOOR_HEIGHT_GRID     = 0.54

# ----------------------------------------------------------------------------
# Floorplan: tracks and layers
# ----------------------------------------------------------------------------
# The platform sets its own tracks after this file, hence the override
override export MAKE_TRACKS  = $(FLOW_SCRIPTS)/tracks.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Every third M7 track over the die belongs to the core. Tracks count from
# 0 at the die's west edge, and those with index mod 3 = 2 are reserved.
export M7_TRACK_OFFSET       = 0.016
export M7_TRACK_PITCH        = 0.064
export M7_RESERVED_PHASE     = 2

# ----------------------------------------------------------------------------
# Floorplan: scan flops, macros and keep-outs
# ----------------------------------------------------------------------------
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/macros.tcl

# Rows are cut one halo around each macro, which keeps cells out
export MACRO_HALO            = 1.08
export MACRO_ROWS_HALO_X     = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y     = $(MACRO_HALO)
export MACRO_PLACE_HALO      = $(MACRO_HALO) $(MACRO_HALO)

# Edge strips hold a spare group. The bank channels take the width that
# the eight pairs leave.
export MACRO_EDGE_SPACE      = 8.64
export BANK_TAG_GAP          = 4.32
export BANK_CHANNEL_MIN      = 6.0

# Soft keep-outs in the bank channels' mouths, below the bank row. Kept
# also out of the channels' lowest 6 um, the cells left one track of
# overflow instead of four (runs r16 and r18), but those layouts put port
# registers 66 to 73 ps from the mean, so the foot stays open.
export BANK_CHANNEL_MOUTH    = 3.0
export BANK_CHANNEL_FOOT     = 0
export BANK_PAIR_GAP         = $(MACRO_HALO)
export TAG_CHANNEL           = 6.48
export SOUTH_BAND_MIN        = 30.0

# The die's centre falls between the two middle bank pairs. Their gap is
# widened to leave a row strip there for the clock root, and the channels
# give up the width. The root's site is blocked until the tree is built.
export ROOT_CHANNEL          = 5.4

# ----------------------------------------------------------------------------
# Floorplan: power grid
# ----------------------------------------------------------------------------
export PDN_TCL               = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_SCRIPTS)/floorplan_done.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# South edge pins stay on M5, below the core's M7
export PRE_IO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5
export PINS_NORTH            = bp_* itlb_* clk rst_n
export PINS_SOUTH_WEST       = c0_*
export PINS_SOUTH_EAST       = c1_*
export PINS_WEST             = l2_*
export PINS_EAST             = be_* ord_* pclk presetn apb_* scan_en test_mode scan_in* scan_out*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.35
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS   = 1
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_spares.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
export PORT_BUFFER_CELL      = BUFx3_ASAP7_75t_L

# Slew and load repairs keep 10% below Liberty's limits, so that a hold
# buffer added on a long net after routing keeps within them. The fill
# data nets to the banks were left at 99% of the 320 ps limit, and a hold
# buffer at the far end of one broke it (runs r11 and r14).
export SLEW_MARGIN           = 10
export CAP_MARGIN            = 10
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_done.tcl

# Scan chains 0 to 14 on clk, 15 on pclk
export SCAN_CHAINS           = 16
export SCAN_CHAIN_CLOCKS     = clk:0-14 pclk:15

# Spare groups on a grid of at most 28.28 um (20 um times the square root
# of 2), then more groups where points of the die, macros included, are
# still out of reach. The area target is taken of the cell area after the
# tree and repair, which the first routed run found 1.29 times that at
# this step, and the growth factor adds margin to that.
export SPARE_AREA_PCT        = 3
export SPARE_AREA_GROWTH     = 1.45
export SPARE_REACH           = 20
export SPARE_LOGIC           = NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 INVx1 BUFx2
export SPARE_FLOP            = SDFHx1
export SPARE_DENSE_PATTERN   = u_arbiter

# A group carries a flop only within this reach of a working clk register
# off the port paths, so that the flop finds a working leaf nearby
export SPARE_FLOP_REACH      = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_done.tcl
export CLOCK_PORT             = clk
export CLOCK_PORTS            = clk pclk
export CLOCK_ROOT_CELL        = BUFx12f_ASAP7_75t_R
export CLOCK_WIRE_LAYER       = M5
export SMALL_CLOCK_CELL       = BUFx4_ASAP7_75t_R

# SRAM clock pins get their own leaf, sized to meet the registers' mean and
# fed from one of the tree's nets nearest the pin. A feed's registers may
# move by CLOCK_FEED_SHIFT ps at most, against a skew target of 30. Slew
# is estimated at the slow corner, above the typical one that is judged.
export MACRO_CLOCK_PIN        = clk
export CLOCK_MACRO_FEEDS      = 8
export CLOCK_FEED_SHIFT       = 3
export CLOCK_LEAF_SLEW        = 60
export CLOCK_MACRO_OFF        = 50

export MACRO_LEAF_CELLS       = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R \
                                BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R

# Spare flops hang on the clk leaf with a register nearest them, one free
# of port registers where it has a register within SPARE_LEAF_REACH. A
# leaf that took some is upsized while its estimated slew exceeds
# SPARE_LEAF_SLEW.
export SPARE_FLOPS_PER_LEAF   = 2
export SPARE_LEAF_REACH       = 15
export SPARE_LEAF_SLEW        = 60
export SPARE_LEAF_CELLS       = $(MACRO_LEAF_CELLS) BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R

# Leaves of port registers are resized when their registers' mean lies
# more than this from the mean of all clock pins, in ps at the slow corner
export CLOCK_PORT_LEAF_OFF    = 15

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# The tree step leaves repair to POST_CTS_TCL, which first reads the
# constraints again so that port budgets follow the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_SDC_FILE        = $(SDC_FILE)

# Times in ps. The block is handed off with 10 ps of hold at the fast
# corner after sign-off's extraction, and the flow's extracted hold lay up
# to 4.3 ps above sign-off's in runs r2 to r6, so the last repair, on the
# routed and extracted block, keeps 15. The repairs before it, on estimated
# wires, keep only 5: routed, 3,308 endpoints that they had left at 15
# fell below it (run r10). The SRAM inputs, whose views are typical only,
# keep 10 ps more than the constraints' 10 ps of hold uncertainty.
export HOLD_SLACK_MARGIN      = 5
export ROUTED_HOLD_MARGIN     = 15
export HOLD_SRAM_UNCERTAINTY  = 20
export SETUP_SLACK_MARGIN     = 0
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals keep to M2 to M7, clocks to M4 to M7 (floorplan section). The
# router makes no wire on a reserved M7 track, because tracks.tcl makes none.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/global_route_start.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route_done.tcl

# Fill data and bank addresses cross the bank row on M6, the one free
# horizontal layer over the macros. The straps already take 7.7% of M6
# and no cell pin lies on it, so M6 keeps no further reserve. With the
# kit's 25% the first run ended 1,165 tracks over, all on M6, and the
# detailed router still filled it without a violation.
export M6_ADJUSTMENT          = 0.0

# Overflow was still falling at the stock 30 rounds
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export POST_DETAIL_ROUTE_TCL  = $(FLOW_SCRIPTS)/detail_route_done.tcl
export OR_SEED                = 1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
export POST_FILLCELL_TCL      = $(FLOW_SCRIPTS)/fill_done.tcl
export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/final_start.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_done.tcl
