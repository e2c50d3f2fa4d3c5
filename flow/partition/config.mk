# Partition flow settings

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

export PLATFORM         = asap7
export DESIGN_NAME      = dre_partition
export DESIGN_NICKNAME  = partition

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/partition/dre_partition.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/partition_func.sdc
export ASAP7_USE_VT         = LVT SLVT
export CORNER               = WC

# Macros
MACRO_LEF_DIR = $(PLATFORM_DIR)/lef
MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export ADDITIONAL_LEFS = $(MACRO_LEF_DIR)/fakeram_256x128.lef $(MACRO_LEF_DIR)/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB_DIR)/fakeram_256x128.lib $(MACRO_LIB_DIR)/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The core width is the bank row: eight banks of 16.72 um and four
# pin-access channels of 16 um. The height follows from the measured
# cell, tap and macro area at 52% utilisation, in whole rows.
export DIE_AREA  = 0 0 199.92 176.04
export CORE_AREA = 1.08 1.08 198.84 174.96
export BANK_CHANNEL_UM = 16.0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/partition/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/partition/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/common/scan_swap.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/partition/pdn.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0

# Pins
# The minimum distance spreads each group over its span of the edge.
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 0.336

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Placement
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS         = 2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/partition/placement.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/common/scan_enable_tree.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)/common/release.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/common/spares.tcl
export SPARE_PITCH_UM      = 38
export SPARE_SHARE         = 0.022
export SPARE_ANCHORS       = u_error_scale u_bank_ctrl
export SPARE_CLOCK         = clk
export OUTPUT_STAGE_UM     = 16

# Clock tree
# The budget is 250 ps of insertion from clk and 50 ps of skew at SS.
# Timing is repaired after the tree in the hook, once the constraints are
# read again with the clocks propagated.
export CTS_BUF_LIST    = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export PRE_CTS_TCL     = $(FLOW_DIR)/common/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL    = $(FLOW_DIR)/common/after_clock_tree.tcl
export PROJECT_SDC     = $(SDC_FILE)

# Repair
export HOLD_SLACK_MARGIN  = 10

# Placed report
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/common/report_placed.tcl

# A speed grade's settings, which override those above (make TARGET-1ghz)
ifneq ($(SPEED_GRADE),)
include $(FLOW_DIR)/partition/grade_$(SPEED_GRADE).mk
endif

# The four-lane derivative's settings, which override those above (make TARGET-lanes4)
ifneq ($(DERIVATIVE),)
include $(FLOW_DIR)/partition/$(DERIVATIVE).mk
endif
