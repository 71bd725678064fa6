# Cluster top: engine views and boxed engines

# The engine level that this top holds: the 850 MHz engine, or the grade's
# engine for the 1.0 GHz top
ENGINE_LEVEL ?= engine

# Take the engine flow's own views once it has written them, and until then
# the throw-away views below
ENGINE_VIEWS ?= $(if $(wildcard $(ROOT)/build/$(ENGINE_LEVEL)/tm_engine.lef),$(ROOT)/build/$(ENGINE_LEVEL),$(ROOT)/build/$(ENGINE_LEVEL)_views)
override ENGINE_VIEWS := $(abspath $(ENGINE_VIEWS))
export ENGINE_VIEWS
$(info cluster: engine views from $(ENGINE_VIEWS))
ENGINE_FILES := $(addprefix $(ENGINE_VIEWS)/,tm_engine.lef tm_engine_slow.lib tm_engine_fast.lib)

# Keep each engine a box, which synthesis times by its Liberty view, so that
# the netlist holds the spine's own cells and the four engine instances
BLACKBOXES := tm_engine

# Read the settings again when the views come from elsewhere, and rebuild
# the netlist when their content changes
$(STAMPS)/engine_views_path: FORCE
	$(call note_inputs,$(ENGINE_VIEWS),/dev/null)

$(STAMPS)/engine_views: $(ENGINE_FILES) FORCE
	$(call note_inputs,$(ENGINE_VIEWS),$(ENGINE_FILES))

$(BUILD)/config.mk: $(STAMPS)/engine_views_path
$(NETLIST): $(STAMPS)/engine_views

# Throw-away engine views, for use before the engine flow writes its own:
# from the engine's placed DEF, or, with ENGINE_STAGE set to a later stage
# such as 4_cts, from its database at that stage, timed with its clock tree
# so that the views carry its insertion delay. Each corner is written in a
# laypnr session of its own, from the engine's constraints without
# set_driving_cell.
ENGINE_STAGE ?= 3_place
ENGINE_RESULTS ?= $(ROOT)/build/$(ENGINE_LEVEL)/orfs/results/asap7/$(ENGINE_LEVEL)/base
SNAPSHOT := $(ROOT)/build/$(ENGINE_LEVEL)_views
SNAPSHOT_FILES := $(addprefix $(SNAPSHOT)/,tm_engine.lef tm_engine_slow.lib tm_engine_fast.lib)
ifeq ($(ENGINE_STAGE),3_place)
ENGINE_DEF ?= $(ROOT)/build/$(ENGINE_LEVEL)/placed.def
ENGINE_TREE := 0
else
ENGINE_DEF ?= $(ENGINE_RESULTS)/$(ENGINE_STAGE).odb
ENGINE_TREE := 1
endif
ENGINE_ORFS = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(ENGINE_LEVEL)/config.mk WORK_HOME=$(SNAPSHOT)/orfs FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(CORES)

.PHONY: engine-views
engine-views: $(SNAPSHOT_FILES)

$(SNAPSHOT_FILES) &: $(ENGINE_DEF) $(ROOT)/constraints/$(ENGINE_LEVEL)_func.sdc \
    $(ROOT)/flow/scripts/cluster_engine_views.tcl
	@mkdir -p $(SNAPSHOT)
	@echo "engine-views: from $(ENGINE_DEF)"
	if [ $(ENGINE_TREE) = 1 ]; then \
	  printf 'read_db %s\nwrite_def %s\n' $(ENGINE_DEF) $(SNAPSHOT)/engine_placed.def > $(SNAPSHOT)/write_def.tcl; \
	  $(LAYPNR) -exit -no_splash $(SNAPSHOT)/write_def.tcl; \
	else \
	  cp $(ENGINE_DEF) $(SNAPSHOT)/engine_placed.def; \
	fi
	grep -v '^set_driving_cell' $(ROOT)/constraints/$(ENGINE_LEVEL)_func.sdc > $(SNAPSHOT)/engine_views.sdc
	for corner in slow fast; do \
	  $(ENGINE_ORFS) CORNERS=$$corner ENGINE_VIEWS=$(SNAPSHOT) ENGINE_TREE=$(ENGINE_TREE) \
	    ENGINE_DEF=$(SNAPSHOT)/engine_placed.def ENGINE_VIEW_SDC=$(SNAPSHOT)/engine_views.sdc \
	    run RUN_SCRIPT=$(ROOT)/flow/scripts/cluster_engine_views.tcl \
	    RUN_LOG_NAME_STEM=engine_views_$$corner || exit 1; \
	done
	touch $(SNAPSHOT_FILES)

# Turn off laypnr's crosstalk cures from global routing on, by a hook of
# its own, since the layout's settings keep to OpenROAD's
ORFS_RUN += PRE_GLOBAL_ROUTE_TCL=$(ROOT)/tools/cluster_global_route.tcl

# Merge the engine's layout again when it changes
ENGINE_GDS := $(wildcard $(ENGINE_VIEWS)/final.gds)
$(STAMPS)/engine_gds: FORCE
	$(call note_inputs,$(ENGINE_GDS),$(ENGINE_GDS) /dev/null)

$(RESULTS)/6_final.odb: $(STAMPS)/engine_gds
ifeq ($(ENGINE_GDS),)
$(info cluster: no engine layout in $(ENGINE_VIEWS), so the GDS holds the engines as empty cells)
endif

# Supply sources for the IR check, under the bumps of the chip above
.PHONY: power-sources
power-sources: $(BUILD)/power_sources.toml
$(BUILD)/power_sources.toml: $(BUILD)/final.def $(CONFIG_FLOW_SCRIPTS)/cluster_power_sources.tcl
	LEFS="$(LEFS)" DEF=$< SOURCES=$@ \
	  $(OPENROAD) -no_init -no_splash -exit $(CONFIG_FLOW_SCRIPTS)/cluster_power_sources.tcl
