# Base-layer comparison of revisions A and B

# The comparison needs the klayout module, which this Python has
BASE_LAYERS_PYTHON ?= $(or $(PYTHON_EXE),python3)

PARTITION_GDS_A ?= build/layout/partition/final.gds
PARTITION_GDS_B ?= build/layout/partition/results/asap7/partition/revb/6_final.gds
SLICE_GDS_A     ?= build/layout/slice/final.gds
SLICE_GDS_B     ?= build/layout/slice/results/asap7/slice/revb/6_final.gds

.PHONY: base-layers base-layers-demo

base-layers:
	$(BASE_LAYERS_PYTHON) scripts/base_layers.py \
		--pair partition $(PARTITION_GDS_A) $(PARTITION_GDS_B) \
		--pair slice $(SLICE_GDS_A) $(SLICE_GDS_B)

# Compare revision A's partition with a copy of revision B's that has one cell
# moved, with the rule of scripts/checks.mk
base-layers-demo:
	$(call demo_fails,$(BASE_LAYERS_PYTHON) scripts/base_layers.py \
		--pair partition $(PARTITION_GDS_A) $(PARTITION_GDS_B) \
		--demo-fault $(CHECKS_DIR)/base_layers_moved.gds,base_layers_demo)
