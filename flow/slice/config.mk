# Slice flow settings

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

# The partition's views and GDS, from its own build unless a copy is given
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/layout/partition/views
export PARTITION_GDS   ?= $(PROJECT_ROOT)/build/layout/partition/final.gds

export PLATFORM         = asap7
export DESIGN_NAME      = dre_slice
export DESIGN_NICKNAME  = slice

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/slice/dre_slice.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/slice_func.sdc
export ASAP7_USE_VT         = LVT SLVT
export CORNER               = WC

# Partitions, as their abstract and timing views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/dre_partition.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/dre_partition_slow.lib
export ADDITIONAL_GDS   = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/dre_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/dre_partition_fast.lib

# Floorplan
# Two rows of four partitions (199.92 x 176.04 um) with 10 um channels need
# 829.68 x 352.08 um. The next whole multiples of the 50 um bump period are
# 850 x 400, which leaves 40 um for the spine and about 4 um at the north
# and south edges.
export DIE_AREA  = 0 0 850 400
export CORE_AREA = 1.08 1.08 848.92 398.92
export PARTITION_CHANNEL_UM = 10.0
export SPINE_UM             = 40.0
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/slice/partitions.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/slice/pins.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/common/scan_swap.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/slice/pdn.tcl
export MACRO_ROWS_HALO_X    = 2.0
export MACRO_ROWS_HALO_Y    = 2.0

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 0.096

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
# Each slice chain runs through the two chains of partition i and then its
# share of the spine, so the partition's first scan input stays on the slice
# port as in the RTL. A lockup latch joins the core and ring trees. No chain
# may end on a synchroniser's first stage.
export PLACE_DENSITY       = 0.55
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS         = 8
export SCAN_START_MASTER   = dre_partition
export SCAN_START_PIN      = scan_out[1]
export SCAN_START_CLOCK_PIN = clk
export SCAN_LOCKUP_CELL    = DLLx1_ASAP7_75t_L
export SCAN_NOT_LAST       = *first_stage* *reset_sync.stages?0?*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/common/scan_enable_tree.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/slice/placement.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)/common/release.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/common/spares.tcl
export SPARE_PITCH_UM      = 38
export SPARE_SHARE         = 0.022
export SPARE_ANCHORS       = u_distributor u_collector u_ring
export SPARE_CLOCK         = u_core_clock_mux.u_mux/Y

# Clock tree
# The spine gets 300 ps to each partition's clk and 40 ps of skew, and the
# partitions' views carry their own tree to their registers.
export CTS_BUF_LIST    = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export PRE_CTS_TCL     = $(FLOW_DIR)/common/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL    = $(FLOW_DIR)/common/after_clock_tree.tcl
export PROJECT_SDC     = $(SDC_FILE)
export RING_CLOCK_ROOT = u_ring_clock_mux.u_mux/Y
export SCAN_CLOCK_PORT = scan_clk
export SCAN_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export SCAN_CLOCK_MUX = AO22x2_ASAP7_75t_L
export PROJECT_SHIFT_SDC = $(PROJECT_ROOT)/constraints/slice_shift.sdc

# Repair
export HOLD_SLACK_MARGIN  = 10

# Hold ECO on the routed slice
# Hold is repaired again on the extracted layout, in both modes, with the
# same margin as in the flow.
export ECO_HOLD_MARGIN = 10

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/slice/layer_rc.tcl

# Placed report
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/common/report_placed.tcl

# A speed grade's settings, which override those above (make TARGET-1ghz)
ifneq ($(SPEED_GRADE),)
include $(FLOW_DIR)/slice/grade_$(SPEED_GRADE).mk
endif

# The four-lane derivative's settings, which override those above (make TARGET-lanes4)
ifneq ($(DERIVATIVE),)
include $(FLOW_DIR)/slice/$(DERIVATIVE).mk
endif
