# Engine partition layout settings

export PLATFORM = asap7
export DESIGN_NAME = tm_engine
export DESIGN_NICKNAME = engine
export FLOW_SCRIPTS = $(DESIGN_DIR)/../scripts

# Cell flavours and macros
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export MACRO_MASTER = fakeram_256x64

# Keep flops, latches, clock gates and tie cells RVT, and keep DFFHQx4 out
# because it has no scan twin. The platform bars ICG* and SDF*, which the
# clock gates and scan need, and make's command line replaces its list with
# this one.
export LEVEL_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* \
  DHL* DLL* DFFASRHQN*_ASAP7_75t_L DFFASRHQN*_ASAP7_75t_SL \
  DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL \
  ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL TIE*_ASAP7_75t_L TIE*_ASAP7_75t_SL

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline: the synthesized cells and the eight 16.72 x 42 um banks
# (5,618 um2) fill 54% of a core 1.3 times as tall as wide. With 3,360 um2
# of cells that is 113.1 x 146.9 um.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_ASPECT = 1.3
export FLOORPLAN_MARGIN = 0.54
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/engine_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Banks, 8 um apart for the address and control registers beside each
# bank's pins. A halo of 20 sites beside each bank and two rows above and
# below it keeps cells off its pins and supply vias.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/engine_macros.tcl
export BANK_CHANNEL = 8.0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Taps and power grid
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement and scan chains
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export SCAN_CHAINS = 4

# First stages of the synchronizers, which may not end a chain
export SCAN_SYNC_FIRST = *.stage1$$*

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Clock tree and repair, for the stages after placement. Hold is repaired
# to 20 ps, which covers the 4 to 6 ps that flat timing across both levels
# loses inside a block.
export HOLD_SLACK_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
