# Hand-off views of both revisions, with laypnr and the open tools

LAYPNR        ?= /usr/local/bin/laypnr
LAYOUT_CORES  ?= 4
LAYOUT_HOME   ?= $(CURDIR)/build/layout
HANDOFF_HOME  ?= $(CURDIR)/build/handoff

# Routed databases of each revision, as a path without its extension
# (.odb, .v, .def, .gds). Give other paths on the command line to hand off
# another build.
HANDOFF_A_PARTITION ?= $(LAYOUT_HOME)/partition/results/asap7/partition/base/6_final
HANDOFF_A_SLICE     ?= $(LAYOUT_HOME)/slice/results/asap7/slice/eco/6_final
HANDOFF_B_PARTITION ?= $(LAYOUT_HOME)/partition/results/asap7/partition/revb/6_final
HANDOFF_B_SLICE     ?= $(LAYOUT_HOME)/slice/results/asap7/slice/revb/6_final
HANDOFF_CONSTRAINTS ?= $(CURDIR)/constraints
HANDOFF_BUMPS       ?= $(CURDIR)/flow/slice/power_sources.toml

# Kit views
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_LIB_DIR  = $(HANDOFF_PLATFORM)/lib/NLDM
HANDOFF_LEF_DIR  = $(HANDOFF_PLATFORM)/lef
HANDOFF_TECH_LEF = $(HANDOFF_LEF_DIR)/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS = $(HANDOFF_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(HANDOFF_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
HANDOFF_MACRO_LEFS = $(HANDOFF_LEF_DIR)/fakeram_256x128.lef $(HANDOFF_LEF_DIR)/fakeregfile_64x64.lef
HANDOFF_MACRO_LIBS = $(HANDOFF_LIB_DIR)/fakeram_256x128.lib $(HANDOFF_LIB_DIR)/fakeregfile_64x64.lib
handoff_libs = $(sort $(wildcard $(HANDOFF_LIB_DIR)/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*) \
  $(wildcard $(HANDOFF_LIB_DIR)/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*)) $(HANDOFF_MACRO_LIBS)

# Budgeted power of the macros for the drop analysis, in watts
HANDOFF_MACRO_POWER = fakeram_256x128 5e-3 fakeregfile_64x64 1.5e-3
HANDOFF_VOLTS = 0.7

HANDOFF_RUN = $(LAYPNR) -threads $(LAYOUT_CORES) -exit
HANDOFF_DRAW = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(LAYOUT_CORES) -exit

.PHONY: handoff

# Both revisions at 850 MHz, and both at the 1.0 GHz grade into
# build/handoff-1ghz. Each runs even if another failed, and the target fails
# at the end if any did.
handoff:
	@failed=""; \
	for revision in A B A-1ghz B-1ghz; do \
		echo "== handoff: revision $$revision"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-$$revision || failed="$$failed $$revision"; \
	done; \
	echo "== handoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# Steps of one revision, $(1) = A or B
define handoff_revision
HANDOFF_$(1)  = $(HANDOFF_HOME)/$(1)
HANDOFF_$(1)_INPUTS = $$(addprefix $$(HANDOFF_$(1)_PARTITION),.odb .v .def .gds) \
  $$(addprefix $$(HANDOFF_$(1)_SLICE),.odb .v .def .gds)

.PHONY: handoff-$(1) handoff-$(1)-inputs handoff-$(1)-views handoff-$(1)-netlists handoff-$(1)-spef \
  handoff-$(1)-gds handoff-$(1)-timing handoff-$(1)-check handoff-$(1)-ir handoff-$(1)-spares

# Empty the folder, then run every step in order
handoff-$(1): handoff-$(1)-inputs
	rm -rf $$(HANDOFF_$(1))
	$$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-$(1)-views handoff-$(1)-netlists \
	  handoff-$(1)-spef handoff-$(1)-gds handoff-$(1)-timing handoff-$(1)-check handoff-$(1)-ir handoff-$(1)-spares \
	  $$(HANDOFF_$(1)_EXTRA)
	cd $$(HANDOFF_$(1)) && { cat work/timing/summary.txt; grep -h "^ir: .* worst drop" work/ir/*.log; \
	  grep -h "^spares:" work/spares_*.log reports/spares/share_and_reach.rpt; \
	  grep -h "^gds: PASS" work/gds.log; grep -h "^views: PASS" work/read_views.log; \
	  cat work/changes.txt 2>/dev/null || true; } > summary.txt
	cd $$(HANDOFF_$(1)) && find . -type f ! -path './work/*' ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff $(1): summary"; cat $$(HANDOFF_$(1))/summary.txt
	@echo "handoff $(1): done, $$(HANDOFF_$(1))"

# A missing input stops the revision
handoff-$(1)-inputs:
	@missing=0; \
	for file in $$(HANDOFF_$(1)_INPUTS) $(HANDOFF_BUMPS); do \
		if [ ! -s $$$$file ]; then echo "handoff $(1): missing input $$$$file"; missing=1; fi; \
	done; \
	if [ $$$$missing -ne 0 ]; then echo "handoff $(1): FAIL, inputs missing"; exit 1; fi; \
	echo "handoff $(1): inputs $$(HANDOFF_$(1)_PARTITION).* and $$(HANDOFF_$(1)_SLICE).*"

# Partition abstract and timing views, each corner in a session of its own
handoff-$(1)-views: handoff-$(1)-inputs
	mkdir -p $$(HANDOFF_$(1))/abstract $$(HANDOFF_$(1))/work/views
	@for corner in slow typical fast; do \
	  case $$$$corner in slow) libs="$$(call handoff_libs,SS)";; typical) libs="$$(call handoff_libs,TT)";; *) libs="$$(call handoff_libs,FF)";; esac; \
	  VIEW_LIBS="$$$$libs" VIEW_CORNER=$$$$corner PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	  VIEW_ODB=$$(HANDOFF_$(1)_PARTITION).odb VIEW_SDC=$(HANDOFF_CONSTRAINTS)/partition_func.sdc \
	  VIEW_LIB=$$(HANDOFF_$(1))/work/views/dre_partition_$$$$corner.lib \
	  VIEW_LEF=$$(HANDOFF_$(1))/abstract/dre_partition.lef \
	  $(HANDOFF_RUN) flow/partition/views.tcl > $$(HANDOFF_$(1))/work/views/$$$$corner.log 2>&1 || exit 1; \
	  cp $$(HANDOFF_$(1))/work/views/dre_partition_$$$$corner.lib $$(HANDOFF_$(1))/abstract/; \
	  echo "handoff $(1): dre_partition_$$$$corner.lib"; \
	done
	test -s $$(HANDOFF_$(1))/abstract/dre_partition.lef

handoff-$(1)-netlists: handoff-$(1)-inputs
	mkdir -p $$(HANDOFF_$(1))/netlist
	cp $$(HANDOFF_$(1)_PARTITION).v $$(HANDOFF_$(1))/netlist/dre_partition.v
	cp $$(HANDOFF_$(1)_SLICE).v $$(HANDOFF_$(1))/netlist/dre_slice.v

# One extraction a level, since the kit's rules hold one RC corner. Each
# corner's file is a link to it.
handoff-$(1)-spef: handoff-$(1)-inputs
	mkdir -p $$(HANDOFF_$(1))/spef $$(HANDOFF_$(1))/work
	@for level in partition slice; do \
	  case $$$$level in partition) odb=$$(HANDOFF_$(1)_PARTITION).odb;; *) odb=$$(HANDOFF_$(1)_SLICE).odb;; esac; \
	  EXTRACT_ODB=$$$$odb EXTRACT_SPEF=$$(HANDOFF_$(1))/spef/dre_$$$$level.spef PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	  $(HANDOFF_RUN) flow/handoff/extract.tcl > $$(HANDOFF_$(1))/work/extract_$$$$level.log 2>&1 || exit 1; \
	  tail -1 $$(HANDOFF_$(1))/work/extract_$$$$level.log; \
	  for corner in slow typical fast; do \
	    ln -f $$(HANDOFF_$(1))/spef/dre_$$$$level.spef $$(HANDOFF_$(1))/spef/dre_$$$${level}_$$$$corner.spef; \
	  done; \
	  rm $$(HANDOFF_$(1))/spef/dre_$$$$level.spef; \
	done

# Slice GDS with this revision's partition merged, read back by KLayout
handoff-$(1)-gds: handoff-$(1)-views
	mkdir -p $$(HANDOFF_$(1))/gds $$(HANDOFF_$(1))/work
	@$$(PYTHON_EXE) flow/handoff/merge_gds.py --slice $$(HANDOFF_$(1)_SLICE).gds --partition $$(HANDOFF_$(1)_PARTITION).gds \
	  --slice-def $$(HANDOFF_$(1)_SLICE).def --partition-lef $$(HANDOFF_$(1))/abstract/dre_partition.lef \
	  --out $$(HANDOFF_$(1))/gds/dre_slice.gds | tee $$(HANDOFF_$(1))/work/gds.log
	grep -q "^gds: PASS" $$(HANDOFF_$(1))/work/gds.log

# Timing of each level, mode and corner, the slice flat with the partition
# netlists. The slow sessions also write the constraints as applied.
handoff-$(1)-timing: handoff-$(1)-spef handoff-$(1)-netlists
	mkdir -p $$(HANDOFF_$(1))/reports/timing $$(HANDOFF_$(1))/sdc $$(HANDOFF_$(1))/work/timing
	rm -f $$(HANDOFF_$(1))/work/timing/summary.txt
	@for level in partition slice; do for mode in func shift; do \
	  for corner in slow typical fast; do \
	    case $$$$corner in slow) libs="$$(call handoff_libs,SS)";; typical) libs="$$(call handoff_libs,TT)";; *) libs="$$(call handoff_libs,FF)";; esac; \
	    sdc_out=""; [ $$$$corner = slow ] && sdc_out=$$(HANDOFF_$(1))/sdc/dre_$$$${level}_$$$$mode.sdc; \
	    log=$$(HANDOFF_$(1))/work/timing/$$$${level}_$$$${mode}_$$$$corner.log; \
	    TIMING_LEVEL=$$$$level TIMING_MODE=$$$$mode TIMING_CORNER=$$$$corner TIMING_LIBS="$$$$libs" \
	    TIMING_REPORT=$$(HANDOFF_$(1))/reports/timing/$$$${level}_$$$${mode}_$$$$corner.rpt \
	    TIMING_SDC=$(HANDOFF_CONSTRAINTS)/$$$${level}_$$$$mode.sdc SDC_OUT=$$$$sdc_out \
	    PARTITION_NETLIST=$$(HANDOFF_$(1))/netlist/dre_partition.v SLICE_NETLIST=$$(HANDOFF_$(1))/netlist/dre_slice.v \
	    TIMING_SPEF=$$(HANDOFF_$(1))/spef/dre_$$$${level}_$$$$corner.spef \
	    PARTITION_SPEF=$$(HANDOFF_$(1))/spef/dre_partition_$$$$corner.spef \
	    $(HANDOFF_RUN) flow/handoff/timing.tcl > $$$$log 2>&1 || { tail -5 $$$$log; exit 1; }; \
	    grep "^timing: $$$$level" $$$$log | tail -1 | tee -a $$(HANDOFF_$(1))/work/timing/summary.txt; \
	  done; \
	done; done

# Read the abstract, the Liberty and the netlists back, link the slice on the
# abstract, and read each written SDC on its netlists without a warning
handoff-$(1)-check: handoff-$(1)-views handoff-$(1)-timing
	mkdir -p $$(HANDOFF_$(1))/work
	@TECH_LEF=$(HANDOFF_TECH_LEF) CELL_LEFS="$(HANDOFF_CELL_LEFS) $(HANDOFF_MACRO_LEFS)" \
	  PARTITION_LEF=$$(HANDOFF_$(1))/abstract/dre_partition.lef CELL_LIBS="$$(call handoff_libs,TT)" \
	  SLICE_NETLIST=$$(HANDOFF_$(1))/netlist/dre_slice.v \
	  $(HANDOFF_RUN) flow/handoff/read_views.tcl > $$(HANDOFF_$(1))/work/read_views.log 2>&1; \
	  status=$$$$?; grep "^views:" $$(HANDOFF_$(1))/work/read_views.log; exit $$$$status
	@for level in partition slice; do for mode in func shift; do \
	  log=$$(HANDOFF_$(1))/work/read_constraints_$$$${level}_$$$$mode.log; \
	  CELL_LIBS="$$(call handoff_libs,TT)" CONSTRAINTS_LEVEL=$$$$level \
	  PARTITION_NETLIST=$$(HANDOFF_$(1))/netlist/dre_partition.v SLICE_NETLIST=$$(HANDOFF_$(1))/netlist/dre_slice.v \
	  CONSTRAINTS_FILE=$$(HANDOFF_$(1))/sdc/dre_$$$${level}_$$$$mode.sdc \
	  $(HANDOFF_RUN) flow/handoff/read_constraints.tcl > $$$$log 2>&1 || { tail -5 $$$$log; exit 1; }; \
	  grep "^constraints:" $$$$log; \
	  if grep -E "^\[(WARNING|ERROR) STA" $$$$log; then echo "handoff $(1): dre_$$$${level}_$$$$mode.sdc read with warnings"; exit 1; fi; \
	done; done

# Static drop and map of each rail, the partition fed over its supply pins
# and the slice at its bumps, with each partition drawing what the partition
# run found. OpenROAD solves the grid: the router's own solver read the
# partitions' nodes of slice-route-8 at a third of the drop that OpenROAD and
# the sign-off IR check read there.
handoff-$(1)-ir: handoff-$(1)-views
	mkdir -p $$(HANDOFF_$(1))/reports/ir $$(HANDOFF_$(1))/work/ir
	@for rail in VDD VSS; do \
	  IR_LEVEL=partition IR_RAIL=$$$$rail IR_VOLTS=$(HANDOFF_VOLTS) IR_LIBS="$$(call handoff_libs,TT)" \
	  TECH_LEF=$(HANDOFF_TECH_LEF) IR_LEFS="$(HANDOFF_CELL_LEFS) $(HANDOFF_MACRO_LEFS)" \
	  IR_DEF=$$(HANDOFF_$(1)_PARTITION).def IR_SDC=$(HANDOFF_CONSTRAINTS)/partition_func.sdc \
	  PLATFORM_DIR=$(HANDOFF_PLATFORM) IR_LAYER_RC=flow/slice/layer_rc.tcl \
	  IR_MACRO_POWER="$(HANDOFF_MACRO_POWER)" IR_SOURCES= IR_POWER_OUT=$$(HANDOFF_$(1))/work/ir/partition_power.txt \
	  IR_WORK=$$(HANDOFF_$(1))/work/ir IR_REPORT=$$(HANDOFF_$(1))/reports/ir/partition_$$$$rail.rpt \
	  IR_MAP=$$(HANDOFF_$(1))/reports/ir/partition_$$$$rail.png IR_GRID=2 IR_RESOLUTION=0.1 \
	  $(HANDOFF_DRAW) flow/handoff/ir.tcl > $$(HANDOFF_$(1))/work/ir/partition_$$$$rail.log 2>&1 \
	  || { tail -5 $$(HANDOFF_$(1))/work/ir/partition_$$$$rail.log; exit 1; }; \
	  grep "^ir: partition $$$$rail worst\|^ir: drop map" $$(HANDOFF_$(1))/work/ir/partition_$$$$rail.log; \
	done
	@power=$$$$(cat $$(HANDOFF_$(1))/work/ir/partition_power.txt); \
	for rail in VDD VSS; do \
	  IR_LEVEL=slice IR_RAIL=$$$$rail IR_VOLTS=$(HANDOFF_VOLTS) \
	  IR_LIBS="$$(call handoff_libs,TT) $$(HANDOFF_$(1))/abstract/dre_partition_typical.lib" \
	  TECH_LEF=$(HANDOFF_TECH_LEF) IR_LEFS="$(HANDOFF_CELL_LEFS) $$(HANDOFF_$(1))/abstract/dre_partition.lef" \
	  IR_DEF=$$(HANDOFF_$(1)_SLICE).def IR_SDC=$(HANDOFF_CONSTRAINTS)/slice_func.sdc \
	  PLATFORM_DIR=$(HANDOFF_PLATFORM) IR_LAYER_RC=flow/slice/layer_rc.tcl \
	  IR_MACRO_POWER="dre_partition $$$$power" IR_SOURCES=$(HANDOFF_BUMPS) \
	  IR_WORK=$$(HANDOFF_$(1))/work/ir IR_REPORT=$$(HANDOFF_$(1))/reports/ir/slice_$$$$rail.rpt \
	  IR_MAP=$$(HANDOFF_$(1))/reports/ir/slice_$$$$rail.png IR_GRID=5 IR_RESOLUTION=0.4 \
	  $(HANDOFF_DRAW) flow/handoff/ir.tcl > $$(HANDOFF_$(1))/work/ir/slice_$$$$rail.log 2>&1 \
	  || { tail -5 $$(HANDOFF_$(1))/work/ir/slice_$$$$rail.log; exit 1; }; \
	  grep "^ir: slice $$$$rail worst\|^ir: drop map" $$(HANDOFF_$(1))/work/ir/slice_$$$$rail.log; \
	done

# Spare cells free and in use, and the share and reach that the project checks
handoff-$(1)-spares: handoff-$(1)-inputs
	mkdir -p $$(HANDOFF_$(1))/reports/spares $$(HANDOFF_$(1))/work
	@for level in partition slice; do \
	  case $$$$level in partition) odb=$$(HANDOFF_$(1)_PARTITION).odb;; *) odb=$$(HANDOFF_$(1)_SLICE).odb;; esac; \
	  SPARES_ODB=$$$$odb SPARES_LEVEL=$$$$level SPARES_REPORT=$$(HANDOFF_$(1))/reports/spares/$$$$level.rpt \
	  $(HANDOFF_RUN) flow/handoff/spares.tcl > $$(HANDOFF_$(1))/work/spares_$$$$level.log 2>&1 || exit 1; \
	  grep "^spares:" $$(HANDOFF_$(1))/work/spares_$$$$level.log; \
	done
	@python3 scripts/spares.py --partition $$(HANDOFF_$(1)_PARTITION).def --slice $$(HANDOFF_$(1)_SLICE).def \
	  > $$(HANDOFF_$(1))/reports/spares/share_and_reach.rpt 2>&1; \
	  cat $$(HANDOFF_$(1))/reports/spares/share_and_reach.rpt; \
	  grep -qE "^spares: (PASS|FAIL)$$$$" $$(HANDOFF_$(1))/reports/spares/share_and_reach.rpt
endef

$(eval $(call handoff_revision,A))
$(eval $(call handoff_revision,B))

# Revision B also hands off its two change scripts with their patches, the
# lines that each script printed on the routed partition, and the
# equivalence of its routed partition with the patched RTL, in two steps
HANDOFF_B_EXTRA = handoff-B-changes
HANDOFF_B_LOGS ?= $(dir $(HANDOFF_B_PARTITION))../../../../logs/asap7/partition/revb

.PHONY: handoff-B-changes
handoff-B-changes: handoff-B-inputs
	mkdir -p $(HANDOFF_B)/changes $(HANDOFF_B)/reports/changes $(HANDOFF_B)/work
	cp flow/revb/eco.tcl flow/revb/round.tcl flow/revb/flag.tcl eco/rounding.patch eco/exception.patch \
	  $(HANDOFF_B)/changes/
	@for change in round flag; do \
	  grep "^eco:" $(HANDOFF_B_LOGS)/6_0_eco_$$change.log > $(HANDOFF_B)/reports/changes/$$change.rpt || exit 1; \
	  grep "^eco: $$change uses" $(HANDOFF_B)/reports/changes/$$change.rpt || exit 1; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-partition-revb \
	  REVB_NETLIST=$(HANDOFF_B_PARTITION).v REVB_EQUIV_NAME=handoff > $(HANDOFF_B)/work/equivalence.log 2>&1 \
	  || { tail -5 $(HANDOFF_B)/work/equivalence.log; exit 1; }
	{ echo "equivalence: step 1, $(REVB_SYNTH_NETLIST) against the patched RTL"; \
	  grep -h "Verdict" $(REVB_REAL_DIR)/equiv-synth/equiv.log; \
	  echo "equivalence: step 2, $(HANDOFF_B_PARTITION).v against that synthesis"; \
	  grep -h "Verdict" $(REVB_REAL_DIR)/equiv-handoff/equiv.log; } > $(HANDOFF_B)/reports/changes/equivalence.rpt
	grep -c "Verdict: EQUIVALENT (exit 0)" $(HANDOFF_B)/reports/changes/equivalence.rpt | grep -qx 2
	{ grep -h "^eco: .* uses" $(HANDOFF_B)/reports/changes/*.rpt; \
	  echo "equivalence: routed partition against the patched RTL, 2 of 2 steps EQUIVALENT"; } \
	  | tee $(HANDOFF_B)/work/changes.txt
