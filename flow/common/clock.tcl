# Clock tree settings

# Estimate clock wires on M5, as the tree is routed there
set_wire_rc -clock -layer M5

# Give the partitions' clock pins a feed of their own, where a setting asks
if {[info exists ::env(PARTITION_CLOCK_ROOT_CELL)]} {
  source $::env(FLOW_DIR)/slice/partition_clock.tcl
}
