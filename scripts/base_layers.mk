# Base-layer comparison of revisions A and B

# The comparison needs the klayout module, which this Python has
BASE_LAYERS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The pairs of one build, by default the 850 MHz one. The grade's build gives
# its own LAYOUT_HOME (make base-layers-speed-1ghz), and its pairs are named
# with the grade.
BASE_LAYERS_HOME  = $(patsubst $(CURDIR)/%,%,$(LAYOUT_HOME))
BASE_LAYERS_LABEL = $(if $(SPEED_GRADE),_$(SPEED_GRADE))
PARTITION_GDS_A ?= $(BASE_LAYERS_HOME)/partition/final.gds
PARTITION_GDS_B ?= $(BASE_LAYERS_HOME)/partition/results/asap7/partition/revb/6_final.gds
SLICE_GDS_A     ?= $(BASE_LAYERS_HOME)/slice/final.gds
SLICE_GDS_B     ?= $(BASE_LAYERS_HOME)/slice/results/asap7/slice/revb/6_final.gds

.PHONY: base-layers base-layers-speed base-layers-demo

# Both builds: 850 MHz and the 1.0 GHz grade. Each runs even if the other
# failed, and the target fails at the end if either did.
base-layers:
	@failed=""; \
	for target in base-layers-speed base-layers-speed-1ghz; do \
		echo "== base-layers: $$target"; \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "== base-layers: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

base-layers-speed:
	$(BASE_LAYERS_PYTHON) scripts/base_layers.py \
		--pair partition$(BASE_LAYERS_LABEL) $(PARTITION_GDS_A) $(PARTITION_GDS_B) \
		--pair slice$(BASE_LAYERS_LABEL) $(SLICE_GDS_A) $(SLICE_GDS_B)

# Compare revision A's partition with a copy of revision B's that has one cell
# moved, with the rule of scripts/checks.mk
base-layers-demo:
	$(call demo_fails,$(BASE_LAYERS_PYTHON) scripts/base_layers.py \
		--pair partition $(PARTITION_GDS_A) $(PARTITION_GDS_B) \
		--demo-fault $(CHECKS_DIR)/base_layers_moved.gds,base_layers_demo)
