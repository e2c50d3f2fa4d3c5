# The project's own sign-off checks on the final layouts

PARTITION_FINAL ?= build/layout/partition/results/asap7/partition/base/6_final
SLICE_FINAL     ?= build/layout/slice/results/asap7/slice/eco/6_final
CHECKS_DIR      ?= build/checks
CHECKS_THREADS  ?= 3

# Every check runs, and the target fails at the end if one of them failed
CHECKS = check-flat-timing check-clock-tree check-spares check-slvt check-scan sim-4state

.PHONY: checks check-spares check-slvt check-scan check-spares-demo check-slvt-demo check-scan-demo

checks:
	@failed=""; \
	for check in $(CHECKS); do \
		echo "== checks: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "== checks: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

check-spares:
	python3 scripts/spares.py --partition $(PARTITION_FINAL).def --slice $(SLICE_FINAL).def

check-slvt:
	python3 scripts/slvt_share.py --partition $(PARTITION_FINAL).v --slice $(SLICE_FINAL).v

check-scan:
	python3 scripts/scan_chains.py --partition $(PARTITION_FINAL) --slice $(SLICE_FINAL) --models sim \
		--work $(CHECKS_DIR)/scan --threads $(CHECKS_THREADS)

# Each demonstration gives its check a bad input, and passes only when the check
# loaded the design, applied the fault and failed
define demo_fails
@mkdir -p $(CHECKS_DIR)
@$(1) > $(CHECKS_DIR)/$(2).log 2>&1; cat $(CHECKS_DIR)/$(2).log; \
if grep -q "demo fault" $(CHECKS_DIR)/$(2).log && grep -q ": FAIL$$" $(CHECKS_DIR)/$(2).log; then \
	echo "demo: the check failed as it should"; \
else echo "demo: the check did not fail on its bad input"; exit 1; fi
endef

check-spares-demo:
	$(call demo_fails,python3 scripts/spares.py --partition $(PARTITION_FINAL).def --slice $(SLICE_FINAL).def --demo-fault,spares_demo)

check-slvt-demo:
	$(call demo_fails,python3 scripts/slvt_share.py --partition $(PARTITION_FINAL).v --slice $(SLICE_FINAL).v --demo-fault,slvt_demo)

# The scan demonstration simulates the partition alone, because the flat slice
# takes some twenty minutes to build.
check-scan-demo:
	$(call demo_fails,python3 scripts/scan_chains.py --partition $(PARTITION_FINAL) --slice $(SLICE_FINAL) --models sim \
		--work $(CHECKS_DIR)/scan-demo --threads $(CHECKS_THREADS) --levels partition --demo-fault,scan_demo)

# The same checks on revision B of a build: its partition inside revision A's
# slice, streamed again, and the four-state run of the patched RTL. The grade
# runs them as checks-revb-1ghz.
REVB_CHECKS = check-flat-timing check-clock-tree check-spares check-slvt check-scan sim-4state-revb
REVB_CHECKS_HOME = $(patsubst $(CURDIR)/%,%,$(LAYOUT_HOME))

.PHONY: checks-revb
checks-revb:
	$(MAKE) --no-print-directory checks CHECKS="$(REVB_CHECKS)" CHECKS_DIR=$(CHECKS_DIR)-revb \
		PARTITION_FINAL=$(REVB_CHECKS_HOME)/partition/results/asap7/partition/revb/6_final \
		SLICE_FINAL=$(REVB_CHECKS_HOME)/slice/results/asap7/slice/revb/6_final

# The partitions' DEF files of release 1.2, against the sums of that release
# run (runs/release-1-2.defs.sha256, whose slice lines stay as the release's
# record). The mended collector and ring are in the slice top only, so both
# revisions of the partition at both speeds must come out as released; the
# slices are laid out again. A build that changed a partition fails.
RELEASE_DEFS ?= runs/release-1-2.defs.sha256
RELEASE_DEFS_KEPT = /partition/

.PHONY: check-release-defs check-release-defs-demo
check-release-defs:
	@grep '$(RELEASE_DEFS_KEPT)' $(RELEASE_DEFS) | sha256sum --check --strict && echo "release-defs: PASS" \
		|| { echo "release-defs: FAIL"; exit 1; }

# One sum changed in a copy of the list, with the rule above
check-release-defs-demo:
	@mkdir -p $(CHECKS_DIR)
	sed '1s/^./0/;1s/^00/01/' $(RELEASE_DEFS) > $(CHECKS_DIR)/release_defs_bad.sha256
	$(call demo_fails,{ echo "demo fault: first sum changed"; $(MAKE) --no-print-directory check-release-defs RELEASE_DEFS=$(CHECKS_DIR)/release_defs_bad.sha256; },release_defs_demo)
