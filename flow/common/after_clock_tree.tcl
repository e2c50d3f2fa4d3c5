# Timing repair on the built tree

source $::env(FLOW_DIR)/common/scan_reorder.tcl

# Move clock buffers out of the channels west of the named macros
# A leaf buffer in such a channel draws its current from a few short rails
# between two macros, so it goes just above the macro row instead.
if {[info exists ::env(CLOCK_BUFFER_KEEPOUT_MACROS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepout [expr {round($::env(CLOCK_BUFFER_KEEPOUT_UM) * $dbu)}]
  set channels {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(CLOCK_BUFFER_KEEPOUT_MACROS)} {
      set box [$inst getBBox]
      lappend channels [list [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        $inst setLocation [$box xMin] [expr {$y1 + $keepout / 4}]
        incr moved
        break
      }
    }
  }
  puts "clock: $moved clock buffers moved out of the channels beside $::env(CLOCK_BUFFER_KEEPOUT_MACROS)"
  detailed_placement
}

# Clock the named gates earlier, where a setting asks for it
if {[info exists ::env(EARLY_CLOCK_CELLS)] && $::env(EARLY_CLOCK_CELLS) ne ""} {
  source $::env(FLOW_DIR)/slice/early_clock.tcl
}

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
