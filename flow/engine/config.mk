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

# Core frozen with the RTL (run E5's outline), inside the die of 114.156 x
# 147.960 um that the top and the limits hold
export FLOORPLAN_CORE_UM = 113.076 146.880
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

# Routing layers. M1 holds the rails and the cells' pins, so signals route
# on M2 to M6, and the tree on M4 to M6 as the platform sets it.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Clock tree. The limit on skew is in ps and leaves most of the 100 ps
# allowed across both levels to the top.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/engine_clock_tree.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
export CTS_SKEW_LIMIT = 30
export MACRO_CLOCK_PIN = clk
export SCAN_CLOCK_PORT = clk

# Repair after the tree. Hold is repaired at both corners to 8 ps, which
# covers the 4 to 6 ps that flat timing across both levels loses inside a
# block. From here on the RVT delay cells (HB*xp67) are free, because they
# give about twice the delay of a BUFx2 in two thirds of its area. The other
# fractional drives stay barred, as the platform has them.
export REPAIR_DONT_USE_CELLS = $(filter-out *xp*_ASAP7*,$(LEVEL_DONT_USE_CELLS)) \
  A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJI*xp*_ASAP7* \
  NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1I*xp*_ASAP7* OAI*xp*_ASAP7* XNOR2*xp*_ASAP7* \
  XOR2*xp*_ASAP7* HB*_ASAP7_75t_L HB*_ASAP7_75t_SL
export HOLD_SLACK_MARGIN = 8

# Slew and capacitance once more after the timing repair at global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/repair_limits.tcl
export LIMITS_SLEW_MARGIN = 10
export LIMITS_CAP_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/engine_post_cts.tcl

# ECO after detailed routing. Hold is repaired again at both corners, now on
# the extracted wires, to a margin in ps that is derived in the plan.
export ECO_HOLD_MARGIN = 15

# Views at the typical corner too
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
