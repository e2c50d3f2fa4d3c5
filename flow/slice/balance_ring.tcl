# Ring tree balance

# The tree builder balances each clock alone, and the ring tree comes out
# some 250 ps shorter than the core tree. In shift both run on scan_clk, and
# every scan hop from a ring flop to a core flop then fails hold. Delay the
# root of the ring tree until its registers meet the core registers' mean.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
lassign [split $::env(RING_CLOCK_ROOT) /] root_inst root_pin

proc mean_arrivals {} {
  set sums {}
  set counts {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDFH* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set clock [get_property [lindex [get_property $pin clocks] 0] full_name]
    if {$clock eq ""} {
      continue
    }
    dict incr counts $clock
    set sum [expr {[dict exists $sums $clock] ? [dict get $sums $clock] : 0.0}]
    dict set sums $clock [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set means {}
  dict for {clock sum} $sums {
    dict set means $clock [expr {$sum / [dict get $counts $clock]}]
  }
  return $means
}

estimate_parasitics -placement
set means [mean_arrivals]
set gap [expr {[dict get $means core_clk] - [dict get $means ring_clk]}]
puts [format "ring balance: core %.1f ps, ring %.1f ps" [dict get $means core_clk] [dict get $means ring_clk]]

# Add buffers one at a time between the ring mux and its tree
set driver [[$block findInst $root_inst] findITerm $root_pin]
set location [[$block findInst $root_inst] getLocation]
set added {}
while {$gap > 15.0 && [llength $added] < 40} {
  set tree_net [$driver getNet]
  set name "ring_clock_delay_[llength $added]"
  set buffer [odb::dbInst_create $block $delay_master $name]
  set net [odb::dbNet_create $block "${name}_in"]
  $driver disconnect
  $driver connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  lappend added $name
  estimate_parasitics -placement
  set means [mean_arrivals]
  set gap [expr {[dict get $means core_clk] - [dict get $means ring_clk]}]
}
# Legalise the chain and take buffers out again where it overshoots
# Stacked on one spot, the buffers look faster to the estimate than they
# are once they stand in a row. The chain never ends later than the core
# mean, because the extracted ring came out some 30 ps later than estimated
# and set the flat insertion delay in shift.
detailed_placement
estimate_parasitics -placement
set means [mean_arrivals]
set gap [expr {[dict get $means core_clk] - [dict get $means ring_clk]}]
while {$gap < 0.0 && [llength $added] > 0} {
  set head [$block findInst [lindex $added end]]
  set head_net [$driver getNet]
  set next_net [[$head findITerm Y] getNet]
  odb::dbInst_destroy $head
  odb::dbNet_destroy $head_net
  $driver connect $next_net
  set added [lrange $added 0 end-1]
  estimate_parasitics -placement
  set means [mean_arrivals]
  set gap [expr {[dict get $means core_clk] - [dict get $means ring_clk]}]
}
if {[llength $added] > 0} {
  set_dont_touch [get_cells $added]
}
puts [format "ring balance: %d delay buffers, ring %.1f ps from the core mean" [llength $added] $gap]
