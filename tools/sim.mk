# Four-state simulation with poppy

SIM_TOOL ?= poppy
SIM_MODELS = $(sort $(wildcard sim/*.v sim/*.sv))

# The sources and log folder of the run; revision B gives its patched copy
SIM_4STATE_FILES ?= $(RTL_FILES) $(SIM_MODELS)
SIM_4STATE_DIR   ?= build/sim

.PHONY: sim-4state

sim-4state: $(RTL_FILES) $(SIM_MODELS) scripts/four_state_tb.sv
	@echo "simulation: four-state reset check of dre_slice from $(firstword $(SIM_4STATE_FILES))"
	mkdir -p $(SIM_4STATE_DIR)
	$(SIM_TOOL) sim --timescale 1ns/1ps --seed 1 --top four_state_tb \
		$(SIM_4STATE_FILES) scripts/four_state_tb.sv > $(SIM_4STATE_DIR)/four_state.log 2>&1; \
		status=$$?; grep "^four-state:\|FOUR-STATE" $(SIM_4STATE_DIR)/four_state.log; \
		if [ $$status -ne 0 ] || ! grep -q "FOUR-STATE PASS" $(SIM_4STATE_DIR)/four_state.log; then tail -20 $(SIM_4STATE_DIR)/four_state.log; exit 1; fi

# The reset-in-record bench (tests/slice) in poppy, four-state
.PHONY: sim-reset-bench
sim-reset-bench: $(RTL_FILES) $(SIM_MODELS) tests/slice/dre_slice_reset_tb.sv
	@echo "simulation: reset-in-record bench of dre_slice, four-state"
	mkdir -p $(SIM_4STATE_DIR)
	$(SIM_TOOL) sim --timescale 1ns/1ps --seed 1 --top dre_slice_reset_tb \
		$(SIM_4STATE_FILES) tests/slice/dre_slice_reset_tb.sv +test=reset_in_record \
		+period_ns=$(or $(PERIOD_NS),1.176) > $(SIM_4STATE_DIR)/reset_in_record.log 2>&1; \
		status=$$?; grep "BENCH\|ERROR" $(SIM_4STATE_DIR)/reset_in_record.log | head -5; \
		[ $$status -eq 0 ] && grep -v '^- ' $(SIM_4STATE_DIR)/reset_in_record.log | tail -1 | grep -q "BENCH PASS"
