# Slice drop by layer

LAYOUT_HOME ?= $(CURDIR)/build/layout
FLOW_HOME   ?= /opt/orfs/flow

# Build folders
# A second layout folder such as build/layout-1ghz writes build/ir-layers-1ghz
# and reads the power of sign-off's slice_1ghz run.
IR_BUILD_SUFFIX = $(patsubst layout%,%,$(notdir $(LAYOUT_HOME)))
IR_LAYERS_DIR  ?= build/ir-layers$(IR_BUILD_SUFFIX)
IR_SIGNOFF_DIR ?= build/signoff/slice$(subst -,_,$(IR_BUILD_SUFFIX))

# Layout and bumps
IR_SLICE_DEF   ?= $(LAYOUT_HOME)/slice/final.def
IR_SLICE_ODB   ?=
IR_PARTITION_LEF ?= $(LAYOUT_HOME)/partition/views/dre_partition.lef
IR_LEF_DIR      = $(FLOW_HOME)/platforms/asap7/lef
IR_LEFS        ?= $(IR_LEF_DIR)/asap7_tech_1x_201209.lef $(IR_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(IR_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(IR_PARTITION_LEF)
IR_SOURCES     ?= $(or $(POWER_SOURCES),flow/slice/power_sources.toml)

# Power of each partition, from the partition's own sign-off run of the same build
IR_PARTITION_REPORT ?= build/signoff/partition$(subst -,_,$(IR_BUILD_SUFFIX))/report.json
IR_PARTITION_MW ?= $(shell python3 -c "import json; print(json.load(open('$(IR_PARTITION_REPORT)'))['figures']['power_mw'])" 2>/dev/null)

# Analysis
IR_THREADS ?= 3
IR_RAILS    = VDD VSS
IR_LAYERS   = M9 M8 M7 M6 M5 M1

# Map
IR_MAP_RAIL  ?= VSS
IR_MAP_TITLE ?= Static drop on $(IR_MAP_RAIL) at the partitions' M6 supply pins, $(or $(CORE_PERIOD_PS),1176) ps clock
IR_MAP_SCALE ?= 1.2
IR_PICTURE   ?= doc/images/slice_ir_drop$(PICTURE_SUFFIX).png

.PHONY: ir-layers ir-layers-picture

ir-layers:
	@test -n "$(IR_PARTITION_MW)" || { echo "ir-layers: no partition power in $(IR_PARTITION_REPORT)"; exit 1; }
	@test -s $(IR_SIGNOFF_DIR)/power/instances.tsv || { echo "ir-layers: no $(IR_SIGNOFF_DIR)/power/instances.tsv"; exit 1; }
	mkdir -p $(IR_LAYERS_DIR)

# Keep the name and total power of each instance, which is what the analysis reads
	awk -F'\t' 'NR == 1 { for (i = 1; i <= NF; i++) if ($$i == "total_w") column = i; next } \
	  column { print $$1 "\t" $$column }' $(IR_SIGNOFF_DIR)/power/instances.tsv > $(IR_LAYERS_DIR)/watts.tsv
	@test -s $(IR_LAYERS_DIR)/watts.tsv || { echo "ir-layers: no total_w column in $(IR_SIGNOFF_DIR)/power/instances.tsv"; exit 1; }
	@echo "ir-layers: $$(wc -l < $(IR_LAYERS_DIR)/watts.tsv) instances from $(IR_SIGNOFF_DIR)/power/instances.tsv, partitions at $(IR_PARTITION_MW) mW"

# Solve each rail
# The heat maps are dumped through the GUI, so the analysis runs with -gui on
# an offscreen display.
	@for rail in $(IR_RAILS); do \
	  echo "ir-layers: $$rail"; \
	  IR_NET=$$rail IR_OUT=$(IR_LAYERS_DIR) $(if $(IR_SLICE_ODB),IR_ODB=$(IR_SLICE_ODB)) \
	  IR_DEF=$(IR_SLICE_DEF) IR_LEFS="$(IR_LEFS)" IR_SOURCES=$(IR_SOURCES) \
	  IR_POWER=$(IR_LAYERS_DIR)/watts.tsv IR_PARTITION_MW=$(IR_PARTITION_MW) \
	  OMP_NUM_THREADS=$(IR_THREADS) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -threads $(IR_THREADS) -exit flow/slice/ir_layers.tcl > $(IR_LAYERS_DIR)/$$rail.log 2>&1 \
	  || { tail -5 $(IR_LAYERS_DIR)/$$rail.log; exit 1; }; \
	  grep -E "^ir: .*(draw|fed at)|Worstcase IR drop|Percentage drop" $(IR_LAYERS_DIR)/$$rail.log; \
	done

# Tabulate the worst drop on each layer and at the cell and partition pins
	@set -o pipefail; for rail in $(IR_RAILS); do \
	  for layer in $(IR_LAYERS); do \
	    awk -F, -v rail=$$rail -v layer=$$layer 'NR > 1 && $$5 > worst { worst = $$5 } \
	      END { printf "%s %s %.2f mV\n", rail, layer, worst }' $(IR_LAYERS_DIR)/$$rail.$$layer.csv; \
	  done; \
	  awk -F, -v rail=$$rail 'NR > 1 { drop = (rail == "VDD") ? 0.7 - $$6 : $$6; if (drop > worst) worst = drop } \
	    END { printf "%s pins %.2f mV %.3f%%\n", rail, worst * 1000, worst / 0.7 * 100 }' $(IR_LAYERS_DIR)/$$rail.voltage.csv; \
	done | tee $(IR_LAYERS_DIR)/layers.txt

# Draw the chosen rail at the partitions' pins
	python3 flow/slice/ir_map.py --map $(IR_LAYERS_DIR)/$(IR_MAP_RAIL).M6.csv --def $(IR_SLICE_DEF) \
	  --size $$(awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(IR_PARTITION_LEF)) --scale $(IR_MAP_SCALE) \
	  --title "$(IR_MAP_TITLE)" --png $(IR_LAYERS_DIR)/slice_ir_drop.png

# Publish the map beside the layout pictures
ir-layers-picture:
	@test -s $(IR_LAYERS_DIR)/slice_ir_drop.png || { echo "ir-layers-picture: run make ir-layers first"; exit 1; }
	cp $(IR_LAYERS_DIR)/slice_ir_drop.png $(IR_PICTURE)
	@echo "ir-layers-picture: $(IR_PICTURE)"
