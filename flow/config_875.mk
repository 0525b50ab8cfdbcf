# ============================================================================
# config_875.mk : layout flow settings of the 875 MHz grade, by stage
# ============================================================================
# The grade is laid out with the settings of the 800 MHz block
# (config.mk) except where a section below sets its own value; each value
# is derived in the specification, section 12.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
# The clock tree's buffers take the first flavour named, RVT, so that its
# insertion stays as in the 800 MHz block. Repair may take LVT and SLVT
# cells; synthesis maps to RVT and LVT only (section 12.4).
export ASAP7_USE_VT          = RVT LVT SLVT

# Repair keeps each flop's flavour from synthesis, and decap and hold delay
# cells are RVT. The first grade layouts (p875-3) had 108 flops and 60
# hold cells in LVT or SLVT, which changes the scan hops' hold, and SLVT
# decaps, which leak for nothing. Fillers come in every flavour, since a
# gap beside an LVT or SLVT cell needs a filler of that implant.
override export DONT_USE_CELLS += SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_SL
override export FILL_CELLS      = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L \
                                  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL \
                                  DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R \
                                  DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Floorplan: outline
# ----------------------------------------------------------------------------
# The same core as the 800 MHz block of release 1.2, 364.608 x 181.980 um
# in a 368.928 x 186.300 um die (section 12.3)
export FLOOR_CORE_SIZE       = 364.608 181.980

# ----------------------------------------------------------------------------
# Floorplan: keep-outs
# ----------------------------------------------------------------------------
# The soft keep-out under each bank channel's mouth also covers the
# channel's lowest 2 um. With M7's reserve below, the global route of the
# grade (p875-2) still ended 2 tracks over, on two vertical edges 1.2 to
# 1.8 um above the bank row's lower edge in the channel of banks 10 and 11,
# where the crossbar's first gates stand and the read data of banks 8 to
# 15 come together.
export BANK_CHANNEL_FOOT      = 2.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A spare flop whose nearest leaf with room lies beyond 25 um takes the
# nearest leaf that already has its two spare flops. On this RTL the third
# spare flop of bank 11's channel hung on a leaf 100 um away, with 82 ps
# of clock slew at the typical corner against the limit of 60.
export SPARE_FULL_LEAF_REACH  = 25

# Repair at placement buffers some scan hops with pairs of inverters, which
# the leaf-by-leaf reordering of the chains must pass. Without it p875-5
# reordered 1 chain of 16 and put 10,124 hold cells on scan inputs.
export SCAN_HOP_INVERTERS     = 1

# The driver of a feed that SRAM leaves moved beyond CLOCK_FEED_SHIFT is
# resized to restore its registers' arrival. In p875-8 two BUFx5 feeds
# took six and four BUFx12f SRAM leaves, their registers came 17 to 37 ps
# late, the leaf resizing upsized every leaf below them, and the feeds'
# slew reached 155 and 203 ps, with port registers up to 77.5 ps from
# the mean.
export CLOCK_FEED_RESIZE      = 1

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# The routed block's slew is repaired on extracted wires before its hold.
# In p875-6, 17 pins reached up to 363 ps against the 320 ps limit once
# routed, the worst the test enables of clock gates behind an inverter
# that drives 19 of them, which the repairs on estimated wires had left.
export ROUTED_SLEW_REPAIR     = 1

# Hold chains ahead of a late endpoint are moved onto the short input that
# needs them, after the first routed hold round. In p875-8 the enable
# registers of the port inputs were the flow's worst paths, each behind
# 167 to 222 ps of hold cells that only its data port's branch needed.
export HOLD_BRANCH_SETUP      = 100

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M7 keeps no reserve in the global router, as M6 keeps none: no cell pin
# lies on M7 and the grid puts only via stacks there, so the kit's 25%
# hold-back for pin access is not needed. This changes the measure of
# overflow, not the demand. The first global route of the grade (p875-1)
# ended 8 tracks over on 8 edges at the kit's reserve, all but one
# vertical, at the foot of the channel of banks 10 and 11.
export M7_ADJUSTMENT          = 0.0
