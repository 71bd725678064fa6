# Flat timing and skew across both levels

FLAT_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# The top is the released one, with TOP=cluster_eco the top after the
# functional ECO, with TOP=cluster_1ghz the 1.0 GHz grade's top with the
# grade's engine and constraints, or with TOP=cluster_w32 the 32-bit memory
# derivative's top with its engine, constraints and 256x32 macros. The last
# three have folders of their own.
TOP ?= cluster
FLAT_BUILD := $(FLAT_ROOT)/build/flat_checks$(if $(filter-out cluster,$(TOP)),_$(TOP))
FLAT_BLOCK := $(if $(filter cluster_1ghz cluster_w32,$(TOP)),$(patsubst cluster%,engine%,$(TOP)),engine)
FLAT_SDC_TOP := $(if $(filter cluster_1ghz cluster_w32,$(TOP)),$(TOP),cluster)
FLAT_PERIOD := $(if $(filter cluster_1ghz,$(TOP)),1000,1176)
FLAT_SRAM := $(if $(filter cluster_w32,$(TOP)),fakeram7_256x32,fakeram_256x64)
FLAT_ENGINE_CONFIG := $(FLAT_ROOT)/flow/$(if $(filter cluster_w32,$(TOP)),engine_w32,engine)/config.mk
FLAT_ENGINE_BUILD := $(FLAT_ROOT)/build/$(FLAT_BLOCK)
FLAT_CLUSTER_BUILD := $(FLAT_ROOT)/build/$(TOP)
FLAT_CLUSTER_RESULTS := $(FLAT_CLUSTER_BUILD)/orfs/results/asap7/cluster/base

# The engine's hand-off netlist and parasitics, and the top's routed ones.
# FLAT_STAGE=placed takes the placed netlists with estimated parasitics
# and ideal clocks instead, which the skew check refuses.
FLAT_STAGE ?= final
ifeq ($(FLAT_STAGE),placed)
FLAT_ESTIMATE := 1
FLAT_ENGINE_NETLIST ?= $(FLAT_ENGINE_BUILD)/placed.v
FLAT_CLUSTER_NETLIST ?= $(FLAT_CLUSTER_BUILD)/placed.v
FLAT_ENGINE_SPEF_SS ?= $(FLAT_BUILD)/estimate/tm_engine.spef
FLAT_ENGINE_SPEF_FF ?= $(FLAT_ENGINE_SPEF_SS)
FLAT_CLUSTER_SPEF_SS ?= $(FLAT_BUILD)/estimate/tm_cluster.spef
FLAT_CLUSTER_SPEF_FF ?= $(FLAT_CLUSTER_SPEF_SS)
FLAT_COMPARE ?=
else
FLAT_ESTIMATE := 0
FLAT_ENGINE_NETLIST ?= $(FLAT_ENGINE_BUILD)/tm_engine.v
FLAT_CLUSTER_NETLIST ?= $(FLAT_CLUSTER_RESULTS)/6_final.v
FLAT_ENGINE_SPEF_SS ?= $(FLAT_ENGINE_BUILD)/tm_engine_slow.spef
FLAT_ENGINE_SPEF_FF ?= $(FLAT_ENGINE_BUILD)/tm_engine_fast.spef
FLAT_CLUSTER_SPEF_SS ?= $(FLAT_CLUSTER_RESULTS)/6_final.spef
FLAT_CLUSTER_SPEF_FF ?= $(FLAT_CLUSTER_SPEF_SS)
FLAT_COMPARE ?= $(FLAT_ROOT)/build/signoff/$(TOP)/report.json $(FLAT_ROOT)/build/signoff/$(FLAT_BLOCK)/report.json
endif

# Liberty of each corner, as the engine flow lists it, SRAM included
$(FLAT_BUILD)/libs.mk: $(FLAT_ENGINE_CONFIG) $(FLAT_ROOT)/tools/flat_checks.mk
	@mkdir -p $(@D)
	MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLAT_ENGINE_CONFIG) WORK_HOME=$(FLAT_BUILD)/orfs \
	  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  | sed -e 's/^\([A-Z_]*\): */FLAT_\1 := /' > $@.new
	mv $@.new $@

include $(FLAT_BUILD)/libs.mk

FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_LIBS_SS = $(FLAT_SLOW_LIB_FILES)
FLAT_LIBS_FF = $(FLAT_FAST_LIB_FILES)

# One laypnr session for each mode and corner, because with several
# corners loaded the fast corner would see the slow delays
FLAT_SESSION := $(LAYPNR) -no_init -no_splash -threads $(FLAT_THREADS) -exit
FLAT_SHOW := grep -E '^(flat_timing|check_skew|Error)|^  '

# Settings of one session: $(1) mode, $(2) corner, $(3) constraints
flat_settings = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
  FLAT_NETLISTS="$(FLAT_ENGINE_NETLIST) $(FLAT_CLUSTER_NETLIST)" FLAT_TOP=tm_cluster FLAT_BLOCK=tm_engine \
  FLAT_SPEF=$(FLAT_CLUSTER_SPEF_$(2)) FLAT_BLOCK_SPEF=$(FLAT_ENGINE_SPEF_$(2)) FLAT_SDC=$(3) \
  FLAT_ESTIMATE=$(FLAT_ESTIMATE) FLAT_REPORTS=$(FLAT_BUILD)/flat FLAT_COMPARE="$(FLAT_COMPARE)"

FLAT_INPUTS := $(FLAT_ENGINE_NETLIST) $(FLAT_CLUSTER_NETLIST) $(sort $(foreach corner,$(FLAT_CORNERS),$(FLAT_ENGINE_SPEF_$(corner)) $(FLAT_CLUSTER_SPEF_$(corner))))

.PHONY: flat-timing skew flat-timing-fails skew-fails

# Setup and hold in every mode at both corners, with the worst paths across
# the engine boundary gathered in one table
FLAT_BOUNDARY = $(FLAT_BUILD)/flat/boundary.txt
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BUILD)/flat
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  echo "flat-timing: $(mode) at $(corner), log in $(FLAT_BUILD)/flat/$(mode)_$(corner).log"; \
	  $(call flat_settings,$(mode),$(corner),$(FLAT_ROOT)/constraints/$(FLAT_SDC_TOP)_$(mode).sdc) \
	    $(FLAT_SESSION) $(FLAT_ROOT)/scripts/flat_timing.tcl 2>&1 \
	    | tee $(FLAT_BUILD)/flat/$(mode)_$(corner).log | $(FLAT_SHOW) || status=1;)) \
	echo "mode corner check direction slack_ps endpoints startpoint endpoint" > $(FLAT_BOUNDARY); \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  grep '^flat_timing: boundary $(mode) $(corner) ' $(FLAT_BUILD)/flat/$(mode)_$(corner).log \
	    | cut -d ' ' -f 3- >> $(FLAT_BOUNDARY) || status=1;)) \
	echo "flat-timing: paths across the engine boundary, slack in ps, in $(FLAT_BOUNDARY)"; \
	awk '{ printf "  %-5s %-6s %-5s %-13s %8s %9s\n", $$1, $$2, $$3, $$4, $$5, $$6 }' $(FLAT_BOUNDARY); \
	exit $$status

# Spread of clk arrival over every sink of both levels, at both corners
skew: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BUILD)/skew
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS), \
	  echo "skew: $(corner), log in $(FLAT_BUILD)/skew/$(corner).log"; \
	  $(call flat_settings,func,$(corner),$(FLAT_ROOT)/constraints/$(FLAT_SDC_TOP)_func.sdc) \
	    $(FLAT_SESSION) $(FLAT_ROOT)/scripts/check_skew.tcl 2>&1 \
	    | tee $(FLAT_BUILD)/skew/$(corner).log | $(FLAT_SHOW) || status=1;) \
	exit $$status

# Estimated parasitics of each placed level
FLAT_ESTIMATE_RC := $(FLOW_HOME)/platforms/asap7/setRC.tcl
FLAT_ENGINE_LEF ?= $(firstword $(wildcard $(FLAT_ENGINE_BUILD)/tm_engine.lef) $(FLAT_ROOT)/build/$(FLAT_BLOCK)_views/tm_engine.lef)
$(FLAT_BUILD)/estimate/tm_engine.spef: $(FLAT_ENGINE_BUILD)/placed.def
	@mkdir -p $(@D)
	ESTIMATE_LEFS="$(FLAT_TECH_LEF) $(FLAT_SC_LEF) $(FLAT_ADDITIONAL_LEFS)" ESTIMATE_LIBS="$(FLAT_LIBS_SS)" \
	ESTIMATE_DEF=$< ESTIMATE_SDC=$(FLAT_ROOT)/constraints/$(FLAT_BLOCK)_func.sdc ESTIMATE_RC=$(FLAT_ESTIMATE_RC) ESTIMATE_SPEF=$@ \
	  $(FLAT_SESSION) $(FLAT_ROOT)/scripts/estimate_spef.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	grep '^estimate_spef:' $@.log

$(FLAT_BUILD)/estimate/tm_cluster.spef: $(FLAT_CLUSTER_BUILD)/placed.def $(FLAT_ENGINE_LEF)
	@mkdir -p $(@D)
	ESTIMATE_LEFS="$(FLAT_TECH_LEF) $(filter-out %$(FLAT_SRAM).lef,$(FLAT_SC_LEF) $(FLAT_ADDITIONAL_LEFS)) $(FLAT_ENGINE_LEF)" \
	ESTIMATE_LIBS="$(filter-out %$(FLAT_SRAM).lib,$(FLAT_LIBS_SS)) $(dir $(FLAT_ENGINE_LEF))tm_engine_slow.lib" \
	ESTIMATE_DEF=$< ESTIMATE_SDC=$(FLAT_ROOT)/constraints/$(FLAT_SDC_TOP)_func.sdc ESTIMATE_RC=$(FLAT_ESTIMATE_RC) ESTIMATE_SPEF=$@ \
	  $(FLAT_SESSION) $(FLAT_ROOT)/scripts/estimate_spef.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	grep '^estimate_spef:' $@.log

# A clock of 600 ps in a copy of the functional constraints must fail setup,
# and a copy that cuts every path through the engine pins must fail for want
# of boundary paths
FLAT_FAULT_SDC := $(FLAT_BUILD)/faults/$(FLAT_SDC_TOP)_func_600.sdc
FLAT_CUT_SDC := $(FLAT_BUILD)/faults/$(FLAT_SDC_TOP)_func_cut.sdc
flat-timing-fails: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BUILD)/faults
	sed -e 's/^create_clock -name clk -period $(FLAT_PERIOD) /create_clock -name clk -period 600 /' \
	  $(FLAT_ROOT)/constraints/$(FLAT_SDC_TOP)_func.sdc > $(FLAT_FAULT_SDC)
	grep -q -- '-period 600 ' $(FLAT_FAULT_SDC)
	@echo "flat-timing-fails: func at SS with a 600 ps clock, log in $(FLAT_BUILD)/faults/flat_timing.log"
	@if $(call flat_settings,func,SS,$(FLAT_FAULT_SDC)) FLAT_REPORTS=$(FLAT_BUILD)/faults FLAT_COMPARE= \
	    $(FLAT_SESSION) $(FLAT_ROOT)/scripts/flat_timing.tcl > $(FLAT_BUILD)/faults/flat_timing.log 2>&1; then \
	  echo "flat-timing-fails: FAIL the check passed a 600 ps clock"; exit 1; fi
	@$(FLAT_SHOW) $(FLAT_BUILD)/faults/flat_timing.log | grep -E 'FAIL|WNS'
	@grep -q '^flat_timing: FAIL setup slack' $(FLAT_BUILD)/faults/flat_timing.log
	@echo "flat-timing-fails: the check failed on the 600 ps clock, as it must"
	{ cat $(FLAT_ROOT)/constraints/$(FLAT_SDC_TOP)_func.sdc; \
	  echo 'set_false_path -through [get_pins -of_objects [get_cells -filter "ref_name == tm_engine" *]]'; } > $(FLAT_CUT_SDC)
	@echo "flat-timing-fails: func at SS with every path through the engine pins cut, log in $(FLAT_BUILD)/faults/flat_boundary.log"
	@if $(call flat_settings,func,SS,$(FLAT_CUT_SDC)) FLAT_REPORTS=$(FLAT_BUILD)/faults/cut FLAT_COMPARE= \
	    $(FLAT_SESSION) $(FLAT_ROOT)/scripts/flat_timing.tcl > $(FLAT_BUILD)/faults/flat_boundary.log 2>&1; then \
	  echo "flat-timing-fails: FAIL the check passed a boundary without paths"; exit 1; fi
	@grep '^flat_timing: FAIL no' $(FLAT_BUILD)/faults/flat_boundary.log
	@grep -q '^flat_timing: FAIL no setup path top_to_block' $(FLAT_BUILD)/faults/flat_boundary.log
	@echo "flat-timing-fails: the check failed on the cut boundary, as it must"

# A limit of 20 ps must fail on the routed trees
skew-fails: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BUILD)/faults
	@echo "skew-fails: SS with a limit of 20 ps, log in $(FLAT_BUILD)/faults/check_skew.log"
	@if SKEW_LIMIT_PS=20 $(call flat_settings,func,SS,$(FLAT_ROOT)/constraints/$(FLAT_SDC_TOP)_func.sdc) \
	    $(FLAT_SESSION) $(FLAT_ROOT)/scripts/check_skew.tcl > $(FLAT_BUILD)/faults/check_skew.log 2>&1; then \
	  echo "skew-fails: FAIL the check passed a limit of 20 ps"; exit 1; fi
	@grep -E '^check_skew: (FAIL|PASS)' $(FLAT_BUILD)/faults/check_skew.log
	@grep -q '^check_skew: FAIL SS spread' $(FLAT_BUILD)/faults/check_skew.log
	@echo "skew-fails: the check failed on a limit of 20 ps, as it must"
