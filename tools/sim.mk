# Four-state simulation with poppy

SIM_TOOL ?= poppy
SIM_MODELS = $(sort $(wildcard sim/*.v sim/*.sv))

.PHONY: sim-4state

sim-4state: $(RTL_FILES) $(SIM_MODELS) scripts/four_state_tb.sv
	@echo "simulation: four-state reset check of dre_slice"
	mkdir -p build/sim
	$(SIM_TOOL) sim --timescale 1ns/1ps --seed 1 --top four_state_tb \
		$(RTL_FILES) $(SIM_MODELS) scripts/four_state_tb.sv > build/sim/four_state.log 2>&1; \
		status=$$?; grep "^four-state:\|FOUR-STATE" build/sim/four_state.log; \
		if [ $$status -ne 0 ] || ! grep -q "FOUR-STATE PASS" build/sim/four_state.log; then tail -20 build/sim/four_state.log; exit 1; fi
