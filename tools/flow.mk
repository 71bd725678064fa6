# Synthesis and layout of one level

LEVEL ?= engine
CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
SYNTH_EFFORT ?= medium
BLACKBOXES ?=

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/$(LEVEL)
CONFIG := $(ROOT)/flow/$(LEVEL)/config.mk
FUNC_SDC ?= $(ROOT)/constraints/$(LEVEL)_func.sdc

# Take the level's RTL from its design description, in the order given,
DESIGN_JSON ?= $(firstword $(wildcard $(ROOT)/designs/$(LEVEL).json) $(ROOT)/design.json)
ifeq ($(origin RTL),undefined)
RTL := $(foreach file,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),$(sort $(wildcard $(ROOT)/$(file))))
endif
# and with the defines that it sets, such as the 32-bit memory derivative's
DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(DESIGN_JSON))
STAMPS := $(BUILD)/stamps

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
comma := ,
empty :=
space := $(empty) $(empty)

# Read the level's settings as the stock flow resolves them
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(BUILD)/orfs FLOW_VARIANT=base
FLOORPLAN_HOOKS := PRE_FLOORPLAN_TCL FOOTPRINT_TCL POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL \
  PRE_TAPCELL_TCL TAPCELL_TCL POST_TAPCELL_TCL PRE_PDN_TCL PDN_TCL POST_PDN_TCL
PLACE_HOOKS := PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL PRE_RESIZE_TCL POST_RESIZE_TCL \
  PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL
CTS_HOOKS := PRE_CTS_TCL POST_CTS_TCL
ROUTE_HOOKS := PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL PRE_DETAIL_ROUTE_TCL \
  POST_DETAIL_ROUTE_TCL PRE_FILLCELL_TCL POST_FILLCELL_TCL
FINAL_HOOKS := PRE_DENSITY_FILL_TCL POST_DENSITY_FILL_TCL PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL
CONFIG_VARS := DESIGN_NAME SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS \
  LEVEL_DONT_USE_CELLS REPAIR_DONT_USE_CELLS RESULTS_DIR REPORTS_DIR LOG_DIR FLOW_SCRIPTS CTS_SKEW_LIMIT CTS_LEAF_SLEW VT_RECOVERY_MARGIN \
  $(FLOORPLAN_HOOKS) $(PLACE_HOOKS) $(CTS_HOOKS) $(ROUTE_HOOKS) $(FINAL_HOOKS)

$(BUILD)/config.mk: $(CONFIG) $(ROOT)/tools/flow.mk
	@mkdir -p $(@D)
	MAKEFLAGS= $(ORFS) -s $(addprefix print-,$(CONFIG_VARS)) \
	  | sed -e 's/^\([A-Z_]*\): */CONFIG_\1 := /' > $@.new
	mv $@.new $@

include $(BUILD)/config.mk

RESULTS := $(CONFIG_RESULTS_DIR)
NETLIST := $(BUILD)/synth/$(CONFIG_DESIGN_NAME).v
PLACED_DEF := $(BUILD)/placed.def
PLACED_VERILOG := $(BUILD)/placed.v
FUNCTIONAL_VERILOG := $(BUILD)/placed_functional.v
IMAGE := $(BUILD)/placed.png
LEFS := $(CONFIG_TECH_LEF) $(CONFIG_SC_LEF) $(CONFIG_ADDITIONAL_LEFS)

# The stock flow runs every step in laypnr from this netlist. Make is told
# that the stock synthesis outputs are current, or it would start over.
ORFS_RUN = $(ORFS) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(CORES) \
  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(FUNC_SDC) LEVEL_SDC=$(FUNC_SDC) \
  DONT_USE_CELLS='$$(LEVEL_DONT_USE_CELLS)' $(CTS_LIMIT) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# A level may free more cells for the repairs after placement
ORFS_REPAIR_RUN = $(ORFS_RUN) $(if $(strip $(CONFIG_REPAIR_DONT_USE_CELLS)),DONT_USE_CELLS='$(CONFIG_REPAIR_DONT_USE_CELLS)')

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# The option replaces the stock arguments, so these are repeated, and the
# level's clock script gives the cells and clusters.
# A level may also aim the leaves at a slew of its own (CTS_LEAF_SLEW, ps).
ifneq ($(strip $(CONFIG_CTS_SKEW_LIMIT)),)
CTS_LIMIT = CTS_ARGS='-sink_clustering_enable -repair_clock_nets -max_skew $(CONFIG_CTS_SKEW_LIMIT)$(if $(strip $(CONFIG_CTS_LEAF_SLEW)), -max_slew $(CONFIG_CTS_LEAF_SLEW))'
endif

.PHONY: synth floorplan place def image equiv check-floorplan clean FORCE \
  cts grt route eco final views final-image final-timing
synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(BUILD)/placed.checked
def: $(PLACED_DEF)
image: $(IMAGE)
equiv: $(BUILD)/equiv/passed

# Note each stage's inputs by content, so that a stage reruns when they
# change and not when a file is only touched
define note_inputs
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef
hooks = $(filter-out %/noop.tcl,$(foreach name,$(1),$(CONFIG_$(name))))
sourced = $(addprefix $(CONFIG_FLOW_SCRIPTS)/,$(shell sed -n 's|^source $$::env(FLOW_SCRIPTS)/||p' $(1) /dev/null))

$(STAMPS)/synth: FORCE
	$(call note_inputs,$(SYNTH_EFFORT) $(notdir $(RTL)) $(BLACKBOXES) $(CONFIG_SLOW_LIB_FILES) $(CONFIG_LEVEL_DONT_USE_CELLS) $(DEFINES), \
	  $(RTL) $(FUNC_SDC) $(ROOT)/tools/synth.tcl)

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call note_inputs,$(FUNC_SDC),$(NETLIST) $(CONFIG) $(FUNC_SDC) \
	  $(call hooks,$(FLOORPLAN_HOOKS)))

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call note_inputs,place,$(STAMPS)/floorplan $(call hooks,$(PLACE_HOOKS)))

$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call note_inputs,cts $(CONFIG_CTS_SKEW_LIMIT) $(CONFIG_CTS_LEAF_SLEW) $(CONFIG_REPAIR_DONT_USE_CELLS),$(STAMPS)/place $(call hooks,$(CTS_HOOKS)) \
	  $(call sourced,$(call hooks,$(CTS_HOOKS))))

$(STAMPS)/route: $(STAMPS)/cts FORCE
	$(call note_inputs,route,$(STAMPS)/cts $(call hooks,$(ROUTE_HOOKS)))

$(STAMPS)/eco: $(STAMPS)/route FORCE
	$(call note_inputs,eco $(ECO_HOLD_ARGS),$(STAMPS)/route $(CONFIG_FLOW_SCRIPTS)/eco.tcl)

$(STAMPS)/final: $(STAMPS)/eco FORCE
	$(call note_inputs,final,$(STAMPS)/eco $(call hooks,$(FINAL_HOOKS)))

# Synthesis at the slow corner
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D)
	SYNTH_TOP=$(CONFIG_DESIGN_NAME) \
	SYNTH_SOURCES="$(RTL)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES)" \
	SYNTH_DEFINES="$(DEFINES)" \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(CONFIG_SLOW_LIB_FILES)" \
	SYNTH_LEFS="$(LEFS)" \
	SYNTH_DONT_USE="$(CONFIG_LEVEL_DONT_USE_CELLS) SDF*" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_THREADS=$(CORES) \
	SYNTH_STAGES=$(BUILD)/synth/stages \
	SYNTH_REPORTS=$(BUILD)/synth/reports \
	SYNTH_NETLIST=$@.new \
	$(GATESYN) --run-record $(BUILD)/synth/run.json $(ROOT)/tools/synth.tcl \
	  2>&1 | tee $(BUILD)/synth/synth.log
	mv $@.new $@

# Floorplan, banks, pins, scan swap, taps and grid
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS_RUN) do-1_synth do-floorplan

# Placement and scan stitching
$(RESULTS)/3_place.odb: $(STAMPS)/place $(RESULTS)/2_floorplan.odb
	$(ORFS_RUN) do-place

# Placed DEF for the open tools, and netlists for the equivalence check
$(PLACED_DEF) $(PLACED_VERILOG) $(FUNCTIONAL_VERILOG) &: $(RESULTS)/3_place.odb
	$(ORFS_RUN) run RUN_SCRIPT=$(CONFIG_FLOW_SCRIPTS)/write_def.tcl \
	  RUN_LOG_NAME_STEM=3_write_def PLACED_DEF=$(PLACED_DEF).new \
	  PLACED_VERILOG=$(PLACED_VERILOG) FUNCTIONAL_VERILOG=$(FUNCTIONAL_VERILOG)
	mv $(PLACED_DEF).new $(PLACED_DEF)

# Placed timing and checks, which fail on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply pin
$(BUILD)/placed.checked: $(PLACED_DEF) $(CONFIG_FLOW_SCRIPTS)/report_placed.tcl
	$(ORFS_RUN) run RUN_SCRIPT=$(CONFIG_FLOW_SCRIPTS)/report_placed.tcl \
	  RUN_LOG_NAME_STEM=3_report_placed
	@if grep -E "WARNING STA-[0-9]+.*(not found|does nothing)" $(CONFIG_LOG_DIR)/3_report_placed.log; then \
	  echo "placed: FAIL constraints that match nothing"; exit 1; fi
	touch $@

# Picture of the placed level
$(IMAGE): $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LEFS="$(LEFS)" DEF=$< IMAGE=$@ \
	  $(OPENROAD) -no_init -exit $(CONFIG_FLOW_SCRIPTS)/save_image.tcl

# Equivalence of the placed netlist with the RTL, in functional mode: scan_en
# is held at 0 and the scan outputs, which the RTL ties low, are left out of
# both. eqcheck refuses inputs in its own folder and paths through a link,
# so it runs in the real folder with its inputs one folder below.
EQUIV := $(shell realpath -m $(BUILD))/equiv
$(BUILD)/equiv/passed: $(FUNCTIONAL_VERILOG) $(NETLIST)
	rm -rf $(EQUIV)
	mkdir -p $(EQUIV)/in
	$(GATESYN) ref --top $(CONFIG_DESIGN_NAME) $(addprefix --lib ,$(CONFIG_SLOW_LIB_FILES)) \
	  $(addprefix --blackbox ,$(BLACKBOXES)) $(addprefix -D ,$(DEFINES)) --remove-port scan_out --ignore-assertions \
	  --findings $(EQUIV)/in/ref.findings -o $(EQUIV)/in/ref.v $(RTL)
	cp $(FUNCTIONAL_VERILOG) $(EQUIV)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(CONFIG_DESIGN_NAME)"; \
	  echo "verilog_design2_top: $(CONFIG_DESIGN_NAME)"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(CONFIG_SLOW_LIB_FILES),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV)/job.yaml
	cd $(EQUIV) && $(EQCHECK) --config job.yaml 2>&1 | tee $(EQUIV)/eqcheck.out
	touch $@

# Clock tree, with timing repair after it
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts $(RESULTS)/3_place.odb
	$(ORFS_REPAIR_RUN) do-cts

# Global route, judged before detailed routing
grt: $(BUILD)/grt.checked
$(RESULTS)/5_1_grt.odb: $(STAMPS)/route $(RESULTS)/4_cts.odb
	$(ORFS_REPAIR_RUN) do-5_1_grt

$(BUILD)/grt.checked: $(RESULTS)/5_1_grt.odb $(CONFIG_FLOW_SCRIPTS)/report_stage.tcl
	$(ORFS_RUN) run RUN_SCRIPT=$(CONFIG_FLOW_SCRIPTS)/report_stage.tcl \
	  RUN_LOG_NAME_STEM=5_report_grt STAGE=5_1_grt LEVEL_SDC=$(FUNC_SDC)
	touch $@

# Detailed route and fill, once the global route has passed
$(RESULTS)/5_3_fillcell.odb: $(BUILD)/grt.checked
	$(ORFS_REPAIR_RUN) do-5_2_route do-5_3_fillcell

# Timing ECO on the extracted wires, which the finish step takes as the
# routed database. The script fails on a router violation or on a miss that
# it leaves, and then writes 5_4_eco-failed.odb instead. laypnr's hold
# repair keeps slack in hand at ends that already meet the margin, which
# took 413 cells in the engine where 4 reached it, so it is told not to.
ECO_HOLD_ARGS := -hold_missed_only
eco: $(RESULTS)/5_4_eco.odb
$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco $(RESULTS)/5_3_fillcell.odb
	$(ORFS_REPAIR_RUN) run RUN_SCRIPT=$(CONFIG_FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)'
	@grep -h "^eco: " $(CONFIG_LOG_DIR)/5_4_eco.log

# The routed database is the timing ECO's, unless the level's own rules
# name a later stage in ROUTED_SOURCE, which they set after this rule is read
ROUTED_SOURCE = $(RESULTS)/5_4_eco.odb

# Threshold recovery after the timing ECO, on levels that give a margin in
# VT_RECOVERY_MARGIN (ps): LVT and SLVT cells whose paths keep it move to
# RVT. The script fails on a worse setup or hold slack or a broken limit.
ifneq ($(strip $(CONFIG_VT_RECOVERY_MARGIN)),)
$(STAMPS)/vt: $(STAMPS)/eco FORCE
	$(call note_inputs,vt $(CONFIG_VT_RECOVERY_MARGIN),$(STAMPS)/eco $(CONFIG_FLOW_SCRIPTS)/recover_vt.tcl)

$(RESULTS)/5_5_vt.odb: $(STAMPS)/vt $(RESULTS)/5_4_eco.odb
	$(ORFS_RUN) run RUN_SCRIPT=$(CONFIG_FLOW_SCRIPTS)/recover_vt.tcl RUN_LOG_NAME_STEM=5_5_vt
	@grep -h "^recover_vt: " $(CONFIG_LOG_DIR)/5_5_vt.log
ROUTED_SOURCE = $(RESULTS)/5_5_vt.odb
endif

route: $(RESULTS)/5_route.odb
.SECONDEXPANSION:
$(RESULTS)/5_route.odb: $$(ROUTED_SOURCE)
	cp $< $@
	$(ORFS_RUN) do-5_route.sdc

# Final database, DEF and netlist, and the GDS with the cells merged in.
# The kit's fakeram has no layout, so its cell stays empty in the GDS.
FINAL_DEF := $(BUILD)/final.def
FINAL_GDS := $(BUILD)/final.gds
final: $(FINAL_DEF) $(FINAL_GDS)
$(RESULTS)/6_final.odb: $(STAMPS)/final $(RESULTS)/5_route.odb
	$(ORFS_REPAIR_RUN) do-finish
	$(ORFS_RUN) do-gds

$(FINAL_DEF): $(RESULTS)/6_final.odb
	cp $(RESULTS)/6_final.def $@

$(FINAL_GDS): $(RESULTS)/6_final.odb
	cp $(RESULTS)/6_final.gds $@

# Extracted timing of the routed level, one session for each mode
SHIFT_SDC ?= $(ROOT)/constraints/$(LEVEL)_shift.sdc
final-timing: $(BUILD)/final_timing.txt
$(BUILD)/final_timing.txt: $(RESULTS)/6_final.odb $(FUNC_SDC) $(SHIFT_SDC) $(CONFIG_FLOW_SCRIPTS)/report_stage.tcl
	$(ORFS_RUN) run RUN_SCRIPT=$(CONFIG_FLOW_SCRIPTS)/report_stage.tcl \
	  RUN_LOG_NAME_STEM=6_report_func STAGE=6_final MODE=func LEVEL_SDC=$(FUNC_SDC)
	$(ORFS_RUN) run RUN_SCRIPT=$(CONFIG_FLOW_SCRIPTS)/report_stage.tcl \
	  RUN_LOG_NAME_STEM=6_report_shift STAGE=6_final MODE=shift LEVEL_SDC=$(SHIFT_SDC)
	grep -h "^stage: 6_final" $(CONFIG_LOG_DIR)/6_report_func.log $(CONFIG_LOG_DIR)/6_report_shift.log > $@
	cat $@

# Hand-off views: the abstract, a timing view for each corner written in a
# session of its own from the constraints without set_driving_cell, the
# routed netlist, parasitics for each corner and the constraints
VIEW_CORNERS := slow typical fast
VIEW_NAME := $(BUILD)/$(CONFIG_DESIGN_NAME)
VIEW_FILES := $(VIEW_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib $(VIEW_NAME)_$(corner).spef) \
  $(VIEW_NAME).v $(VIEW_NAME)_func.sdc $(VIEW_NAME)_shift.sdc
views: $(VIEW_FILES)
$(VIEW_FILES) &: $(RESULTS)/6_final.odb $(FUNC_SDC) $(SHIFT_SDC) $(CONFIG_FLOW_SCRIPTS)/write_views.tcl
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(BUILD)/views.sdc
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS_RUN) run RUN_SCRIPT=$(CONFIG_FLOW_SCRIPTS)/write_views.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$corner CORNERS=$$corner \
	    VIEW_SDC=$(BUILD)/views.sdc VIEW_NAME=$(VIEW_NAME) || exit 1; \
	done
	cp $(RESULTS)/6_final.v $(VIEW_NAME).v
	cp $(FUNC_SDC) $(VIEW_NAME)_func.sdc
	cp $(SHIFT_SDC) $(VIEW_NAME)_shift.sdc
	touch $(VIEW_FILES)

# Clock lag of each bank macro behind its bank's registers on the routed
# level, from the views' parasitics, with a limit in ps at the slow corner
BANK_LAG_LIMIT ?= 25
.PHONY: bank-lag
bank-lag: $(VIEW_NAME)_slow.spef $(VIEW_NAME)_fast.spef $(CONFIG_FLOW_SCRIPTS)/bank_clock_lag.tcl
	$(ORFS_RUN) run RUN_SCRIPT=$(CONFIG_FLOW_SCRIPTS)/bank_clock_lag.tcl RUN_LOG_NAME_STEM=7_bank_lag_slow \
	  CORNERS=slow LAG_SPEF=$(VIEW_NAME)_slow.spef BANK_LAG_LIMIT=$(BANK_LAG_LIMIT) | grep '^bank_clock_lag'
	$(ORFS_RUN) run RUN_SCRIPT=$(CONFIG_FLOW_SCRIPTS)/bank_clock_lag.tcl RUN_LOG_NAME_STEM=7_bank_lag_fast \
	  CORNERS=fast LAG_SPEF=$(VIEW_NAME)_fast.spef BANK_LAG_LIMIT= | grep '^bank_clock_lag'

# Picture of the routed level
final-image: $(BUILD)/final.png
$(BUILD)/final.png: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen LEFS="$(LEFS)" DEF=$< IMAGE=$@ ROUTED=1 \
	  $(OPENROAD) -no_init -exit $(CONFIG_FLOW_SCRIPTS)/save_image.tcl

# Floorplan and scan targets of the placed level. The 32-bit memory
# derivative's levels hold each bank as two macros, and keep the pins of
# release 1.2's placed level of the same kind.
CHECK_DEF ?= $(PLACED_DEF)
CHECK_ABSTRACT ?= $(if $(filter engine engine_1ghz engine_w32,$(LEVEL)),$(wildcard $(VIEW_NAME).lef))
CHECK_REFERENCE ?= $(if $(filter %_w32,$(LEVEL)),$(ROOT)/build/$(patsubst %_w32,%,$(LEVEL))/placed.def)
check-floorplan: $(PLACED_DEF)
	CHECK_LEVEL=$(patsubst %_w32,%,$(patsubst %_1ghz,%,$(LEVEL))) CHECK_BANKS=$(if $(filter %_w32,$(LEVEL)),pairs,single) \
	CHECK_REFERENCE=$(CHECK_REFERENCE) CHECK_DEF=$(CHECK_DEF) CHECK_ABSTRACT=$(CHECK_ABSTRACT) CHECK_LEFS="$(LEFS)" CHECK_CONFIG=$(CONFIG) \
	CHECK_CELL_AREA=$$(awk '/^cell_area_um2/ {print $$2}' $(CONFIG_REPORTS_DIR)/floorplan_area.txt) \
	  $(OPENROAD) -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)

# Rules that only one level needs
-include $(ROOT)/tools/$(LEVEL).mk
