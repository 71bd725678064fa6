# Cluster top: engine views and boxed engines

# Take the engine flow's own views once it has written them, and until then
# the throw-away views below
ENGINE_VIEWS ?= $(if $(wildcard $(ROOT)/build/engine/tm_engine.lef),$(ROOT)/build/engine,$(ROOT)/build/engine_views)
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

# Throw-away engine views from the engine's placed DEF, for use before the
# engine flow writes its own. Each corner is written in a laypnr session of
# its own, from the engine's constraints without set_driving_cell.
ENGINE_DEF ?= $(ROOT)/build/engine/placed.def
SNAPSHOT := $(ROOT)/build/engine_views
SNAPSHOT_FILES := $(addprefix $(SNAPSHOT)/,tm_engine.lef tm_engine_slow.lib tm_engine_fast.lib)
ENGINE_ORFS = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/engine/config.mk WORK_HOME=$(SNAPSHOT)/orfs FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

.PHONY: engine-views
engine-views: $(SNAPSHOT_FILES)

$(SNAPSHOT_FILES) &: $(ENGINE_DEF) $(ROOT)/constraints/engine_func.sdc \
    $(ROOT)/flow/scripts/cluster_engine_views.tcl
	@mkdir -p $(SNAPSHOT)
	cp $(ENGINE_DEF) $(SNAPSHOT)/engine_placed.def
	grep -v '^set_driving_cell' $(ROOT)/constraints/engine_func.sdc > $(SNAPSHOT)/engine_views.sdc
	for corner in slow fast; do \
	  $(ENGINE_ORFS) CORNERS=$$corner ENGINE_VIEWS=$(SNAPSHOT) \
	    ENGINE_DEF=$(SNAPSHOT)/engine_placed.def ENGINE_VIEW_SDC=$(SNAPSHOT)/engine_views.sdc \
	    run RUN_SCRIPT=$(ROOT)/flow/scripts/cluster_engine_views.tcl \
	    RUN_LOG_NAME_STEM=engine_views_$$corner || exit 1; \
	done
	touch $(SNAPSHOT_FILES)
