# Layout with laypnr on OpenROAD-flow-scripts

LAYPNR        ?= /usr/local/bin/laypnr
LAYOUT_CORES  ?= 4
LAYOUT_HOME   ?= $(CURDIR)/build/layout
FLOW_HOME     ?= /opt/orfs/flow
LAYOUT_MK     := $(lastword $(MAKEFILE_LIST))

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

# Partition views, each corner in a session of its own
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_VIEWS   = $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
corner_libs   = $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*) \
                $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*) $(MACRO_VIEWS)
PARTITION_VIEWS  = $(LAYOUT_HOME)/partition/views
PARTITION_SOURCE ?= 3_6_place_repair_timing

.PHONY: views-partition
views-partition:
	mkdir -p $(PARTITION_VIEWS)
	for corner in slow:SS typical:TT fast:FF; do \
	  name=$${corner%%:*}; \
	  case $$name in slow) libs="$(call corner_libs,SS)";; typical) libs="$(call corner_libs,TT)";; *) libs="$(call corner_libs,FF)";; esac; \
	  VIEW_LIBS="$$libs" VIEW_CORNER=$$name PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  VIEW_ODB=$(call layout_results,partition)/$(PARTITION_SOURCE).odb \
	  VIEW_SDC=$(PARTITION_SDC) \
	  VIEW_LIB=$(PARTITION_VIEWS)/dre_partition_$$name.lib VIEW_LEF=$(PARTITION_VIEWS)/dre_partition.lef \
	  $(LAYPNR) -exit flow/partition/views.tcl > $(PARTITION_VIEWS)/$$name.log 2>&1 || exit 1; \
	  echo "views: dre_partition_$$name.lib"; \
	done

# Slice, on the partition's views
SLICE_NETLIST ?= $(CURDIR)/build/synth/slice/dre_slice.v
SLICE_SDC     ?= $(CURDIR)/constraints/slice_func.sdc
SLICE_INPUTS   = SYNTH_NETLIST_FILES=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC)
SLICE_KEEP     = -o $(call layout_results,slice)/1_2_yosys.v -o $(call layout_results,slice)/1_2_yosys.sdc

.PHONY: floorplan-slice place-slice

# Views and GDS of the partition that the slice needs, made if missing
$(PARTITION_VIEWS)/dre_partition_slow.lib:
	$(MAKE) -f $(LAYOUT_MK) place-partition
	$(MAKE) -f $(LAYOUT_MK) views-partition

$(LAYOUT_HOME)/partition/final.gds:
	$(MAKE) -f $(LAYOUT_MK) route-partition

floorplan-slice: $(PARTITION_VIEWS)/dre_partition_slow.lib
	mkdir -p $(LAYOUT_HOME)/slice $(CURDIR)/build/slice
	$(call layout_flow,slice,$(SLICE_INPUTS) floorplan)
	$(call layout_def,slice,2_floorplan)

place-slice: floorplan-slice
	$(call layout_flow,slice,$(SLICE_INPUTS) $(SLICE_KEEP) place 3_6_place_repair_timing)
	$(call layout_def,slice,3_place)
	$(call layout_def,slice,3_6_place_repair_timing)
	cp $(call layout_results,slice)/3_6_place_repair_timing.def $(CURDIR)/build/slice/placed.def
	grep FIGURE $(LAYOUT_HOME)/slice/logs/asap7/slice/base/3_6_place_repair_timing.log

# Pictures of the placed levels, drawn by OpenROAD and scaled down
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_CELLS = $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: pictures
pictures:
	mkdir -p $(LAYOUT_HOME)/pictures doc/images
	TECH_LEF=$(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef PICTURE_DEF=build/partition/placed.def \
	  PICTURE_LEFS="$(PICTURE_CELLS) $(ASAP7_LEF_DIR)/fakeram_256x128.lef $(ASAP7_LEF_DIR)/fakeregfile_64x64.lef" \
	  PICTURE_PNG=$(LAYOUT_HOME)/pictures/partition_placed.png PICTURE_RESOLUTION=0.08 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/common/picture.tcl > $(LAYOUT_HOME)/pictures/partition.log 2>&1
	TECH_LEF=$(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef PICTURE_DEF=build/slice/placed.def \
	  PICTURE_LEFS="$(PICTURE_CELLS) $(PARTITION_VIEWS)/dre_partition.lef" \
	  PICTURE_PNG=$(LAYOUT_HOME)/pictures/slice_placed.png PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/common/picture.tcl > $(LAYOUT_HOME)/pictures/slice.log 2>&1
	convert $(LAYOUT_HOME)/pictures/partition_placed.png -resize 480x -strip \
	  -set comment "generated by make pictures from build/partition/placed.def" doc/images/partition_placed.png
	convert $(LAYOUT_HOME)/pictures/slice_placed.png -resize 960x -strip \
	  -set comment "generated by make pictures from build/slice/placed.def" doc/images/slice_placed.png

# Pictures of the routed levels, from their final layouts
.PHONY: pictures-routed
pictures-routed:
	mkdir -p $(LAYOUT_HOME)/pictures doc/images
	TECH_LEF=$(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef PICTURE_DEF=build/layout/partition/final.def \
	  PICTURE_LEFS="$(PICTURE_CELLS) $(ASAP7_LEF_DIR)/fakeram_256x128.lef $(ASAP7_LEF_DIR)/fakeregfile_64x64.lef" \
	  PICTURE_PNG=$(LAYOUT_HOME)/pictures/partition_routed.png PICTURE_RESOLUTION=0.08 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/common/picture.tcl > $(LAYOUT_HOME)/pictures/partition_routed.log 2>&1
	TECH_LEF=$(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef PICTURE_DEF=build/layout/slice/final.def \
	  PICTURE_LEFS="$(PICTURE_CELLS) $(PARTITION_VIEWS)/dre_partition.lef" \
	  PICTURE_PNG=$(LAYOUT_HOME)/pictures/slice_routed.png PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/common/picture.tcl > $(LAYOUT_HOME)/pictures/slice_routed.log 2>&1
	convert $(LAYOUT_HOME)/pictures/partition_routed.png -resize 480x -strip \
	  -set comment "generated by make pictures-routed from build/layout/partition/final.def" doc/images/partition_routed.png
	convert $(LAYOUT_HOME)/pictures/slice_routed.png -resize 960x -strip \
	  -set comment "generated by make pictures-routed from build/layout/slice/final.def" doc/images/slice_routed.png

# Bump feed points for the slice's IR analysis
.PHONY: power-sources
power-sources:
	TECH_LEF=$(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef BUMP_DEF=build/slice/placed.def \
	  BUMP_LEFS="$(PICTURE_CELLS) $(PARTITION_VIEWS)/dre_partition.lef" BUMP_TOML=flow/slice/power_sources.toml \
	  openroad -exit flow/slice/bumps.tcl

# Clock tree of the partition, with the skew bounded at the partition's budget
PARTITION_CTS_ARGS = -sink_clustering_size 20 -sink_clustering_max_diameter 40 -max_skew 40

.PHONY: cts-partition
cts-partition: place-partition
	$(call layout_flow,partition,$(PARTITION_INPUTS) $(PARTITION_KEEP) 'CTS_ARGS=$(PARTITION_CTS_ARGS)' cts)
	$(call layout_def,partition,4_cts)

# Routed partition, its final database for sign-off, and views from it
.PHONY: route-partition
route-partition: cts-partition
	$(call layout_flow,partition,$(PARTITION_INPUTS) $(PARTITION_KEEP) 'CTS_ARGS=$(PARTITION_CTS_ARGS)' route finish)
	cp $(call layout_results,partition)/6_final.def $(LAYOUT_HOME)/partition/final.def
	cp $(call layout_results,partition)/6_final.gds $(LAYOUT_HOME)/partition/final.gds
	$(MAKE) -f $(LAYOUT_MK) views-partition PARTITION_SOURCE=6_final

# Clock tree and routing of the slice, with the spine's skew budget. The
# clock muxes stay single, because the ring tree is delayed at its mux. A
# BUFx24 root and BUFx12f trunk cells bring the partitions' clk pins some
# 25 ps earlier than the cells that the tree builder picks alone.
SLICE_CTS_ARGS = -sink_clustering_size 20 -sink_clustering_max_diameter 40 -max_skew 40 -no_gate_clones \
  -root_buf BUFx24_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L

.PHONY: cts-slice route-slice
cts-slice: place-slice
	$(call layout_flow,slice,$(SLICE_INPUTS) $(SLICE_KEEP) 'CTS_ARGS=$(SLICE_CTS_ARGS)' cts)
	$(call layout_def,slice,4_cts)

route-slice: $(LAYOUT_HOME)/partition/final.gds cts-slice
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
