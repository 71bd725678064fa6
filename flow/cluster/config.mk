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
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export SCAN_CHAIN_CLOCKS = 16:clk 17:clk 18:clk 19:pclk
export SCAN_SYNC_FIRST = *.stage1$$*

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, repair and reports, for the stages after placement
export HOLD_SLACK_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/cluster_layer_rc.tcl
