# Revision B in function: patched copy, bench, synthesis and equivalence

# The grade gives its own folder (REVB_DIR=build/revb-1ghz), so that its
# synthesis at 1.0 ns and its proofs stand beside those at 850 MHz.
REVB_DIR ?= build/revb
REVB_PATCHES := eco/rounding.patch eco/exception.patch eco/bench.patch
REVB_BENCH_INCLUDES := $(wildcard eco/tb/*.svh)
REVB_RTL_FILES := $(addprefix $(REVB_DIR)/,$(RTL_FILES))
REVB_TREE := $(REVB_DIR)/tree.done
REVB_SOURCES := $(RTL_FILES) $(wildcard tb/* sim/* model/*.py tests/cases/* tests/slice/*) \
	$(REVB_PATCHES) $(REVB_BENCH_INCLUDES)

# The ECO'd routed partition, written by the layout ECO of the same build
REVB_NETLIST ?= $(LAYOUT_HOME)/partition/results/asap7/partition/revb/6_final.v
REVB_SYNTH_NETLIST := $(REVB_DIR)/synth/dre_partition.v

.PHONY: revb-tree bench-revb sim-revb synth-partition-revb synth-revb-changes \
	equiv-partition-revb equiv-partition-revb-synth equiv-partition-revb-demo

# Copy the frozen tree, apply the patches in order and write the revision B cases
revb-tree: $(REVB_TREE)

$(REVB_TREE): $(REVB_SOURCES)
	@echo "revision B: patching a copy of the tree in $(REVB_DIR)"
	rm -rf $(REVB_DIR)/rtl $(REVB_DIR)/tb $(REVB_DIR)/sim $(REVB_DIR)/tests
	mkdir -p $(REVB_DIR)
	cp -r rtl tb sim tests $(REVB_DIR)/
	for patch in $(REVB_PATCHES); do \
		echo "revision B: $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(REVB_DIR) -i $(CURDIR)/$$patch || exit 1; \
	done
	cp $(REVB_BENCH_INCLUDES) $(REVB_DIR)/tb/
	python3 model/gen_cases.py --revision B --output $(REVB_DIR)/tests/cases
	touch $@

# Every bench run on the patched copy in Verilator, as sign-off runs it, then
# the reset-in-record bench on the same copy; both run even when the first fails
bench-revb: $(REVB_TREE)
	status=0; BENCH_BUILD=$(CURDIR)/$(REVB_DIR)/bench $(REVB_DIR)/tb/run.sh || status=1; \
		BENCH_BUILD=$(CURDIR)/$(REVB_DIR)/bench $(REVB_DIR)/tests/slice/run.sh || status=1; exit $$status

# The revision B run in poppy, four-state
sim-revb: $(REVB_TREE)
	@echo "simulation: revision_b run of the patched copy, four-state"
	mkdir -p $(REVB_DIR)/sim-run
	cd $(REVB_DIR) && $(SIM_TOOL) sim --timescale 1ns/1ps --seed 1 --top dre_slice_tb \
		-f tb/files.f tb/dre_slice_tb.sv +test=revision_b +period_ns=$(or $(PERIOD_NS),1.176) \
		> sim-run/revision_b.log 2>&1; status=$$?; \
		grep "BENCH\|checkpoint [0-9]* PART_STATUS0:" sim-run/revision_b.log; \
		tail -1 sim-run/revision_b.log | grep -q "BENCH PASS" && [ $$status -eq 0 ]

# Synthesis of the patched partition
synth-partition-revb: $(REVB_SYNTH_NETLIST)

$(REVB_SYNTH_NETLIST): $(REVB_TREE) constraints/partition_func.sdc tools/synth.tcl
	@echo "synthesis: dre_partition, revision B"
	mkdir -p $(@D)
	SYNTH_TOP=dre_partition SYNTH_RESETS=rst_n SYNTH_SOURCES="$(REVB_RTL_FILES)" \
	SYNTH_SDC=constraints/partition_func.sdc SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	$(SYNTH_TOOL) --run-record $(@D)/run.json tools/synth.tcl > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)
	@grep -h "FLOW-040\|^synth:" $(@D).log

# Each change alone on the frozen RTL, and the frozen RTL itself, for the cost of each
REVB_CHANGE_PATCHES_frozen :=
REVB_CHANGE_PATCHES_rounding := eco/rounding.patch
REVB_CHANGE_PATCHES_exception := eco/exception.patch

$(REVB_DIR)/change-%/synth/dre_partition.v: $(RTL_FILES) $(REVB_PATCHES) constraints/partition_func.sdc tools/synth.tcl
	@echo "synthesis: dre_partition, $*"
	rm -rf $(REVB_DIR)/change-$* && mkdir -p $(@D)
	cp -r rtl $(REVB_DIR)/change-$*/
	for patch in $(REVB_CHANGE_PATCHES_$*); do \
		patch -p1 --forward --no-backup-if-mismatch -d $(REVB_DIR)/change-$* -i $(CURDIR)/$$patch || exit 1; \
	done
	SYNTH_TOP=dre_partition SYNTH_RESETS=rst_n SYNTH_SOURCES="$(addprefix $(REVB_DIR)/change-$*/,$(RTL_FILES))" \
	SYNTH_SDC=constraints/partition_func.sdc SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	$(SYNTH_TOOL) --run-record $(@D)/run.json tools/synth.tcl > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)

synth-revb-changes: $(foreach change,frozen rounding exception,$(REVB_DIR)/change-$(change)/synth/dre_partition.v) \
		$(REVB_SYNTH_NETLIST)
	@for build in change-frozen/synth change-rounding/synth change-exception/synth synth; do \
		printf 'synthesis: %-24s %s\n' $$build "$$(grep -h '^cells\|^area' $(REVB_DIR)/$$build/results.txt | tr '\n' ' ')"; \
	done

# Equivalence of a revision B netlist with the patched RTL, in two steps. The
# patched synthesis is proved against the RTL with synthesis's stages as hints,
# then the netlist against the patched synthesis. A direct proof of an ECO'd
# netlist ran out of its budget: no synthesis stage lies near the ECO's
# structure, while two netlists that share their registers compare at once.
# eqcheck refuses paths through a link and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below.
REVB_EQUIV_NAME ?= routed
REVB_REAL_DIR = $(realpath build)/$(patsubst build/%,%,$(REVB_DIR))
REVB_EQUIV_DIR = $(REVB_REAL_DIR)/equiv-$(REVB_EQUIV_NAME)
REVB_SYNTH_PROOF := $(REVB_DIR)/equiv-synth/proved
REVB_EQUIV_LIBS = liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]

equiv-partition-revb-synth: $(REVB_SYNTH_PROOF)

$(REVB_SYNTH_PROOF): $(REVB_TREE) $(REVB_SYNTH_NETLIST)
	@echo "equivalence: $(REVB_SYNTH_NETLIST) against the revision B RTL of dre_partition"
	rm -rf $(@D) && mkdir -p $(REVB_REAL_DIR)/equiv-synth/in
	$(SYNTH_TOOL) ref --top dre_partition $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(REVB_RTL_FILES) \
		> $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)
	python3 scripts/remove_ports.py $(REVB_SYNTH_NETLIST) $(@D)/in/net.v dre_partition scan_out
	cp -r $(REVB_DIR)/synth/stages $(@D)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'dre_partition'" \
		"verilog_design2_top: 'dre_partition'" \
		"$(REVB_EQUIV_LIBS)" \
		"mode: replace" \
		"golden_x: dont_care" \
		"unset_registers: chosen_after_reset" \
		"coarse_cells: true" \
		"clock: ['clk']" \
		"reset: {rst_n: 0}" \
		"reset_cycles: 4" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(SYNTH_THREADS)" \
		"budget_wall_s: $(EQUIV_WALL_S)" \
		"report_json: report.json" > $(@D)/job.yaml
	cd $(REVB_REAL_DIR)/equiv-synth && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
		grep -h "Verdict" equiv.log || tail -20 equiv.log; \
		echo "equivalence: exit $$status"; [ $$status -eq 0 ] && touch proved

# The second step: a revision B netlist against the patched synthesis
equiv-partition-revb: $(REVB_SYNTH_PROOF)
	@test -f $(REVB_NETLIST) || { echo "equivalence: $(REVB_NETLIST) is missing"; exit 1; }
	@echo "equivalence: $(REVB_NETLIST) against the revision B synthesis of dre_partition"
	rm -rf $(REVB_EQUIV_DIR) && mkdir -p $(REVB_EQUIV_DIR)/in
	python3 scripts/remove_ports.py $(REVB_SYNTH_NETLIST) $(REVB_EQUIV_DIR)/in/synth.v dre_partition scan_out
	python3 scripts/remove_ports.py $(REVB_NETLIST) $(REVB_EQUIV_DIR)/in/net.v dre_partition scan_out
	cp $(REVB_DIR)/equiv-synth/in/ref.v.boxes $(REVB_EQUIV_DIR)/in/boxes
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/synth.v', 'in/boxes']" \
		"  - ['in/net.v', 'in/boxes']" \
		"verilog_design1_top: 'dre_partition'" \
		"verilog_design2_top: 'dre_partition'" \
		"$(REVB_EQUIV_LIBS)" \
		"mode: replace" \
		"unset_registers: chosen_after_reset" \
		"clock: ['clk']" \
		"reset: {rst_n: 0}" \
		"reset_cycles: 4" \
		"constants: {scan_en: 0}" \
		"threads: $(SYNTH_THREADS)" \
		"budget_wall_s: $(EQUIV_WALL_S)" \
		"report_json: report.json" > $(REVB_EQUIV_DIR)/job.yaml
	cd $(REVB_EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
		echo $$status > exit_status; \
		grep -h "Verdict" equiv.log || tail -20 equiv.log; \
		echo "equivalence: exit $$status"; exit $$status

# Revision A's synthesis is a bad input: the check passes only when the checker
# finds the two designs different (exit 1), not on a pass or on no answer
equiv-partition-revb-demo: $(REVB_DIR)/change-frozen/synth/dre_partition.v $(REVB_SYNTH_PROOF)
	rm -f $(REVB_DIR)/equiv-demo/exit_status
	-@$(MAKE) --no-print-directory equiv-partition-revb REVB_NETLIST=$< REVB_EQUIV_NAME=demo
	@status=$$(cat $(REVB_DIR)/equiv-demo/exit_status 2>/dev/null || echo none); \
		if [ "$$status" = 1 ]; then echo "equivalence demo: revision A differs from revision B, as it must"; \
		else echo "equivalence demo: exit $$status where 1 was expected"; exit 1; fi

# The four-state reset check on the patched copy
.PHONY: sim-4state-revb
sim-4state-revb: $(REVB_TREE)
	$(MAKE) --no-print-directory sim-4state SIM_4STATE_DIR=$(REVB_DIR)/sim \
		SIM_4STATE_FILES="$(REVB_RTL_FILES) $(sort $(wildcard $(REVB_DIR)/sim/*.v $(REVB_DIR)/sim/*.sv))"
