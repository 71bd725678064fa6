# Carson-TM build

CORES ?= 8
SIGNOFF ?= signoff
OPENROAD ?= openroad

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

LEVEL_MAKE = $(MAKE) --no-print-directory -f tools/flow.mk CORES=$(CORES)

# make -n still runs every recipe line that calls make, and the sign-off
# recipes run the sign-off command on those lines, so they stop at once in a
# dry run
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
DRY_RUN_STOP = if [ -n "$(DRY_RUN)" ]; then echo "$@: not run in a dry run, because it would start the sign-off command"; exit 0; fi

# Top that the own checks and the hand-off take: the top of the 1.0 GHz
# grade (release 1.3), with TOP=cluster_eco the 850 MHz top after the
# STATUS.IDLE ECO (release 1.2), with TOP=cluster the released one (1.1),
# or with TOP=cluster_w32 the top of the 32-bit memory derivative
TOP ?= cluster_1ghz

# The engine level under that top, and the top level whose placed layout
# the floorplan check reads
BLOCK = $(if $(filter cluster_1ghz,$(TOP)),engine_1ghz,$(if $(filter cluster_w32,$(TOP)),engine_w32,engine))
PLACED_TOP = $(if $(filter cluster_1ghz cluster_w32,$(TOP)),$(TOP),cluster)

# Sign-off configurations that make signoff and make release run: the
# 850 MHz engine, release 1.1's top and release 1.2's top after the ECO, the
# 1.0 GHz grade's engine and top, and the 32-bit memory derivative's engine
# and top
SIGNOFF_LEVELS = engine cluster cluster_eco engine_1ghz cluster_1ghz engine_w32 cluster_w32

.PHONY: all test bench early model synth place engine cluster engine-w32 check-floorplan \
  grade-bench engine-1ghz grade-early grade-equiv grade signoff-850 signoff-1ghz check-cells \
  w32-bench w32-early w32-equiv derivative signoff-w32 bank-lag bank-lag-fails arrival arrival-fails \
  check-floorplan-fails check-floorplan-pins-fails equiv flat-timing skew flat-timing-fails skew-fails vt-share \
  vt-share-fails ir-sum ir-sum-fails scan scan-fails power power-fails power-load-fails xcheck xcheck-fails \
  own-checks signoff release $(addprefix release-,$(SIGNOFF_LEVELS)) handoff handoff-fails check-floorplan-abstract-fails \
  dependency-cost eco-src eco-bench eco images clean model-tests model-tests-fails

all: place

# Tests run by continuous integration
test: model-tests model-tests-fails bench eco-bench place equiv early grade-bench grade-early grade-equiv \
  w32-bench w32-early w32-equiv
	$(MAKE) check-floorplan check-floorplan-fails xcheck xcheck-fails TOP=cluster_eco
	@echo "test: all steps passed"

# Function checks of the sign-off command: lock, design, bench and mutants
bench:
	$(SIGNOFF) run signoff/cluster.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/cluster.bench

# Unit tests of the RAM models, and the 256x32 test on faulty copies of
# its model under build/faults, where it must fail
MODEL_MAKE = $(MAKE) --no-print-directory -f tools/models.mk

model-tests model-tests-fails:
	$(MODEL_MAKE) $@

# Protocol models, run outside continuous integration
model:
	models/run.sh

# Cells that the engine's dependency list costs, from a second synthesis
# with the list tied off
dependency-cost:
	$(LEVEL_MAKE) LEVEL=engine dependency-cost

# STATUS.IDLE ECO: a copy of the RTL, bench and tests with the patch applied,
# the bench of its own sign-off configuration, and the ECO on the routed top
ECO_SRC = build/eco/src
ECO_MAKE = $(MAKE) --no-print-directory -f tools/flow.mk CORES=$(CORES) LEVEL=cluster_eco \
  DESIGN_JSON=$(CURDIR)/eco/design.json FUNC_SDC=$(CURDIR)/constraints/cluster_func.sdc \
  SHIFT_SDC=$(CURDIR)/constraints/cluster_shift.sdc

# The copy is replaced only when its content changes, so that a sign-off run
# reading it is never left without its files. Each call patches a folder of
# its own, so that the two halves of make signoff can call it side by side.
eco-src:
	@mkdir -p $(dir $(ECO_SRC))
	new=$$(mktemp -d $(ECO_SRC).new.XXXXXX); \
	cp -r rtl tb tests $$new/ && patch -s -p1 -F0 -N -d $$new < eco/idle.patch || { rm -rf $$new; exit 1; }; \
	if diff -r -q $$new $(ECO_SRC) > /dev/null 2>&1; then \
	  rm -rf $$new; echo "eco-src: patched copy in $(ECO_SRC) is current"; \
	else \
	  rm -rf $(ECO_SRC); mv $$new $(ECO_SRC); echo "eco-src: patched copy in $(ECO_SRC)"; \
	fi

eco-bench: eco-src
	$(SIGNOFF) run signoff/cluster_eco.toml --only lock,design,bench --out build/signoff/cluster_eco.bench

eco: eco-src
	$(LEVEL_MAKE) LEVEL=cluster final
	$(ECO_MAKE) final final-image power-sources views

# 1.0 GHz grade: the engine closed at 1.0 GHz (engine_1ghz) and the top
# with four instances of it (cluster_1ghz), both synthesized from the patched
# copy, so that STATUS.IDLE is built in. Each level has its own settings,
# constraints, design description and build folder, so that release 1.2's
# levels do not change.
ENGINE_1GHZ_MAKE = $(LEVEL_MAKE) LEVEL=engine_1ghz
CLUSTER_1GHZ_MAKE = $(LEVEL_MAKE) LEVEL=cluster_1ghz

grade-bench: eco-src
	$(SIGNOFF) run signoff/engine_1ghz.toml --only lock,design,bench --out build/signoff/engine_1ghz.bench
	$(SIGNOFF) run signoff/cluster_1ghz.toml --only lock,design,bench --out build/signoff/cluster_1ghz.bench

engine-1ghz: eco-src
	$(ENGINE_1GHZ_MAKE) place def image

grade-early: engine-1ghz
	$(SIGNOFF) run signoff/engine_1ghz.toml --early build/engine_1ghz/placed.def \
	  --out build/signoff/engine_1ghz.early

grade-equiv: engine-1ghz
	$(ENGINE_1GHZ_MAKE) equiv

# Both levels of the grade to GDS and views, without sign-off
grade: eco-src
	$(ENGINE_1GHZ_MAKE) final views final-image
	$(CLUSTER_1GHZ_MAKE) final final-image power-sources views

# 32-bit memory derivative: the engine (engine_w32) with each bank as two
# 256x32 macros and the top (cluster_w32) with four instances of it, both
# synthesized from the patched copy with TM_BANK_256X32, each level with its
# own settings, constraints, design description and build folder
ENGINE_W32_MAKE = $(LEVEL_MAKE) LEVEL=engine_w32
CLUSTER_W32_MAKE = $(LEVEL_MAKE) LEVEL=cluster_w32

w32-bench: eco-src
	$(SIGNOFF) run signoff/engine_w32.toml --only lock,design,bench --out build/signoff/engine_w32.bench
	$(SIGNOFF) run signoff/cluster_w32.toml --only lock,design,bench --out build/signoff/cluster_w32.bench

engine-w32: eco-src
	$(ENGINE_W32_MAKE) place def image

w32-early: engine-w32
	$(SIGNOFF) run signoff/engine_w32.toml --early build/engine_w32/placed.def \
	  --out build/signoff/engine_w32.early

w32-equiv: engine-w32
	$(ENGINE_W32_MAKE) equiv

# Both levels of the derivative to GDS and views, without sign-off
derivative: eco-src
	$(ENGINE_W32_MAKE) final views final-image
	$(CLUSTER_W32_MAKE) final final-image power-sources views

# Clock lag of each of the derivative engine's macros behind its bank's
# registers on the routed level, at most 25 ps at SS, and the same check
# with a limit of 0 ps, which must fail
bank-lag:
	$(ENGINE_W32_MAKE) bank-lag

bank-lag-fails:
	@mkdir -p build/faults
	if $(ENGINE_W32_MAKE) bank-lag BANK_LAG_LIMIT=0 > build/faults/bank_lag.log 2>&1; then \
	  echo "bank-lag-fails: FAIL the check passed a limit of 0 ps"; exit 1; fi
	grep -q '^bank_clock_lag: FAIL .* lags its registers by' build/faults/bank_lag.log
	@echo "bank-lag-fails: the check failed on a limit of 0 ps, as it must"

# Mean clock arrival at the derivative top's clk registers, which places the
# reference pin of the port budgets, against release 1.2's top after the ECO
# (469.47, 331.98 and 253.14 ps after the clk pin at SS, TT and FF, run P6),
# within 25 ps, both from the logs of the hand-off constraints, and the same
# check against a reference 60 ps later, which must fail
ARRIVAL_REFERENCE = 469.47 331.98 253.14
ARRIVAL_CHECK = python3 scripts/check_arrival.py build/cluster_w32/standalone/func.log

arrival: handoff
	$(ARRIVAL_CHECK) --reference $(ARRIVAL_REFERENCE)

arrival-fails: handoff
	@mkdir -p build/faults
	if $(ARRIVAL_CHECK) --reference $$(echo $(ARRIVAL_REFERENCE) | awk '{ print $$1 + 60, $$2 + 60, $$3 + 60 }') \
	    > build/faults/arrival.log; then \
	  echo "arrival-fails: FAIL the check passed a reference 60 ps later"; exit 1; fi
	grep -q '^check_arrival: FAIL 3 corners' build/faults/arrival.log
	@echo "arrival-fails: the check failed on a reference 60 ps later, as it must"

# Levels through synthesis and global placement
synth:
	$(LEVEL_MAKE) LEVEL=engine synth
	$(LEVEL_MAKE) LEVEL=cluster synth

place: engine cluster

engine:
	$(LEVEL_MAKE) LEVEL=engine place def image

cluster: engine
	$(LEVEL_MAKE) LEVEL=cluster place def image

# Constraints and taps of each level before routing
early: place
	$(SIGNOFF) run signoff/engine.toml --early build/engine/placed.def \
	  --out build/signoff/engine.early
	$(SIGNOFF) run signoff/cluster.toml --early build/cluster/placed.def \
	  --out build/signoff/cluster.early

# Equivalence of the placed engine netlist with the RTL
equiv: engine
	$(LEVEL_MAKE) LEVEL=engine equiv

# Floorplan and scan targets of the placed levels
FLOORPLAN_CHECK = $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The 32-bit memory derivative's engine and top must keep the pins of
# release 1.2's, so its check also needs release 1.2's placed levels
check-floorplan: $(if $(filter cluster_1ghz,$(TOP)),eco-src,$(if $(filter cluster_w32,$(TOP)),eco-src) place)
	$(LEVEL_MAKE) LEVEL=$(BLOCK) check-floorplan
	$(LEVEL_MAKE) LEVEL=$(PLACED_TOP) check-floorplan

# Show the floorplan check failing on a placed engine with one bank turned,
# in the 32-bit memory derivative one half of a bank
FLOORPLAN_FAULT = build/faults/fault$(TOP_FAULT)

check-floorplan-fails: $(if $(filter cluster_1ghz,$(TOP)),engine-1ghz,$(if $(filter cluster_w32,$(TOP)),engine-w32 place,engine))
	scripts/floorplan_fault.sh build/$(BLOCK)/placed.def $(FLOORPLAN_FAULT).def
	if $(LEVEL_MAKE) LEVEL=$(BLOCK) check-floorplan CHECK_DEF=$(FLOORPLAN_FAULT).def | tee $(FLOORPLAN_FAULT).log; then \
	  echo "check-floorplan-fails: FAIL the check passed a turned bank"; exit 1; fi
	grep -q 'FAIL .* is R0, expected MY' $(FLOORPLAN_FAULT).log
	@echo "check-floorplan-fails: the check failed on the turned bank, as it must"

# Show the derivative's pin check failing on a copy of its placed engine
# with req_valid one M4 track (48 nm) north, which keeps the pin order
PINS_FAULT = build/faults/moved_pin_w32

check-floorplan-pins-fails: engine-w32 place
	scripts/floorplan_fault.sh --move-pin build/engine_w32/placed.def $(PINS_FAULT).def req_valid 48
	if $(LEVEL_MAKE) LEVEL=engine_w32 check-floorplan CHECK_DEF=$(PINS_FAULT).def | tee $(PINS_FAULT).log; then \
	  echo "check-floorplan-pins-fails: FAIL the check passed a moved pin"; exit 1; fi
	grep -q 'FAIL DEF pin req_valid is' $(PINS_FAULT).log
	@echo "check-floorplan-pins-fails: the check failed on the moved pin, as it must"

# Show the floorplan check failing on the built engine abstract with clk and
# rst_n swapped. It needs the engine's views (make handoff or make signoff).
ABSTRACT_FAULT = build/faults/swapped$(TOP_FAULT)
TOP_FAULT = $(if $(filter cluster_1ghz,$(TOP)),_1ghz,$(if $(filter cluster_w32,$(TOP)),_w32))

check-floorplan-abstract-fails:
	scripts/floorplan_fault.sh --swap-pins build/$(BLOCK)/tm_engine.lef $(ABSTRACT_FAULT).lef clk rst_n
	if $(LEVEL_MAKE) LEVEL=$(BLOCK) check-floorplan CHECK_ABSTRACT=$(ABSTRACT_FAULT).lef \
	    | tee $(ABSTRACT_FAULT).log; then \
	  echo "check-floorplan-abstract-fails: FAIL the check passed swapped pins"; exit 1; fi
	grep -q 'FAIL abstract pin order' $(ABSTRACT_FAULT).log
	@echo "check-floorplan-abstract-fails: the check failed on the swapped pins, as it must"

# Flat timing and skew across both levels, from the routed levels
FLAT_MAKE = $(MAKE) --no-print-directory -f tools/flat_checks.mk FLAT_THREADS=$(CORES) TOP=$(TOP)

flat-timing skew flat-timing-fails skew-fails:
	$(FLAT_MAKE) $@

# SLVT share per level and flat
VT_SHARE = python3 scripts/check_vt_share.py --block build/$(BLOCK)/final.def --top build/$(TOP)/final.def

vt-share:
	$(VT_SHARE)

# The 32-bit memory derivative keeps SLVT out of its repairs, which leaves
# its flat share under 1%, so its run that must fail takes a limit of 0.1%
VT_SHARE_FAULT_LIMIT = $(if $(filter cluster_w32,$(TOP)),0.1,1)

vt-share-fails:
	@mkdir -p build/flat_checks
	if $(VT_SHARE) --limit $(VT_SHARE_FAULT_LIMIT) | tee build/flat_checks/vt_share_fails$(TOP_FAULT).log; then \
	  echo "vt-share-fails: FAIL the check passed a limit of $(VT_SHARE_FAULT_LIMIT)%"; exit 1; fi
	grep -q '^check_vt_share: FAIL flat SLVT' build/flat_checks/vt_share_fails$(TOP_FAULT).log

# Sum of both levels' static drop per rail, from the two sign-off runs
IR_SUM = python3 scripts/check_ir_sum.py --block build/signoff/$(BLOCK)/report.json \
  --top build/signoff/$(TOP)/report.json

ir-sum:
	$(IR_SUM) --block-layout build/$(BLOCK)/final.def --top-layout build/$(TOP)/final.def

ir-sum-fails:
	@mkdir -p build/flat_checks
	if $(IR_SUM) --limit 0.01 | tee build/flat_checks/ir_sum_fails$(TOP_FAULT).log; then \
	  echo "ir-sum-fails: FAIL the check passed a limit of 0.01%"; exit 1; fi
	grep -q '^check_ir_sum: FAIL over' build/flat_checks/ir_sum_fails$(TOP_FAULT).log

# Scan shift through every chain, and idle power against the workload's
CHECK_MAKE = $(MAKE) --no-print-directory -f tools/checks.mk TOP=$(TOP)

scan scan-fails power power-fails power-load-fails xcheck xcheck-fails: $(if $(filter cluster_eco cluster_1ghz cluster_w32,$(TOP)),eco-src)
	$(CHECK_MAKE) $@

# Own checks of the targets that sign-off does not measure
own-checks:
	$(MAKE) -k check-floorplan flat-timing skew vt-share ir-sum scan power xcheck handoff \
	  check-floorplan-fails check-floorplan-abstract-fails flat-timing-fails skew-fails \
	  vt-share-fails ir-sum-fails scan-fails power-fails power-load-fails xcheck-fails handoff-fails \
	  $(if $(filter cluster_w32,$(TOP)),check-floorplan-pins-fails bank-lag bank-lag-fails arrival arrival-fails)

# Every level from the RTL to GDS, the sign-off command at each level, the
# STATUS.IDLE ECO on the routed top with its own sign-off configuration, the
# own checks on the top after the ECO, the 1.0 GHz grade's two levels, their
# sign-off and the own checks on the grade's top, and the same for the 32-bit
# memory derivative. Release 1.2's levels run in one half and the grade's and
# the derivative's, one after the other, in the other, each half on CORES
# threads. Outside continuous integration; a failure is the next work.
signoff: eco-src check-cells
	@$(DRY_RUN_STOP); \
	failed=""; \
	( $(MAKE) signoff-850 2>&1 | sed -u 's/^/[850 MHz] /' ) & first=$$!; \
	( status=0; $(MAKE) signoff-1ghz 2>&1 | sed -u 's/^/[1.0 GHz] /' || status=1; \
	  $(MAKE) signoff-w32 2>&1 | sed -u 's/^/[32-bit] /' || status=1; exit $$status ) & second=$$!; \
	wait $$first || failed="$$failed signoff-850"; \
	wait $$second || failed="$$failed signoff-1ghz-or-w32"; \
	for level in $(SIGNOFF_LEVELS); do \
	  verdict=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" \
	    build/signoff/$$level/report.json 2>/dev/null || echo missing); \
	  echo "signoff: $$level verdict $$verdict"; \
	  [ "$$verdict" = PASS ] || failed="$$failed $$level-$$verdict"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: every configuration SIGNOFF PASS and every own check passed"

# The parts of make signoff, which share only the patched copy and the cell
# models, each line marked with its part: release 1.2's three
# configurations, the 1.0 GHz grade's two and the derivative's two
signoff-850:
	@$(DRY_RUN_STOP); \
	failed=""; \
	$(LEVEL_MAKE) LEVEL=engine final views final-image || failed="$$failed engine-layout"; \
	$(SIGNOFF) run signoff/engine.toml --out build/signoff/engine -j $(CORES) || failed="$$failed engine-signoff"; \
	$(LEVEL_MAKE) LEVEL=cluster final final-image power-sources views || failed="$$failed cluster-layout"; \
	$(SIGNOFF) run signoff/cluster.toml --out build/signoff/cluster -j $(CORES) || failed="$$failed cluster-signoff"; \
	{ $(MAKE) eco-src && $(ECO_MAKE) final final-image power-sources views; } || failed="$$failed eco-layout"; \
	$(SIGNOFF) run signoff/cluster_eco.toml --out build/signoff/cluster_eco -j $(CORES) || failed="$$failed eco-signoff"; \
	$(MAKE) own-checks TOP=cluster_eco || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff-850: not signed off:$$failed"; exit 1; fi; \
	echo "signoff-850: release 1.2's levels built, signed off and checked"

signoff-1ghz:
	@$(DRY_RUN_STOP); \
	failed=""; \
	{ $(MAKE) eco-src && $(ENGINE_1GHZ_MAKE) final views final-image; } || failed="$$failed engine_1ghz-layout"; \
	$(SIGNOFF) run signoff/engine_1ghz.toml --out build/signoff/engine_1ghz -j $(CORES) || failed="$$failed engine_1ghz-signoff"; \
	$(CLUSTER_1GHZ_MAKE) final final-image power-sources views || failed="$$failed cluster_1ghz-layout"; \
	$(SIGNOFF) run signoff/cluster_1ghz.toml --out build/signoff/cluster_1ghz -j $(CORES) || failed="$$failed cluster_1ghz-signoff"; \
	$(MAKE) own-checks TOP=cluster_1ghz || failed="$$failed own-checks-1ghz"; \
	if [ -n "$$failed" ]; then echo "signoff-1ghz: not signed off:$$failed"; exit 1; fi; \
	echo "signoff-1ghz: the grade's levels built, signed off and checked"

signoff-w32:
	@$(DRY_RUN_STOP); \
	failed=""; \
	{ $(MAKE) eco-src && $(ENGINE_W32_MAKE) final views final-image; } || failed="$$failed engine_w32-layout"; \
	$(SIGNOFF) run signoff/engine_w32.toml --out build/signoff/engine_w32 -j $(CORES) || failed="$$failed engine_w32-signoff"; \
	$(CLUSTER_W32_MAKE) final final-image power-sources views || failed="$$failed cluster_w32-layout"; \
	$(SIGNOFF) run signoff/cluster_w32.toml --out build/signoff/cluster_w32 -j $(CORES) || failed="$$failed cluster_w32-signoff"; \
	$(MAKE) own-checks TOP=cluster_w32 || failed="$$failed own-checks-w32"; \
	if [ -n "$$failed" ]; then echo "signoff-w32: not signed off:$$failed"; exit 1; fi; \
	echo "signoff-w32: the derivative's levels built, signed off and checked"

# Cell models of the scan and power checks, built once ahead of both halves
check-cells:
	$(CHECK_MAKE) $(CURDIR)/build/check_cells/cells.v

# The sign-off command's release bars on the levels that make signoff built:
# nothing may be open. Each configuration keeps its own report folder, and
# release-NAME runs one of them, so that make -j can run them side by side.
release: $(addprefix release-,$(SIGNOFF_LEVELS))
	@echo "release: every configuration passed the release bars"

$(addprefix release-,$(SIGNOFF_LEVELS)): release-%:
	$(SIGNOFF) run signoff/$*.toml --release --out build/signoff/$*.release -j $(CORES)

# Hand-off views of the engine and the top, built by the same stages as in
# sign-off and collected under build/handoff/RELEASE: release 1.4 takes the
# 1.0 GHz grade's engine and top, RELEASE=1.5 the 32-bit memory derivative's
# engine and top, RELEASE=1.2 the 850 MHz engine and the top after the
# STATUS.IDLE ECO, and RELEASE=1.1 the released top without it. Release
# 1.3's grade is built from its own commit, 6a0f391, because release 1.4
# changed the grade's layout settings. After make signoff it only writes the
# constraints and collects.
RELEASE ?= $(if $(filter cluster,$(TOP)),1.1,$(if $(filter cluster_eco,$(TOP)),1.2,$(if $(filter cluster_w32,$(TOP)),1.5,1.4)))
HANDOFF_TOP = $(if $(filter 1.1,$(RELEASE)),cluster,$(if $(filter 1.2,$(RELEASE)),cluster_eco,$(if $(filter 1.5,$(RELEASE)),cluster_w32,cluster_1ghz)))
HANDOFF_BLOCK = $(if $(filter 1.4,$(RELEASE)),engine_1ghz,$(if $(filter 1.5,$(RELEASE)),engine_w32,engine))
HANDOFF = build/handoff/$(RELEASE)
HANDOFF_CHECK = python3 scripts/check_handoff.py

# The hand-off constraints are copies of each mode's in which every reference
# pin that the sign-off helper picks is written in, as resolved on the routed
# level with the three corners of its views loaded, because an integrator has
# no helper. The level's files are read from its flow settings when the recipe
# runs, after the views exist.
HANDOFF_SDC = $(OPENROAD) -no_init -no_splash -threads $(CORES) -exit scripts/handoff_sdc.tcl
# $(1) is the level's build folder and $(2) the level's name in its views
# and constraints.
handoff_setting = $$(sed -n 's/^CONFIG_$(2) := //p' build/$(1)/config.mk)
handoff_sdc = mkdir -p build/$(1)/standalone; \
	for mode in func shift; do \
	  echo "handoff: $(1) $$mode constraints, log in build/$(1)/standalone/$$mode.log"; \
	  HANDOFF_LEFS="$(call handoff_setting,$(1),TECH_LEF) $(call handoff_setting,$(1),SC_LEF) $(call handoff_setting,$(1),ADDITIONAL_LEFS)" \
	  HANDOFF_CORNERS="slow typical fast" \
	  HANDOFF_LIBS_slow="$(call handoff_setting,$(1),SLOW_LIB_FILES)" \
	  HANDOFF_LIBS_typical="$(call handoff_setting,$(1),TYPICAL_LIB_FILES)" \
	  HANDOFF_LIBS_fast="$(call handoff_setting,$(1),FAST_LIB_FILES)" \
	  HANDOFF_SPEF_slow=build/$(1)/tm_$(2)_slow.spef HANDOFF_SPEF_typical=build/$(1)/tm_$(2)_typical.spef \
	  HANDOFF_SPEF_fast=build/$(1)/tm_$(2)_fast.spef HANDOFF_DEF=build/$(1)/final.def \
	  HANDOFF_SDC=constraints/$(if $(filter %_1ghz %_w32,$(1)),$(1),$(2))_$$mode.sdc HANDOFF_OUT=build/$(1)/standalone/tm_$(2)_$$mode.sdc \
	    $(HANDOFF_SDC) 2>&1 | tee build/$(1)/standalone/$$mode.log | grep -E '^(handoff_sdc|Error)' || exit 1; \
	done

handoff: $(if $(filter cluster_eco cluster_1ghz cluster_w32,$(HANDOFF_TOP)),eco-src)
	@case "$(RELEASE)" in 1.1|1.2|1.4|1.5) ;; \
	  1.3) echo "handoff: FAIL release 1.3 is built from its own commit, 6a0f391"; exit 1 ;; \
	  *) echo "handoff: FAIL no release $(RELEASE) here; give 1.5, 1.4, 1.2 or 1.1"; exit 1 ;; esac
	$(LEVEL_MAKE) LEVEL=$(HANDOFF_BLOCK) final views
	$(LEVEL_MAKE) LEVEL=$(patsubst cluster_eco,cluster,$(HANDOFF_TOP)) final views
	$(if $(filter cluster_eco,$(HANDOFF_TOP)),$(ECO_MAKE) final views)
	@$(call handoff_sdc,$(HANDOFF_BLOCK),engine)
	@$(call handoff_sdc,$(HANDOFF_TOP),cluster)
	$(HANDOFF_CHECK) $(HANDOFF) --collect-from build --top $(HANDOFF_TOP) --block $(HANDOFF_BLOCK)
	@echo "handoff: release $(RELEASE) in $(HANDOFF)"

# Show the hand-off check failing on a linked copy of the set with one
# parasitics file missing, one timing view empty and one mode's constraints
# taken from constraints/, where the helper still resolves the reference pin
HANDOFF_FAULT = build/faults/handoff$(TOP_FAULT)

handoff-fails: handoff
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	cp -rs $(abspath $(HANDOFF))/. $(HANDOFF_FAULT)/
	rm $(HANDOFF_FAULT)/cluster/tm_cluster_typical.spef $(HANDOFF_FAULT)/engine/tm_engine_fast.lib \
	  $(HANDOFF_FAULT)/engine/tm_engine_func.sdc
	touch $(HANDOFF_FAULT)/engine/tm_engine_fast.lib
	cp constraints/$(HANDOFF_BLOCK)_func.sdc $(HANDOFF_FAULT)/engine/tm_engine_func.sdc
	if $(HANDOFF_CHECK) $(HANDOFF_FAULT) | tee $(HANDOFF_FAULT).log; then \
	  echo "handoff-fails: FAIL the check passed an incomplete set"; exit 1; fi
	grep -q '^check_handoff: FAIL missing cluster/tm_cluster_typical.spef' $(HANDOFF_FAULT).log
	grep -q '^check_handoff: FAIL empty engine/tm_engine_fast.lib' $(HANDOFF_FAULT).log
	grep -q '^check_handoff: FAIL engine/tm_engine_func.sdc needs the sign-off helper' $(HANDOFF_FAULT).log
	@echo "handoff-fails: the check failed on the missing parasitics, the empty timing view and the unresolved constraints, as it must"

# Pictures in doc/images, from the routed levels of make signoff: the engine,
# the top after the STATUS.IDLE ECO, the ECO's new cells in the spine, and
# the 1.0 GHz grade's engine and top.
# The highlight needs the layout viewer's window, drawn off screen, which
# returns no exit status, so its log is read instead.
IMAGE_LEFS = $(call handoff_setting,$(1),TECH_LEF) $(call handoff_setting,$(1),SC_LEF) $(call handoff_setting,$(1),ADDITIONAL_LEFS)
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit

images:
	$(LEVEL_MAKE) LEVEL=engine final
	$(LEVEL_MAKE) LEVEL=cluster final
	$(MAKE) eco
	LEFS="$(call IMAGE_LEFS,engine)" DEF=build/engine/final.def IMAGE=doc/images/engine_final.png IMAGE_WIDTH=300 \
	  $(IMAGE_RUN) scripts/readme_image.tcl
	LEFS="$(call IMAGE_LEFS,cluster_eco)" DEF=build/cluster_eco/final.def IMAGE=doc/images/cluster_final.png IMAGE_WIDTH=400 \
	  $(IMAGE_RUN) scripts/readme_image.tcl
	mkdir -p build/images
	LEFS="$(call IMAGE_LEFS,cluster_eco)" DEF=build/cluster_eco/final.def RELEASE_DEF=build/cluster/final.def \
	  IMAGE=doc/images/eco_cells.png IMAGE_WIDTH=600 $(IMAGE_RUN) -gui scripts/eco_image.tcl 2>&1 \
	  | tee build/images/eco_cells.log | grep '^eco_image'
	grep -q '^eco_image: wrote' build/images/eco_cells.log
	$(MAKE) grade
	LEFS="$(call IMAGE_LEFS,engine_1ghz)" DEF=build/engine_1ghz/final.def IMAGE=doc/images/engine_1ghz_final.png \
	  IMAGE_WIDTH=300 $(IMAGE_RUN) scripts/readme_image.tcl
	LEFS="$(call IMAGE_LEFS,cluster_1ghz)" DEF=build/cluster_1ghz/final.def IMAGE=doc/images/cluster_1ghz_final.png \
	  IMAGE_WIDTH=400 $(IMAGE_RUN) scripts/readme_image.tcl
	$(MAKE) engine-w32 derivative
	LEFS="$(call IMAGE_LEFS,engine_w32)" DEF=build/engine_w32/placed.def IMAGE=doc/images/engine_w32_floorplan.png \
	  IMAGE_WIDTH=600 $(IMAGE_RUN) scripts/readme_image.tcl
	LEFS="$(call IMAGE_LEFS,engine_w32)" DEF=build/engine_w32/final.def IMAGE=doc/images/engine_w32_final.png \
	  IMAGE_WIDTH=300 $(IMAGE_RUN) scripts/readme_image.tcl
	LEFS="$(call IMAGE_LEFS,cluster_w32)" DEF=build/cluster_w32/final.def IMAGE=doc/images/cluster_w32_final.png \
	  IMAGE_WIDTH=400 $(IMAGE_RUN) scripts/readme_image.tcl

clean:
	rm -rf build/engine build/cluster build/cluster_eco build/engine_1ghz build/cluster_1ghz build/engine_w32 \
	  build/cluster_w32 build/eco build/signoff \
	  build/faults build/handoff build/images build/model_tests
