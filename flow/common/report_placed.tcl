# Placed timing and area

estimate_parasitics -placement

# Report the worst paths at the slow corner
puts "== setup, slow corner, placement parasitics"
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
puts "== hold, fast corner"
report_checks -corner fast -path_delay min -group_path_count 2 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Measure area and utilisation as the flow counts them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
set taps 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set taps [expr {$taps + $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "FIGURE cells %d" $count]
puts [format "FIGURE cell_area_um2 %.1f" $cells]
puts [format "FIGURE tap_area_um2 %.1f" $taps]
puts [format "FIGURE macro_area_um2 %.1f" $macros]
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE utilisation_pct %.1f" [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]

# Slacks are in the library's unit, picoseconds
puts [format "FIGURE wns_ns %.3f" [expr {[worst_slack -max -corner slow] / 1000.0}]]
puts [format "FIGURE tns_ns %.3f" [expr {[total_negative_slack -max -corner slow] / 1000.0}]]
puts [format "FIGURE hold_ns %.3f" [expr {[worst_slack -min -corner fast] / 1000.0}]]

# Estimate congestion with a global route
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt
