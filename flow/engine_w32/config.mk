# Engine partition, 32-bit memory derivative: layout settings

# Take every setting of release 1.2's engine, and change below only what the
# derivative's memories need or what release 1.4's recovery gives it (plan,
# section 32-bit memory derivative)
include $(dir $(lastword $(MAKEFILE_LIST)))../engine/config.mk

export DESIGN_NICKNAME = engine_w32

# Each bank is two 256x32 macros, each 8.36 x 42.0 um with its pins on its
# west edge on M4
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export MACRO_MASTER = fakeram7_256x32

# Bank pairs in the same two bands and order: the west half of each pair is
# mirrored and the east half is not, so that both halves' pins face the
# channel between them, which holds the bank's address, control and data
# registers. Pairs stand back to back, 16.72 um plus the channel apart, as
# release 1.2's banks did.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/engine_w32_macros.tcl
export BANK_MACROS = 16

# Hang each macro's clock pin on a leaf buffer of its own after the tree
export POST_CTS_TCL = $(FLOW_SCRIPTS)/engine_w32_post_cts.tcl

# Release 1.4's repairs without SLVT from the tree on, and its threshold
# recovery on the routed level where paths keep 20 ps of setup slack, which
# keep leakage low for the idle and SLVT shares. The tree itself is release
# 1.2's, so that the engine's insertion, and with it the clock arrival at
# the cluster's port registers, stays release 1.2's for the chip.
export REPAIR_DONT_USE_CELLS += *_ASAP7_75t_SL
export VT_RECOVERY_MARGIN = 20

# Pad every cell by one site in global placement. A wide read mux of the
# cache, of AND5, AO32 and AO33 cells, settled below the mouth of QC1's
# channel, where the channel's nets turn, and one M4 edge there overflowed at
# global route. A lower density over the whole core and a density limit at
# the channels' mouths moved the overflow but did not clear it (runs WE1 to
# WE5, WT1); with the padding the tightest area is at 99% (run WT3).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
