# RAM model unit tests

POPPY ?= poppy

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_BUILD := $(MODEL_ROOT)/build/model_tests
FAULT_BUILD := $(MODEL_ROOT)/build/faults/models

MODEL_SIMULATOR := $(POPPY) sim --seed 1 --threads 1 --timescale 1ns/1ps

MODEL_W64 := $(MODEL_ROOT)/tb/models/fakeram_256x64.sv
MODEL_W32 := $(MODEL_ROOT)/tb/models/fakeram7_256x32.sv
TEST_W64 := $(MODEL_ROOT)/tests/sram_model_tb.sv
TEST_W32 := $(MODEL_ROOT)/tests/sram_model_w32_tb.sv

# Faulty copies of the 256x32 model: the sed edit that makes each one, and
# the first message that the unit test must print on it
MODEL_FAULTS := or_write lost_write write_through known_idle no_spoil

FAULT_EDIT_or_write := s/memory\[addr_in\] <= wd_in;/memory[addr_in] <= wd_in | memory[addr_in];/
FAULT_MESSAGE_or_write := plain write: read

FAULT_EDIT_lost_write := s/memory\[addr_in\] <= wd_in;/memory[addr_in] <= memory[addr_in];/
FAULT_MESSAGE_lost_write := read back: read

FAULT_EDIT_write_through := s/rd_out <= memory\[addr_in\];/rd_out <= we_in ? wd_in : memory[addr_in];/
FAULT_MESSAGE_write_through := read during write: read

FAULT_EDIT_known_idle := s/rd_out <= .x;/rd_out <= rd_out;/
FAULT_MESSAGE_known_idle := unknown after a cycle without ce: read

FAULT_EDIT_no_spoil := s/\$$isunknown({we_in, addr_in})/0/
FAULT_MESSAGE_no_spoil := spoiled by an unknown address: read

.PHONY: model-tests model-test-w64 model-test-w32 model-tests-fails $(addprefix model-fault-,$(MODEL_FAULTS))

model-tests: model-test-w64 model-test-w32
	@echo "model-tests: both RAM model unit tests passed"

model-test-w64:
	@mkdir -p $(MODEL_BUILD)
	@echo "model-tests: fakeram_256x64"
	cd $(MODEL_BUILD) && $(MODEL_SIMULATOR) $(MODEL_W64) $(TEST_W64) --top sram_model_tb 2>&1 | tee w64.log
	grep -q '^BENCH PASS' $(MODEL_BUILD)/w64.log

model-test-w32:
	@mkdir -p $(MODEL_BUILD)
	@echo "model-tests: fakeram7_256x32"
	cd $(MODEL_BUILD) && $(MODEL_SIMULATOR) $(MODEL_W32) $(TEST_W32) --top sram_model_w32_tb 2>&1 | tee w32.log
	grep -q '^BENCH PASS' $(MODEL_BUILD)/w32.log

model-tests-fails: $(addprefix model-fault-,$(MODEL_FAULTS))
	@echo "model-tests-fails: the 256x32 unit test failed on every faulty model, as it must"

# Each copy must differ from the model, so that an edit that no longer
# matches cannot pass as a caught fault
$(addprefix model-fault-,$(MODEL_FAULTS)): model-fault-%:
	@mkdir -p $(FAULT_BUILD)
	@echo "model-tests-fails: $*"
	sed '$(FAULT_EDIT_$*)' $(MODEL_W32) > $(FAULT_BUILD)/$*.sv
	if cmp -s $(MODEL_W32) $(FAULT_BUILD)/$*.sv; then \
	  echo "model-tests-fails: FAIL the $* edit left the model unchanged"; exit 1; fi
	cd $(FAULT_BUILD) && if $(MODEL_SIMULATOR) $*.sv $(TEST_W32) --top sram_model_w32_tb > $*.log 2>&1; then \
	  echo "model-tests-fails: FAIL the unit test passed the $* model"; exit 1; fi
	grep -q '$(FAULT_MESSAGE_$*)' $(FAULT_BUILD)/$*.log \
	  || { echo "model-tests-fails: FAIL no '$(FAULT_MESSAGE_$*)' in $(FAULT_BUILD)/$*.log"; exit 1; }
	grep -q '^BENCH FAIL' $(FAULT_BUILD)/$*.log \
	  || { echo "model-tests-fails: FAIL no BENCH FAIL in $(FAULT_BUILD)/$*.log"; exit 1; }
	@echo "model-tests-fails: $* caught ($(FAULT_MESSAGE_$*))"
