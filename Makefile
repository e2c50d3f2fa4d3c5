# ORCAS-DRE build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CORES ?= 4

.PHONY: all model-check bench early early-partition early-slice check-partition check-slice check-sources \
	mutants-partition mutants-slice flow-check floorplan-check ci signoff clean

all: synth-partition synth-slice

# Tool commands live in tools/
include tools/synth.mk
include tools/sim.mk
include tools/equiv.mk
-include tools/layout.mk
include tools/checks.mk
include scripts/checks.mk

# Revision B, the base-layer comparison and the hand-off views
-include tools/revb_rtl.mk
-include tools/revb_layout.mk
-include scripts/base_layers.mk
-include tools/handoff.mk

# Cell counts by level, stage and kind
include scripts/census.mk

# The slice's drop by layer
include flow/slice/ir_layers.mk

model-check:
	python3 model/check.py

# The testbench's runs, then the reset-in-record bench (tests/slice); both
# run even when the first fails. The derivative's benches read its own tree
# through a copy of the file list.
bench: $(RTL_FILES)
ifeq ($(RTL_DIR),rtl)
	status=0; tb/run.sh || status=1; tests/slice/run.sh || status=1; exit $$status
else
	sed 's#^rtl/#$(RTL_DIR)/#' tb/files.f > $(RTL_DIR)/../files.f
	status=0; BENCH_FILES=$(RTL_DIR)/../files.f tb/run.sh || status=1; \
		BENCH_FILES=$(RTL_DIR)/../files.f tests/slice/run.sh || status=1; exit $$status
endif

# Sign-off of the sources: lock, design description and testbench
# Partial runs write to folders of their own, since a run empties its folder
# and the whole runs keep build/signoff/CONFIG.
check-partition:
	signoff run -j $(SIGNOFF_CORES) signoff/partition.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/sources-partition

check-slice:
	signoff run -j $(SIGNOFF_CORES) signoff/slice.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/sources-slice

# Both levels side by side, each in its own output folder
check-sources:
	$(MAKE) --no-print-directory -j 2 check-partition check-slice

# The lock check of the 1.0 GHz grade's configurations, with its design
# description, so that a run judges something where no lock is present
.PHONY: lock-1ghz
lock-1ghz:
	signoff run -j $(SIGNOFF_CORES) signoff/partition_1ghz.toml --only lock,design --out build/signoff/lock-partition_1ghz
	signoff run -j $(SIGNOFF_CORES) signoff/slice_1ghz.toml --only lock,design --out build/signoff/lock-slice_1ghz

# The same for the grade's revision B, whose design reads the patched copy
.PHONY: lock-revb-1ghz
lock-revb-1ghz:
	$(MAKE) --no-print-directory revb-tree-1ghz
	signoff run -j $(SIGNOFF_CORES) signoff/partition_revb_1ghz.toml --only lock,design --out build/signoff/lock-partition_revb_1ghz
	signoff run -j $(SIGNOFF_CORES) signoff/slice_revb_1ghz.toml --only lock,design --out build/signoff/lock-slice_revb_1ghz

# The same for the four-lane derivative, whose design reads its own tree
.PHONY: lock-lanes4
lock-lanes4:
	$(MAKE) --no-print-directory lanes-tree LANES=4
	signoff run -j $(SIGNOFF_CORES) signoff/partition_lanes4.toml --only lock,design --out build/signoff/lock-partition_lanes4
	signoff run -j $(SIGNOFF_CORES) signoff/slice_lanes4.toml --only lock,design --out build/signoff/lock-slice_lanes4

mutants-partition:
	signoff run -j $(SIGNOFF_CORES) signoff/partition.toml --only mutants --out build/signoff/mutants-partition

mutants-slice:
	signoff run -j $(SIGNOFF_CORES) signoff/slice.toml --only mutants --out build/signoff/mutants-slice

# Constraints and taps before routing. The slice is judged on its netlist
# until its own flow places it.
early: early-partition early-slice

early-partition: build/partition/placed.def
	signoff run -j $(SIGNOFF_CORES) signoff/partition.toml --early build/partition/placed.def \
		--out build/signoff/early-partition

early-slice: $(SLICE_NETLIST)
	signoff run -j $(SIGNOFF_CORES) signoff/slice.toml --early $(SLICE_NETLIST) \
		--out build/signoff/early-slice

PLACED_DIR = $(patsubst $(CURDIR)/%,%,$(PLACED_HOME))

$(PLACED_DIR)/partition/placed.def:
	$(MAKE) place-partition

# Placed partition against the flow's own reports
flow-check: build/partition/placed.def
	tools/flow_check.sh build/layout/partition

floorplan-check: $(PLACED_DIR)/partition/placed.def
	CHECK_LEVEL=partition CHECK_DEF=$(PLACED_DIR)/partition/placed.def openroad -exit -no_init scripts/check_floorplan.tcl

# The placed slice, on its partition's abstract and its bump period
.PHONY: floorplan-check-slice
floorplan-check-slice:
	CHECK_LEVEL=slice CHECK_DEF=$(PLACED_DIR)/slice/placed.def CHECK_BUMP_PERIOD=$(BUMP_PERIOD_UM) \
		CHECK_PARTITION_LEF=$(LAYOUT_DIR)/partition/views/dre_partition.lef \
		openroad -exit -no_init scripts/check_floorplan.tcl

# The synthesized and the routed partition, each proved equal to the RTL
.PHONY: equiv-partition-both
equiv-partition-both:
	$(MAKE) --no-print-directory equiv-partition EQUIV_NAME=synth EQUIV_NETLIST=$(PARTITION_NETLIST)
	$(MAKE) --no-print-directory equiv-partition EQUIV_NAME=routed EQUIV_NETLIST=$(PARTITION_FINAL).v

# Every project check of the derivative, with the floorplan of both levels
.PHONY: checks-lanes4
checks-lanes4:
	$(MAKE) --no-print-directory checks $(LANES4) CHECKS="$(CHECKS) floorplan-check floorplan-check-slice"

# Every landing runs these. A step that can't run counts as failed.
CI_STEPS = model-check check-sources synth-partition check-incrementer sim-4state \
	place-partition flow-check floorplan-check equiv-partition early-partition \
	views-partition synth-slice early-slice lock-1ghz lock-revb-1ghz lock-lanes4

ci:
	@passed=0; failed=0; failures=""; start=$$SECONDS; \
	for step in $(CI_STEPS); do \
		echo "== ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$step"; echo "== ci: $$step failed"; fi; \
	done; \
	echo "== ci: $$((SECONDS - start)) s, failed:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The whole flow and sign-off: both levels, both revisions, both speeds and
# the four-lane derivative. The builds, the ten sign-off runs, the project's
# checks of every build, both base-layer comparisons and the comparison of
# the DEF files with release 1.2's; scripts/signoff_all.sh says in what order
# and on how many threads. Every step runs even after an earlier one failed,
# and the target fails at the end if any did. A sign-off run counts as passed
# only with SIGNOFF PASS. For the release run, give SIGNOFF_FLAGS=--release:
# sign-off then compares each configuration's figures with runs/signoff.csv
# and writes none, so --record is left out. A run goes on from where an
# earlier part of it stopped with SIGNOFF_RESUME=1, in the same checkout at
# the same commit; a file build/signoff-logs/stop ends a part at the next
# step.
SIGNOFF_FLAGS  ?=
SIGNOFF_RESUME ?= 0
SIGNOFF_RECORD  = $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)
SIGNOFF_LOGS    = build/signoff-logs

.PHONY: build-partition build-slice

build-partition:
	$(MAKE) --no-print-directory synth-partition route-partition

build-slice:
	$(MAKE) --no-print-directory synth-slice route-slice

signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SIGNOFF_RECORD="$(SIGNOFF_RECORD)" SIGNOFF_LOGS=$(SIGNOFF_LOGS) \
		SIGNOFF_RESUME="$(SIGNOFF_RESUME)" \
		MAKE="$(MAKE)" scripts/signoff_all.sh

# The 1.0 GHz speed grade: the same RTL, scripts and constraints with the core
# clock at 1000 ps, the grade's flow settings (flow/*/grade_1ghz.mk) and build
# folders of its own. Any target runs at the grade as TARGET-1ghz, for example
# make build-partition-1ghz build-slice-1ghz checks-1ghz.
GRADE_1GHZ = SPEED_GRADE=1ghz CORE_PERIOD_PS=1000 PERIOD_NS=1.0 \
	SYNTH_DIR=build/synth-1ghz LAYOUT_HOME=$(CURDIR)/build/layout-1ghz CHECKS_DIR=build/checks-1ghz \
	PARTITION_VIEW=build/layout-1ghz/partition/views/dre_partition_slow.lib \
	PARTITION_FINAL=build/layout-1ghz/partition/results/asap7/partition/base/6_final \
	SLICE_FINAL=build/layout-1ghz/slice/results/asap7/slice/eco/6_final \
	PLACED_HOME=$(CURDIR)/build/placed-1ghz PICTURE_SUFFIX=_1ghz BENCH_BUILD=build/bench-1ghz \
	HANDOFF_HOME=$(CURDIR)/build/handoff-1ghz REVB_DIR=build/revb-1ghz

%-1ghz:
	$(MAKE) --no-print-directory $* $(GRADE_1GHZ)

# The four-lane derivative: the frozen RTL with the package's LANES at 4, at
# 850 MHz, with its flow settings (flow/*/lanes4.mk) and build folders of its
# own. Any target runs on it as TARGET-lanes4, for example make
# bench-lanes4 build-partition-lanes4 checks-lanes4.
LANES4 = LANES=4 DERIVATIVE=lanes4 \
	SYNTH_DIR=build/synth-lanes4 LAYOUT_HOME=$(CURDIR)/build/layout-lanes4 CHECKS_DIR=build/checks-lanes4 \
	PARTITION_VIEW=build/layout-lanes4/partition/views/dre_partition_slow.lib \
	PARTITION_FINAL=build/layout-lanes4/partition/results/asap7/partition/base/6_final \
	SLICE_FINAL=build/layout-lanes4/slice/results/asap7/slice/eco/6_final \
	PLACED_HOME=$(CURDIR)/build/placed-lanes4 PICTURE_SUFFIX=_lanes4 BENCH_BUILD=build/bench-lanes4 \
	EQUIV_HOME=build/equiv-lanes4 HANDOFF_HOME=$(CURDIR)/build/handoff-lanes4 \
	BUMP_PERIOD_UM=40 POWER_SOURCES=flow/slice/power_sources_lanes4.toml SIM_4STATE_DIR=build/sim-lanes4

%-lanes4:
	$(MAKE) --no-print-directory $* $(LANES4)

clean:
	rm -rf build/synth build/sim build/equiv build/layout build/partition build/signoff
