# Slice layout with laypnr, on the partition's views

# Slice, on the partition's views
SLICE_NETLIST ?= $(CURDIR)/build/synth/slice/dre_slice.v
SLICE_SDC     ?= $(CURDIR)/constraints/slice_func.sdc
SLICE_INPUTS   = SYNTH_NETLIST_FILES=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC) \
                 PARTITION_VIEWS=$(PARTITION_VIEWS) PARTITION_GDS=$(PARTITION_GDS)
SLICE_KEEP     = -o $(call layout_results,slice)/1_2_yosys.v -o $(call layout_results,slice)/1_2_yosys.sdc

.PHONY: floorplan-slice place-slice

# Views and GDS of the partition that the slice needs, made if missing.
# Give PARTITION_VIEWS and PARTITION_GDS to build on a copy of them, so that a
# rebuild of the partition doesn't change the slice's inputs.
PARTITION_GDS ?= $(LAYOUT_HOME)/partition/final.gds

$(PARTITION_VIEWS)/dre_partition_slow.lib:
	$(MAKE) -f $(LAYOUT_MK) place-partition
	$(MAKE) -f $(LAYOUT_MK) views-partition

$(LAYOUT_HOME)/partition/final.gds:
	$(MAKE) -f $(LAYOUT_MK) route-partition

floorplan-slice: $(PARTITION_VIEWS)/dre_partition_slow.lib
	mkdir -p $(LAYOUT_HOME)/slice $(PLACED_HOME)/slice
	$(call layout_flow,slice,$(SLICE_INPUTS) floorplan)
	$(call layout_def,slice,2_floorplan)

place-slice: floorplan-slice
	$(call layout_flow,slice,$(SLICE_INPUTS) $(SLICE_KEEP) place 3_6_place_repair_timing)
	$(call layout_def,slice,3_place)
	$(call layout_def,slice,3_6_place_repair_timing)
	cp $(call layout_results,slice)/3_6_place_repair_timing.def $(PLACED_HOME)/slice/placed.def
	grep FIGURE $(LAYOUT_HOME)/slice/logs/asap7/slice/base/3_6_place_repair_timing.log

# Bump feed points for the slice's IR analysis
# The four-lane derivative gives its 40 um period and a file of its own.
BUMP_PERIOD_UM ?= 50
POWER_SOURCES  ?= flow/slice/power_sources.toml

.PHONY: power-sources
power-sources:
	TECH_LEF=$(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef BUMP_DEF=$(PLACED_HOME)/slice/placed.def \
	  BUMP_LEFS="$(PICTURE_CELLS) $(PARTITION_VIEWS)/dre_partition.lef" BUMP_TOML=$(POWER_SOURCES) \
	  BUMP_PERIOD_UM=$(BUMP_PERIOD_UM) openroad -exit flow/slice/bumps.tcl

# Clock tree and routing of the slice, with the spine's skew budget. The
# clock muxes stay single, because the ring tree is delayed at its mux. A
# BUFx24 root and BUFx12f trunk cells bring the partitions' clk pins some
# 25 ps earlier than the cells that the tree builder picks alone.
SLICE_CTS_ARGS = -sink_clustering_size 20 -sink_clustering_max_diameter 40 -max_skew 40 -no_gate_clones \
  -root_buf BUFx24_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L

# The four-lane derivative's spine tree takes the builder's own cells. With
# the BUFx24 root and BUFx12f trunk its flat tree reached 606 ps at SS, and
# without them 569 ps (flow/slice/lanes4.mk gives the rest of its tree).
ifeq ($(DERIVATIVE),lanes4)
SLICE_CTS_ARGS = -sink_clustering_size 20 -sink_clustering_max_diameter 40 -max_skew 40 -no_gate_clones
endif

.PHONY: cts-slice route-slice
cts-slice: place-slice
	$(call layout_flow,slice,$(SLICE_INPUTS) $(SLICE_KEEP) 'CTS_ARGS=$(SLICE_CTS_ARGS)' cts)
	$(call layout_def,slice,4_cts)

route-slice: $(PARTITION_GDS) cts-slice
	$(call layout_flow,slice,$(SLICE_INPUTS) $(SLICE_KEEP) 'CTS_ARGS=$(SLICE_CTS_ARGS)' route finish)
	$(MAKE) -f $(LAYOUT_MK) eco-slice

# Hold ECO on the routed slice, as a flow variant of its own. Its database
# and GDS are the slice's final ones.
SLICE_ECO = $(LAYOUT_HOME)/slice/results/asap7/slice/eco

.PHONY: eco-slice
eco-slice:
	mkdir -p $(SLICE_ECO)
	rm -f $(SLICE_ECO)/6_*
	cp $(call layout_results,slice)/6_1_fill.odb $(SLICE_ECO)/6_eco_start.odb
	cp $(call layout_results,slice)/6_1_fill.sdc $(SLICE_ECO)/6_1_fill.sdc
	$(call layout_flow,slice,$(SLICE_INPUTS) FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(CURDIR)/flow/slice/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold run)
	test -s $(SLICE_ECO)/6_1_fill.odb
	grep "^eco: .* nets to route again" $(LAYOUT_HOME)/slice/logs/asap7/slice/eco/6_0_eco_hold.log
	$(call layout_flow,slice,$(SLICE_INPUTS) FLOW_VARIANT=eco do-6_report do-gds)
	cp $(SLICE_ECO)/6_final.def $(LAYOUT_HOME)/slice/final.def
	cp $(SLICE_ECO)/6_final.gds $(LAYOUT_HOME)/slice/final.gds
