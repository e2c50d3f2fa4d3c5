# Layout with laypnr on OpenROAD-flow-scripts

LAYPNR        ?= /usr/local/bin/laypnr
LAYOUT_CORES  ?= 4
LAYOUT_HOME   ?= $(CURDIR)/build/layout
FLOW_HOME     ?= /opt/orfs/flow

# Run one level of the stock flow with the project's settings and hooks
# DONT_USE_CELLS goes on the command line, because the platform sets it.
define layout_flow
$(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(LAYOUT_HOME)/$(1) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_CORES) \
  SKIP_REPORT_METRICS=1 \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  $(2)
endef

layout_results = $(LAYOUT_HOME)/$(1)/results/asap7/$(1)/base

# Write a stage's database as DEF for the other tools
define layout_def
ODB_FILE=$(call layout_results,$(1))/$(2).odb DEF_FILE=$(call layout_results,$(1))/$(2).def \
  $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(LAYOUT_HOME)/$(1)/$(2).def.log
endef

PARTITION_NETLIST ?= $(CURDIR)/build/synth/partition/dre_partition.v
PARTITION_SDC     ?= $(CURDIR)/constraints/partition_func.sdc
PARTITION_INPUTS   = SYNTH_NETLIST_FILES=$(PARTITION_NETLIST) SDC_FILE=$(PARTITION_SDC)
PARTITION_KEEP     = -o $(call layout_results,partition)/1_2_yosys.v -o $(call layout_results,partition)/1_2_yosys.sdc

.PHONY: floorplan-partition place-partition

floorplan-partition:
	mkdir -p $(LAYOUT_HOME)/partition $(CURDIR)/build/partition
	$(call layout_flow,partition,$(PARTITION_INPUTS) floorplan)
	$(call layout_def,partition,2_floorplan)

# The placed database is the one after repair at placement, with its report
place-partition: floorplan-partition
	$(call layout_flow,partition,$(PARTITION_INPUTS) $(PARTITION_KEEP) place 3_6_place_repair_timing)
	$(call layout_def,partition,3_place)
	$(call layout_def,partition,3_6_place_repair_timing)
	cp $(call layout_results,partition)/3_6_place_repair_timing.def $(CURDIR)/build/partition/placed.def
	grep FIGURE $(LAYOUT_HOME)/partition/logs/asap7/partition/base/3_6_place_repair_timing.log
