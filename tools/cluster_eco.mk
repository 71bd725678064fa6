# Cluster top after the STATUS.IDLE ECO

# Engine views, boxed engines and the engines' GDS as for the released top
include $(ROOT)/tools/cluster.mk

# The released top's routed database, after its timing ECO, and its netlist
RELEASE_BUILD := $(ROOT)/build/cluster
RELEASE_RESULTS := $(RELEASE_BUILD)/orfs/results/asap7/cluster/base
RELEASE_NETLIST := $(RELEASE_BUILD)/synth/tm_cluster.v
ECO_START := $(RELEASE_RESULTS)/5_route.odb
ECO_EDITS := $(BUILD)/patch/edits.tcl

$(STAMPS)/patch: $(NETLIST) FORCE
	$(call note_inputs,patch $(ECO_HOLD_ARGS) $(CONFIG_SLOW_LIB_FILES), \
	  $(ECO_START) $(RELEASE_RESULTS)/5_1_grt.sdc $(RELEASE_NETLIST) $(NETLIST) \
	  $(ROOT)/scripts/eco_port.py $(CONFIG_FLOW_SCRIPTS)/eco_patch.tcl)

# Port the changed registers' cones into the released database, place,
# stitch, repair, route and fill. The routed database of this level is then
# the patch stage's, and the finish step runs on it as on the released top.
ROUTED_SOURCE := $(RESULTS)/5_5_patch.odb
$(RESULTS)/5_5_patch.odb: $(STAMPS)/patch
	@mkdir -p $(RESULTS) $(@D) $(dir $(ECO_EDITS))
	cp $(RELEASE_RESULTS)/5_1_grt.sdc $(RESULTS)/5_1_grt.sdc
	python3 $(ROOT)/scripts/eco_port.py --top $(CONFIG_DESIGN_NAME) --release $(RELEASE_NETLIST) \
	  --patched $(NETLIST) --liberty $(CONFIG_SLOW_LIB_FILES) --edits $(ECO_EDITS) --report $(BUILD)/patch/port.rpt
	$(ORFS_REPAIR_RUN) run RUN_SCRIPT=$(CONFIG_FLOW_SCRIPTS)/eco_patch.tcl RUN_LOG_NAME_STEM=5_5_patch \
	  ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS) ECO_OUT=$@ ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)'
	@grep -h "^eco_patch: " $(CONFIG_LOG_DIR)/5_5_patch.log
