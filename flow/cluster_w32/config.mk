# Cluster top, 32-bit memory derivative: layout settings

# The views of the derivative's engine, unless the make call names others
export ENGINE_VIEWS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/engine_w32)

# Take every setting of release 1.2's top, and change below only what the
# derivative takes from release 1.4's recovery (plan, section 32-bit memory
# derivative). The spine's trees stay release 1.2's, so that the clock
# arrival at the port registers stays what the chip was balanced to.
include $(dir $(lastword $(MAKEFILE_LIST)))../cluster/config.mk

# Walk the spine's chains in the order of the tree after it is built
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cluster_1ghz_post_cts.tcl
export SCAN_CHAIN_LIST = 16 17 18 19
export SCAN_CLOCK_PORT = clk pclk

# Hold repair may use the RVT delay cells, as in the engine
export REPAIR_DONT_USE_CELLS = $(filter-out *xp*_ASAP7*,$(LEVEL_DONT_USE_CELLS)) \
  A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJI*xp*_ASAP7* \
  NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1I*xp*_ASAP7* OAI*xp*_ASAP7* XNOR2*xp*_ASAP7* \
  XOR2*xp*_ASAP7* HB*_ASAP7_75t_L HB*_ASAP7_75t_SL


# Give the clk tree's trunk BUFx16f from the root down to the leaves of the
# ungated branches and to the leaf that drives the spine's root gate. With
# the derivative engine's views the builder sized that trunk with BUFx4 and
# held the spine's registers near 591 ps at SS against release 1.2's 502 ps;
# the chip's tree was balanced to release 1.2's arrival at the port
# registers (plan, section 32-bit memory derivative). The leaf that drives the
# root gate keeps its cell, so that the engines, which the balance can only
# delay, stay earlier than the spine (runs WC1 and WT4 to WT10).
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_R
export CLOCK_TRUNK_LEVELS = 2
export CLOCK_TRUNK_TO_GATE = 1
export CLOCK_ROOT_GATE = u_spine.u_clk_gate.u_icg

# Count and repair the slew on the nets of the ports that the constraints
# hold constant, which sign-off checks too. The timing repair leaves a
# BUFx2 near the test_mode pin that drives the branches up the spine, about
# 200 µm of wire (run WC2).
export LIMITS_FREE_PORTS = test_mode scan_en
