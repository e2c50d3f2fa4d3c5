# Revision B layout with laypnr, by spare-cell ECO on revision A

REVB_PARTITION = $(LAYOUT_HOME)/partition/results/asap7/partition/revb
REVB_SLICE     = $(LAYOUT_HOME)/slice/results/asap7/slice/revb
REVB_VIEWS     = $(REVB_PARTITION)/views
REVB_LOGS      = $(LAYOUT_HOME)/partition/logs/asap7/partition/revb

# Revision A's routed partition and final slice, as the flow leaves them
REVB_START       ?= $(call layout_results,partition)
REVB_SLICE_START ?= $(LAYOUT_HOME)/slice/results/asap7/slice/eco

.PHONY: revb-layout eco-partition-revb views-partition-revb slice-revb

revb-layout: eco-partition-revb views-partition-revb slice-revb

# Both changes as flow steps of the variant revb, each from the database that
# the one before wrote, then the stock final report and GDS. The start's DEF
# and GDS are kept beside them for sign-off's frozen check and the base-layer
# comparison.
eco-partition-revb:
	mkdir -p $(REVB_PARTITION)
	rm -f $(REVB_PARTITION)/6_*
	cp $(REVB_START)/6_final.odb $(REVB_PARTITION)/6_eco_start.odb
	cp $(REVB_START)/6_final.sdc $(REVB_PARTITION)/6_eco_start.sdc
	cp $(REVB_START)/6_final.def $(REVB_PARTITION)/6_start.def
	cp $(REVB_START)/6_final.gds $(REVB_PARTITION)/6_start.gds
	$(call layout_flow,partition,$(PARTITION_INPUTS) FLOW_VARIANT=revb \
	  RUN_SCRIPT=$(CURDIR)/flow/revb/round.tcl RUN_LOG_NAME_STEM=6_0_eco_round run)
	test -s $(REVB_PARTITION)/6_eco_round.odb
	$(call layout_flow,partition,$(PARTITION_INPUTS) FLOW_VARIANT=revb \
	  RUN_SCRIPT=$(CURDIR)/flow/revb/flag.tcl RUN_LOG_NAME_STEM=6_0_eco_flag run)
	test -s $(REVB_PARTITION)/6_1_fill.odb
	cp $(REVB_PARTITION)/6_eco_start.sdc $(REVB_PARTITION)/6_1_fill.sdc
	$(call layout_flow,partition,$(PARTITION_INPUTS) FLOW_VARIANT=revb do-6_report do-gds)
	grep -h "^eco: .* uses\|^eco: free\|slack" $(REVB_LOGS)/6_0_eco_round.log $(REVB_LOGS)/6_0_eco_flag.log | grep "^eco:"

# Views of the revision B partition, each corner in a session of its own
views-partition-revb:
	mkdir -p $(REVB_VIEWS)
	for corner in slow:SS typical:TT fast:FF; do \
	  name=$${corner%%:*}; \
	  case $$name in slow) libs="$(call corner_libs,SS)";; typical) libs="$(call corner_libs,TT)";; *) libs="$(call corner_libs,FF)";; esac; \
	  VIEW_LIBS="$$libs" VIEW_CORNER=$$name PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  VIEW_ODB=$(REVB_PARTITION)/6_final.odb VIEW_SDC=$(PARTITION_SDC) \
	  VIEW_LIB=$(REVB_VIEWS)/dre_partition_$$name.lib VIEW_LEF=$(REVB_VIEWS)/dre_partition.lef \
	  $(LAYPNR) -exit flow/partition/views.tcl > $(REVB_VIEWS)/$$name.log 2>&1 || exit 1; \
	  echo "views: revision B dre_partition_$$name.lib"; \
	done

# The slice keeps revision A's database and streams it again with the
# revision B partition. A partition that the merge finds no LEF for is placed
# as an empty box, and mirrored copies then land one partition height off, with
# only a warning: fail on it.
slice-revb:
	mkdir -p $(REVB_SLICE) $(LAYOUT_HOME)/slice/logs/asap7/slice/revb
	rm -f $(REVB_SLICE)/6_*
	for file in 6_final.odb 6_final.def 6_final.spef; do \
	  cp $(REVB_SLICE_START)/$$file $(REVB_SLICE)/$$file || exit 1; \
	done
	cp $(REVB_SLICE_START)/6_final.v $(REVB_SLICE)/6_final.v
	cp $(REVB_SLICE_START)/6_final.v $(REVB_SLICE)/6_start.v
	cp $(REVB_SLICE_START)/6_final.gds $(REVB_SLICE)/6_start.gds
	$(call layout_flow,slice,$(SLICE_INPUTS) FLOW_VARIANT=revb \
	  ADDITIONAL_GDS=$(REVB_PARTITION)/6_final.gds do-gds)
	test -s $(REVB_SLICE)/6_final.gds
	! grep "Macro not found in LEF" $(LAYOUT_HOME)/slice/logs/asap7/slice/revb/6_1_merge.log
