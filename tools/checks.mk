# Scan shift and idle power checks

CHECK_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
POPPY ?= poppy
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECK_BUILD := $(CHECK_ROOT)/build

# The top is the released one, with TOP=cluster_eco the top after the
# functional ECO, with TOP=cluster_1ghz the 1.0 GHz grade's top, which holds
# the grade's engine and runs at its period, or with TOP=cluster_w32 the
# 32-bit memory derivative's top, whose engines hold 256x32 macros. The last
# three take the patched RTL and tests, and each has folders of its own.
TOP ?= cluster
TOP_SUFFIX := $(if $(filter-out cluster,$(TOP)),_$(TOP))
ifeq ($(TOP),cluster)
CHECK_DESIGN ?= $(CHECK_ROOT)/design.json
CHECK_TESTS ?= $(CHECK_ROOT)/tests
else ifneq ($(filter cluster_1ghz cluster_w32,$(TOP)),)
CHECK_DESIGN ?= $(CHECK_ROOT)/designs/$(TOP).json
CHECK_TESTS ?= $(CHECK_BUILD)/eco/src/tests
else
CHECK_DESIGN ?= $(CHECK_ROOT)/eco/design.json
CHECK_TESTS ?= $(CHECK_BUILD)/eco/src/tests
endif
ifeq ($(TOP),cluster_1ghz)
BLOCK := engine_1ghz
TOP_SDC := $(CHECK_ROOT)/constraints/cluster_1ghz_func.sdc
POWER_PERIOD_NS := 1.000
POWER_WORKLOAD_MOST := 19.80
else ifeq ($(TOP),cluster_w32)
BLOCK := engine_w32
TOP_SDC := $(CHECK_ROOT)/constraints/cluster_w32_func.sdc
POWER_PERIOD_NS :=
POWER_WORKLOAD_MOST :=
else
BLOCK := engine
TOP_SDC := $(CHECK_ROOT)/constraints/cluster_func.sdc
POWER_PERIOD_NS :=
POWER_WORKLOAD_MOST :=
endif

# Routed netlists and their parasitics, or the placed netlists with
# CHECK_STAGE=placed, which have neither clock trees nor parasitics
CHECK_STAGE ?= final
SCAN_BUILD := $(CHECK_BUILD)/scan/$(CHECK_STAGE)$(TOP_SUFFIX)
POWER_BUILD := $(CHECK_BUILD)/power/$(CHECK_STAGE)$(TOP_SUFFIX)
ifeq ($(CHECK_STAGE),placed)
ENGINE_NETLIST ?= $(CHECK_BUILD)/$(BLOCK)/placed.v
CLUSTER_NETLIST ?= $(CHECK_BUILD)/$(TOP)/placed.v
ENGINE_SPEF ?=
CLUSTER_SPEF ?=
POWER_TREES ?= 0
else
ENGINE_NETLIST ?= $(CHECK_BUILD)/$(BLOCK)/orfs/results/asap7/$(BLOCK)/base/6_final.v
CLUSTER_NETLIST ?= $(CHECK_BUILD)/$(TOP)/orfs/results/asap7/cluster/base/6_final.v
ENGINE_SPEF ?= $(CHECK_BUILD)/$(BLOCK)/orfs/results/asap7/$(BLOCK)/base/6_final.spef
CLUSTER_SPEF ?= $(CHECK_BUILD)/$(TOP)/orfs/results/asap7/cluster/base/6_final.spef
POWER_TREES ?= 1
endif

.PHONY: checks scan scan-engine scan-cluster scan-fails power power-fails power-load-fails

checks: scan scan-fails power power-fails

# Slow-corner Liberty of the three Vt flavours, and the SRAM's, with its
# simulation model
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(firstword $(sort $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
SRAM := $(if $(filter cluster_w32,$(TOP)),fakeram7_256x32,fakeram_256x64)
SRAM_LIB := $(NLDM)/$(SRAM).lib
SRAM_MODEL := $(CHECK_ROOT)/tb/models/$(SRAM).sv

# Cell models without delays, written from the Liberty. Clock gates get
# none, so tests/scan/clock_gate_cells.sv models them.
CELL_MODELS := $(CHECK_BUILD)/check_cells/cells.v
$(CELL_MODELS): $(CELL_LIBS) $(CHECK_ROOT)/tools/checks.mk
	@mkdir -p $(@D)
	@if [ $(words $(CELL_LIBS)) -ne 15 ]; then echo "checks: FAIL found $(words $(CELL_LIBS)) of 15 Liberty files in $(NLDM)"; exit 1; fi
	$(GATESYN) models $(addprefix --lib ,$(CELL_LIBS)) -o $@.new 2>&1 | tee $(@D)/models.log
	mv $@.new $@

# Four-state from an unknown start for the scan chains; a random two-state
# start for the power runs, whose activity must not count unknown values
SCAN_SIMULATOR := $(POPPY) sim --seed 1 --threads $(CHECK_THREADS) --timescale 1ns/1ps
POWER_SIMULATOR := $(POPPY) sim --seed 1 --threads $(CHECK_THREADS) --timescale 1ns/1ps \
  --two-state=random:1 --two-state-module tm_cluster
POWER_ANALYZER := $(LAYPNR) -exit

SCAN_RUN = SIMULATOR="$(SCAN_SIMULATOR)" CELL_MODELS=$(CELL_MODELS) SRAM_MODEL=$(SRAM_MODEL) \
  $(CHECK_ROOT)/tests/scan/run_scan.sh
POWER_RUN = SIMULATOR="$(POWER_SIMULATOR)" ANALYZER="$(POWER_ANALYZER)" CELL_MODELS=$(CELL_MODELS) SRAM_MODEL=$(SRAM_MODEL) \
  ENGINE_NETLIST=$(ENGINE_NETLIST) CLUSTER_NETLIST=$(CLUSTER_NETLIST) \
  ENGINE_SPEF=$(ENGINE_SPEF) CLUSTER_SPEF=$(CLUSTER_SPEF) POWER_TREES=$(POWER_TREES) \
  POWER_LIBS="$(CELL_LIBS) $(SRAM_LIB)" POWER_SDC=$(TOP_SDC) POWER_PERIOD_NS=$(POWER_PERIOD_NS) \
  POWER_WORKLOAD_MOST=$(POWER_WORKLOAD_MOST) \
  $(CHECK_ROOT)/tests/power/run_power.sh

scan: scan-engine scan-cluster

# Scan shift through the engine alone, and through the top with the
# engine netlist linked into its four copies
scan-engine: $(CELL_MODELS)
	$(SCAN_RUN) engine $(SCAN_BUILD)/engine $(ENGINE_NETLIST)

scan-cluster: $(CELL_MODELS)
	$(SCAN_RUN) cluster $(SCAN_BUILD)/cluster $(ENGINE_NETLIST) $(CLUSTER_NETLIST)

# A copy of the engine netlist with one SI pin moved to its D net must fail
scan-fails: $(CELL_MODELS)
	@mkdir -p $(SCAN_BUILD)/broken
	python3 $(CHECK_ROOT)/scripts/scan_break.py $(ENGINE_NETLIST) $(SCAN_BUILD)/broken/engine.v
	$(SCAN_RUN) --expect-fail engine $(SCAN_BUILD)/broken $(SCAN_BUILD)/broken/engine.v

# Idle standard-cell power against the workload's, at the slow corner
power: $(CELL_MODELS)
	$(POWER_RUN) $(POWER_BUILD)/share

# An idle run with every clock gate held open must fail, against the
# workload power of the run above
power-fails: $(CELL_MODELS) $(POWER_BUILD)/share/workload.power
	IDLE_PLUSARGS=+gates_open WORKLOAD_REPORT=$(POWER_BUILD)/share/workload.power \
	  $(POWER_RUN) --expect-fail $(POWER_BUILD)/gates_open

# The same two reports against a full-load bound a tenth under their
# workload power must fail
power-load-fails: $(POWER_BUILD)/share/workload.power
	most=$$(awk '$$1 == "FIGURE" && $$2 == "workload_cell_power_mw" {printf "%.3f", $$3 * 0.9}' $(POWER_BUILD)/share/share.log); \
	[ -n "$$most" ] || { echo "power-load-fails: FAIL no workload power in $(POWER_BUILD)/share/share.log"; exit 1; }; \
	if python3 $(CHECK_ROOT)/scripts/power_share.py --workload $(POWER_BUILD)/share/workload.power \
	    --idle $(POWER_BUILD)/share/idle.power --limit 0.15 --most-workload $$most > $(POWER_BUILD)/load_fails.log 2>&1; then \
	  echo "power-load-fails: FAIL a bound of $$most mW passed"; exit 1; \
	fi; \
	grep -q "^power_share: FAIL workload standard-cell power" $(POWER_BUILD)/load_fails.log \
	  || { echo "power-load-fails: FAIL the check stopped before it judged the full load"; exit 1; }; \
	echo "power-load-fails: a bound of $$most mW failed, as it must"

$(POWER_BUILD)/share/workload.power:
	@echo "checks: FAIL run 'power' first, for the workload's power"; exit 1

# Four-state reset check of the RTL: no control output of the cluster may be
# unknown once reset has acted, from an unknown start. The RTL is read with
# the defines that its design description sets.
XCHECK_BUILD := $(CHECK_BUILD)/xcheck$(TOP_SUFFIX)
XCHECK_RTL := $(foreach file,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_DESIGN)),$(sort $(wildcard $(CHECK_ROOT)/$(file))))
XCHECK_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(CHECK_DESIGN))
XCHECK_FILES := $(addprefix +define+,$(XCHECK_DEFINES)) $(XCHECK_RTL) $(CHECK_ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv \
  $(SRAM_MODEL) $(CHECK_TESTS)/xcheck/xcheck_cluster.sv
XCHECK_SIMULATOR := $(POPPY) sim --seed 1 --threads $(CHECK_THREADS) --timescale 1ns/1ps

.PHONY: xcheck xcheck-fails
xcheck:
	@mkdir -p $(XCHECK_BUILD)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_BUILD)/files.f
	cd $(XCHECK_BUILD) && $(XCHECK_SIMULATOR) -f files.f --top xcheck_cluster 2>&1 | tee xcheck.log

# The same check with reset never applied must fail
xcheck-fails:
	@mkdir -p $(XCHECK_BUILD)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_BUILD)/files.f
	cd $(XCHECK_BUILD) && if $(XCHECK_SIMULATOR) -f files.f --top xcheck_cluster +no_reset > xcheck_fails.log 2>&1; then \
	  echo "xcheck-fails: FAIL the check passed without a reset"; exit 1; fi
	@echo "xcheck-fails: the check failed without a reset, as it must"
