# Synthesis with gatesyn

SYNTH_TOOL ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_DIR := build/synth
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS := $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeregfile_64x64.lib
# The four-lane derivative (LANES=4, make TARGET-lanes4) reads a copy of the
# tree whose package gives LANES = 4; every other build reads rtl/ itself.
LANES ?= 2
RTL_DIR := $(if $(filter 2,$(LANES)),rtl,build/lanes$(LANES)/rtl)
RTL_UNITS := dre_pkg.sv $(filter-out dre_pkg.sv,$(sort $(notdir $(wildcard rtl/*.sv))))
RTL_FILES := $(addprefix $(RTL_DIR)/,$(RTL_UNITS))

PARTITION_NETLIST := $(CURDIR)/$(SYNTH_DIR)/partition/dre_partition.v
SLICE_NETLIST := $(SYNTH_DIR)/slice/dre_slice.v

# The slice reads the partition as a hardened block, by its slow view once
# layout has written one, else as a black box.
PARTITION_VIEW ?= build/layout/partition/views/dre_partition_slow.lib
PARTITION_VIEW_FOUND := $(wildcard $(PARTITION_VIEW))

.PHONY: synth-partition synth-slice lanes-tree check-incrementer

synth-partition: $(PARTITION_NETLIST)
synth-slice: $(SLICE_NETLIST)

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

# The derivative's tree: the package with LANES set, every other unit as it is
ifneq ($(RTL_DIR),rtl)
$(RTL_DIR)/dre_pkg.sv: rtl/dre_pkg.sv
	@echo "lanes: $@ with LANES = $(LANES)"
	mkdir -p $(@D)
	sed -E 's/^( *localparam int LANES = )[0-9]+;/\1$(LANES);/' $< > $@
	grep -q "^ *localparam int LANES = $(LANES);" $@ || { echo "lanes: LANES not set in $@"; rm -f $@; exit 1; }

$(RTL_DIR)/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	cp $< $@
endif

lanes-tree: $(RTL_FILES)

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
