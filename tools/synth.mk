# Synthesis with gatesyn

SYNTH_TOOL ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_DIR := build/synth
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS := $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeregfile_64x64.lib
RTL_FILES := rtl/dre_pkg.sv $(filter-out rtl/dre_pkg.sv,$(sort $(wildcard rtl/*.sv)))

PARTITION_NETLIST := $(CURDIR)/$(SYNTH_DIR)/partition/dre_partition.v
SLICE_NETLIST := $(SYNTH_DIR)/slice/dre_slice.v
LANES4_NETLIST := $(SYNTH_DIR)/lanes4/dre_partition.v

# The slice reads the partition as a hardened block, by its slow view once
# layout has written one, else as a black box.
PARTITION_VIEW ?= build/layout/partition/views/dre_partition_slow.lib
PARTITION_VIEW_FOUND := $(wildcard $(PARTITION_VIEW))

.PHONY: synth-partition synth-slice synth-lanes4 check-incrementer

synth-partition: $(PARTITION_NETLIST)
synth-slice: $(SLICE_NETLIST)
synth-lanes4: $(LANES4_NETLIST)

$(PARTITION_NETLIST): $(RTL_FILES) constraints/partition_func.sdc tools/synth.tcl
	@echo "synthesis: dre_partition"
	mkdir -p $(@D)
	SYNTH_TOP=dre_partition SYNTH_RESETS=rst_n SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_SDC=constraints/partition_func.sdc SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	$(SYNTH_TOOL) --run-record $(@D)/run.json tools/synth.tcl > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)
	@grep -h "FLOW-040\|^synth:" $(@D).log

$(SLICE_NETLIST): $(RTL_FILES) constraints/slice_func.sdc tools/synth.tcl $(PARTITION_VIEW_FOUND)
	@echo "synthesis: dre_slice, partition as $(if $(PARTITION_VIEW_FOUND),its view $(PARTITION_VIEW),a black box)"
	mkdir -p $(@D)
	SYNTH_TOP=dre_slice SYNTH_RESETS="core_rst_n ring_rst_n" SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_SDC=constraints/slice_func.sdc SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_MACRO_LIBS="$(PARTITION_VIEW_FOUND)" SYNTH_BLACKBOXES=dre_partition \
	$(SYNTH_TOOL) --run-record $(@D)/run.json tools/synth.tcl > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)
	@grep -h "FLOW-040\|^synth:" $(@D).log

# Build LANES = 4 from a copy of the RTL with only the package changed.
$(LANES4_NETLIST): $(RTL_FILES) constraints/partition_func.sdc tools/synth.tcl
	@echo "synthesis: dre_partition at LANES = 4"
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp $(RTL_FILES) $(@D)/rtl/
	sed -i -E 's/(localparam[^;]*\bLANES\b[^=]*=[[:space:]]*)[0-9]+/\14/' $(@D)/rtl/dre_pkg.sv
	grep -E 'localparam[^;]*\bLANES\b' $(@D)/rtl/dre_pkg.sv
	SYNTH_TOP=dre_partition SYNTH_RESETS=rst_n SYNTH_SOURCES="$(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES)))" \
	SYNTH_SDC=constraints/partition_func.sdc SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	$(SYNTH_TOOL) --run-record $(@D)/run.json tools/synth.tcl > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)
	@grep -h "FLOW-040\|^synth:" $(@D).log

check-incrementer: $(PARTITION_NETLIST)
	python3 scripts/check_incrementer.py $(PARTITION_NETLIST)

# Check that every tool of the flow answers
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; done
	@command -v signoff > /dev/null || { echo "missing: signoff"; exit 1; }
	@test -d $(FLOW_HOME)/platforms/asap7 || { echo "missing: $(FLOW_HOME)/platforms/asap7"; exit 1; }
	@echo "tools: gatesyn, laypnr, poppy, eqcheck and signoff answer"
