# Carson-TM build

THREADS ?= 8
SIGNOFF ?= signoff
OPENROAD ?= openroad

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

LEVEL_MAKE = $(MAKE) --no-print-directory -f tools/flow.mk THREADS=$(THREADS)

.PHONY: all test bench early model synth place engine cluster check-floorplan \
  check-floorplan-fails equiv clean

all: place

# Tests run by continuous integration
test: bench place equiv early check-floorplan check-floorplan-fails
	@echo "test: all steps passed"

# Function checks of the sign-off command: lock, design, bench and mutants
bench:
	$(SIGNOFF) run signoff/cluster.toml --only lock,design,bench,mutants \
	  --out build/signoff/cluster.bench

# Protocol models, run outside continuous integration
model:
	models/run.sh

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

check-floorplan: place
	$(LEVEL_MAKE) LEVEL=engine check-floorplan
	$(LEVEL_MAKE) LEVEL=cluster check-floorplan

# Show the floorplan check failing on a placed engine with one bank turned
check-floorplan-fails: engine
	scripts/floorplan_fault.sh build/engine/placed.def build/lead/fault.def
	if $(LEVEL_MAKE) LEVEL=engine check-floorplan CHECK_DEF=build/lead/fault.def; then \
	  echo "check-floorplan-fails: FAIL the check passed a turned bank"; exit 1; fi
	@echo "check-floorplan-fails: the check failed on the turned bank, as it must"

clean:
	rm -rf build/engine build/cluster build/signoff build/lead
