# Equivalence of the partition flow's netlist with the RTL, by eqcheck

EQUIV_TOOL ?= eqcheck
EQUIV_WALL_S ?= 1200

# The last netlist of the partition flow, scan stitched, written from the
# database that the placed DEF comes from
# A build gives its own folders (the derivative: EQUIV_HOME=build/equiv-lanes4),
# and EQUIV_NAME keeps proofs of other netlists apart.
EQUIV_HOME ?= build/equiv
EQUIV_NAME ?= partition
PLACED_HOME ?= $(CURDIR)/build
PARTITION_PLACED_DB ?= $(or $(LAYOUT_HOME),build/layout)/partition/results/asap7/partition/base/3_6_place_repair_timing.odb
PARTITION_PLACED_NETLIST := $(EQUIV_HOME)/partition_placed.v
EQUIV_NETLIST ?= $(PARTITION_PLACED_NETLIST)

# The reference reads past the end of two short arrays, which gives x there,
# so an x of the golden may take any value (golden_x: dont_care).
# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath build)/$(patsubst build/%,%,$(EQUIV_HOME))/$(EQUIV_NAME)
EQUIV_CELL_LIBS = $(foreach flavour,LVT SLVT,\
	$(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
EQUIV_LIBS = $(EQUIV_CELL_LIBS) $(MACRO_LIBS)
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv-partition

$(PARTITION_PLACED_NETLIST): $(PLACED_HOME)/partition/placed.def
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(PARTITION_PLACED_DB) $@ > $(@D)/write_netlist.tcl
	laypnr -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || (tail -5 $(@D)/write_netlist.log; exit 1)

equiv-partition: $(EQUIV_NETLIST) $(PARTITION_NETLIST)
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL of dre_partition"
	mkdir -p $(EQUIV_HOME)/$(EQUIV_NAME) && rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top dre_partition $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	python3 scripts/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v dre_partition scan_out
	cp -r $(SYNTH_DIR)/partition/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'dre_partition'" \
		"verilog_design2_top: 'dre_partition'" \
		"liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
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
		"report_json: report.json" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
		grep -h "Verdict" equiv.log || tail -20 equiv.log; \
		echo "equivalence: exit $$status"; exit $$status
