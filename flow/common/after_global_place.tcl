# Steps after global placement

source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/scan_enable_tree.tcl
