# Engine partition: cost of the dependency list

# Synthesize the engine again with the dependency list tied off (no shared
# node counted at allocation, no decrement when an elder issues), so that
# synthesis removes the node compares, the count and the waits_on registers,
# and compare cells, registers and area with the level's own netlist
DEPENDENCY_COST := $(BUILD)/dependency_cost
DEPENDENCY_RTL := $(foreach file,$(RTL),$(DEPENDENCY_COST)/rtl/$(notdir $(file)))

.PHONY: dependency-cost
dependency-cost: $(DEPENDENCY_COST)/report.txt

$(DEPENDENCY_COST)/report.txt: $(NETLIST) $(RTL) $(FUNC_SDC) $(ROOT)/tools/synth.tcl $(ROOT)/tools/engine.mk
	rm -rf $(DEPENDENCY_COST)
	mkdir -p $(DEPENDENCY_COST)/rtl
	cp $(RTL) $(DEPENDENCY_COST)/rtl/
	sed -i -e "s/4'(shares\[c\])/4'd0/" -e "s/- 4'(|(waits_on\[c\] & e3_context))/- 4'd0/" \
	  $(DEPENDENCY_COST)/rtl/tm_engine_contexts.sv
	@changed=$$(diff $(ROOT)/rtl/tm_engine_contexts.sv $(DEPENDENCY_COST)/rtl/tm_engine_contexts.sv | grep -c '^>' || true); \
	if [ "$$changed" != 2 ]; then echo "dependency-cost: FAIL the dependency list was not tied off in tm_engine_contexts.sv"; exit 1; fi
	SYNTH_TOP=$(CONFIG_DESIGN_NAME) \
	SYNTH_SOURCES="$(DEPENDENCY_RTL)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES)" \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(CONFIG_SLOW_LIB_FILES)" \
	SYNTH_LEFS="$(LEFS)" \
	SYNTH_DONT_USE="$(CONFIG_LEVEL_DONT_USE_CELLS) SDF*" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_THREADS=$(CORES) \
	SYNTH_STAGES=$(DEPENDENCY_COST)/stages \
	SYNTH_REPORTS=$(DEPENDENCY_COST)/reports \
	SYNTH_NETLIST=$(DEPENDENCY_COST)/tm_engine.v \
	$(GATESYN) $(ROOT)/tools/synth.tcl > $(DEPENDENCY_COST)/synth.log 2>&1
	@for name in cells registers area; do \
	  with=$$(awk -v key=$$name '$$1 == key {print $$2}' $(BUILD)/synth/reports/results.txt); \
	  without=$$(awk -v key=$$name '$$1 == key {print $$2}' $(DEPENDENCY_COST)/reports/results.txt); \
	  if [ -z "$$with" ] || [ -z "$$without" ]; then echo "dependency-cost: FAIL no $$name in the synthesis results"; exit 1; fi; \
	  python3 -c "import sys; a, b = float(sys.argv[2]), float(sys.argv[3]); print(f'dependency-cost: {sys.argv[1]} {a:g} with the list, {b:g} without, {a - b:g} for the list')" $$name $$with $$without; \
	done | tee $@.new
	@echo "dependency-cost: waits_on registers in the netlist: $$(grep -cE 'u_contexts\.waits_on\[.*DFF' $(NETLIST))" | tee -a $@.new
	mv $@.new $@
