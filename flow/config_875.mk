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
# Flops, clock buffers, ties and fill stay RVT, the first flavour named, so
# that their clock-to-output at FF and the clock tree's insertion stay as
# in the 800 MHz block. Repair may take LVT and SLVT cells; synthesis
# maps to RVT and LVT only (section 12.4).
export ASAP7_USE_VT          = RVT LVT SLVT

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
# Routing
# ----------------------------------------------------------------------------
# M7 keeps no reserve in the global router. Its reserved tracks (every
# third) have no track at all, no cell pin lies on M7 and the grid puts
# only via stacks there, so the kit's 25% hold-back, meant for pin access
# on the lower layers, counted the reserve twice. With it the first
# global route of the grade (p875-1) ended 8 tracks over on 8 edges, all
# but one vertical, at the foot of the channel of banks 10 and 11.
export M7_ADJUSTMENT          = 0.0
