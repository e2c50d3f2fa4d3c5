# Flat timing and clock tree checks of the slice with laypnr

LAYPNR ?= /usr/local/bin/laypnr
FLAT_ENV = FLOW_HOME=$(FLOW_HOME) PARTITION_FINAL=$(PARTITION_FINAL) SLICE_FINAL=$(SLICE_FINAL) CONSTRAINTS_DIR=constraints

# Run a script on the flat slice at each corner and mode, a session each
define flat_sessions
@mkdir -p $(CHECKS_DIR)
@failed=0; \
for mode in func shift; do \
	for corner in slow fast; do \
		log=$(CHECKS_DIR)/$(1)_$${corner}_$${mode}.log; \
		$(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(2) $(LAYPNR) -exit scripts/$(1).tcl > $$log 2>&1 || failed=1; \
		grep -E "^(flat|clock)" $$log || { tail -5 $$log; failed=1; }; \
	done; \
done; \
if [ $$failed -eq 0 ]; then echo "$(1): PASS"; else echo "$(1): FAIL"; fi; \
exit $$failed
endef

.PHONY: check-flat-timing check-clock-tree check-flat-timing-demo check-clock-tree-demo

check-flat-timing:
	$(call flat_sessions,flat_timing)

check-clock-tree:
	$(call flat_sessions,clock_tree)

# The demonstrations use the rule of scripts/checks.mk
check-flat-timing-demo:
	$(call demo_fails,$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow CHECK_DEMO_FAULT=1 $(LAYPNR) -exit scripts/flat_timing.tcl,flat_timing_demo)

check-clock-tree-demo:
	$(call demo_fails,$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow CHECK_DEMO_FAULT=1 $(LAYPNR) -exit scripts/clock_tree.tcl,clock_tree_demo)

# The slice's first clock tree, before routing: the flat tree on the routed
# partition and the slice's placed parasitics, in both modes at SS and FF
SLICE_CTS_ODB ?= $(LAYOUT_HOME)/slice/results/asap7/slice/base/4_cts.odb

.PHONY: check-clock-tree-cts
check-clock-tree-cts:
	@mkdir -p $(CHECKS_DIR)/cts
	FLOW_HOME=$(FLOW_HOME) CTS_ODB=$(SLICE_CTS_ODB) CTS_OUT=$(CHECKS_DIR)/cts/slice \
		PARTITION_VIEWS=$(LAYOUT_HOME)/partition/views \
		$(LAYPNR) -exit scripts/cts_parasitics.tcl > $(CHECKS_DIR)/cts/parasitics.log 2>&1 \
		|| { tail -5 $(CHECKS_DIR)/cts/parasitics.log; exit 1; }
	@for corner in slow fast; do \
		test -s $(CHECKS_DIR)/cts/slice_$$corner.spef || { echo "clocks: no estimate for $$corner"; exit 1; }; \
		ln -sf slice.v $(CHECKS_DIR)/cts/slice_$$corner.v; \
	done
	@failed=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			log=$(CHECKS_DIR)/cts/clock_tree_$${corner}_$${mode}.log; \
			$(FLAT_ENV) SLICE_FINAL=$(CHECKS_DIR)/cts/slice_$$corner FLAT_MODE=$$mode FLAT_CORNER=$$corner \
				$(LAYPNR) -exit scripts/clock_tree.tcl > $$log 2>&1 || failed=1; \
			grep -E "^(flat|clock)" $$log || { tail -5 $$log; failed=1; }; \
		done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "clock tree at cts: PASS"; else echo "clock tree at cts: FAIL"; fi; \
	exit $$failed
