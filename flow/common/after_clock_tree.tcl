# Timing repair on the built tree

source $::env(FLOW_DIR)/common/scan_reorder.tcl

# Read the constraints again, so that the clocks are propagated and the port
# budgets count from the mean arrival at the port registers
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
if {[info exists ::env(RING_CLOCK_ROOT)]} {
  source $::env(FLOW_DIR)/slice/balance_ring.tcl
}
if {[info exists ::env(SCAN_CLOCK_PORT)]} {
  source $::env(FLOW_DIR)/slice/scan_clock_entry.tcl
}
estimate_parasitics -placement
repair_timing_helper

# Repair hold in shift too, then go back to the func constraints
# The flow repairs one mode, and scan hops between the core and ring trees
# only meet in shift, where both run on scan_clk.
if {[info exists ::env(PROJECT_SHIFT_SDC)]} {
  read_sdc $::env(PROJECT_SHIFT_SDC)
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  read_sdc $::env(PROJECT_SDC)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree at both corners
report_clock_latency -corner slow -digits 1
report_clock_latency -corner fast -digits 1
report_clock_skew -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
puts [format "FIGURE cts_wns_ns %.3f" [expr {[worst_slack -max -corner slow] / 1000.0}]]
puts [format "FIGURE cts_tns_ns %.3f" [expr {[total_negative_slack -max -corner slow] / 1000.0}]]
puts [format "FIGURE cts_hold_ns %.3f" [expr {[worst_slack -min -corner fast] / 1000.0}]]
