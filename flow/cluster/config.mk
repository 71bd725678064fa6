# Cluster top layout settings

export PLATFORM = asap7
export DESIGN_NAME = tm_cluster
export DESIGN_NICKNAME = cluster
export FLOW_SCRIPTS = $(DESIGN_DIR)/../scripts

# Engine views, named by the make call, else those of the engine flow
export ENGINE_VIEWS ?= $(abspath $(DESIGN_DIR)/../../build/engine)

# Cell flavours and macros
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/tm_engine.lef
export ADDITIONAL_LIBS = $(ENGINE_VIEWS)/tm_engine_slow.lib
export MACRO_MASTER = tm_engine

# Keep flops, latches, clock gates and tie cells RVT, and keep DFFHQx4 out
# because it has no scan twin
export LEVEL_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* \
  DHL* DLL* DFFASRHQN*_ASAP7_75t_L DFFASRHQN*_ASAP7_75t_SL \
  DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL \
  ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL TIE*_ASAP7_75t_L TIE*_ASAP7_75t_SL

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/tm_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/tm_engine_fast.lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/cluster_floorplan.tcl
export SPINE_WIDTH = 24.0
export ENGINE_CHANNEL = 4.0
export DIE_MARGIN = 1.08
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/cluster_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Engines
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/cluster_engines.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Taps and power grid
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/cluster_pdn.tcl

# Placement and scan chains
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/cluster_scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/cluster_port_nets.tcl
export PORT_BUFFER = BUFx3_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export SCAN_CHAIN_CLOCKS = 16:clk 17:clk 18:clk 19:pclk
export SCAN_SYNC_FIRST = *.stage1$$*

# Clock tree, built by the hook and kept by the stock step. The slew aim of
# 60 ps at the slow corner holds register clock pins well under 60 ps at
# typical. An engine pin steps up the tree only to a driver within 30 um.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cluster_clock_tree.tcl
export CTS_ARGS = -keep_tree
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_R
export CLOCK_DELAY_BUFFERS = BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R
export CLOCK_MAX_SLEW = 60
export CLOCK_MAX_SKEW = 30
export CLOCK_ENGINE_TOLERANCE = 10
export CLOCK_STEP_REACH = 30

# Repair after the tree, at both corners, to 5 ps of hold. At the engine
# boundary the hold uncertainty is 23 ps instead of 8, so that 15 ps more
# cover the 4 to 6 ps that flat timing loses inside an engine and the
# difference between the engine's view and its extracted layout.
export HOLD_SLACK_MARGIN = 5
export ENGINE_HOLD_UNCERTAINTY = 23
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cluster_post_cts.tcl

# Routing on M2 to M7, with M1 for pin access only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Fill the rows with RVT fillers and decaps only
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R

# ECO after detailed routing, with the same hold margin in ps as the engine
export ECO_HOLD_MARGIN = 15

# Final report and stream out, with the engines' layout merged in
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/cluster_layer_rc.tcl
export ADDITIONAL_GDS = $(wildcard $(ENGINE_VIEWS)/final.gds)
export GDS_ALLOW_EMPTY = $(if $(ADDITIONAL_GDS),fakeram.*,fakeram.*|$(MACRO_MASTER))

# Views at the typical corner too, with the engine's typical view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/tm_engine_typical.lib
