# Cluster top, 1.0 GHz grade: layout settings

# The engine views of the grade's engine, unless the make call names others
export ENGINE_VIEWS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/engine_1ghz)

# Take every setting of the 850 MHz top, and change below only what the
# grade's run record shows that it needs
include $(dir $(lastword $(MAKEFILE_LIST)))../cluster/config.mk

# Power and area recovery (runs/recovery_cluster.rst)

# Walk the spine's chains in the order of the tree after it is built
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cluster_1ghz_post_cts.tcl
export SCAN_CHAIN_LIST = 16 17 18 19
export SCAN_CLOCK_PORT = clk pclk

# Hold repair may use the RVT delay cells, as in the engine
export REPAIR_DONT_USE_CELLS = $(filter-out *xp*_ASAP7*,$(LEVEL_DONT_USE_CELLS)) \
  A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJI*xp*_ASAP7* \
  NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1I*xp*_ASAP7* OAI*xp*_ASAP7* XNOR2*xp*_ASAP7* \
  XOR2*xp*_ASAP7* HB*_ASAP7_75t_L HB*_ASAP7_75t_SL

# Build the spine's trees from BUFx4 and BUFx8 below the root buffer. With
# BUFx12f the builder reached the engine pins earlier and drew a third more
# power in the tree.
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R
