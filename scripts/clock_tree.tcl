# Clock insertion delay and skew on the flat slice

source [file dirname [info script]]/flat_load.tcl

set insertion_limit 590.0
set skew_limit 100.0

# Measure the tree alone, without the derate for on-chip variation
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Collect the register clock pins and the macro clock pins, less the clock gates
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    lappend sinks $pin
  }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set sinks [concat $sinks [get_pins -of_objects $macro -filter "is_clock == 1"]]
}

# Slow one leaf clock pin by 300 fF on its net, as a broken tree route would
if {[info exists ::env(CHECK_DEMO_FAULT)] && $::env(CHECK_DEMO_FAULT)} {
  set victim [lindex $sinks 0]
  set net [get_nets -of_objects $victim]
  puts "clocks: demo fault, 300 fF added to net [get_full_name $net] at [get_full_name $victim]"
  set_load 300 $net
}

# Group the rising arrival at each sink by its clock
set arrivals {}
set unclocked {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrival [expr {[$pin arrival rise max] * 1e12}]
  foreach clock $clocks {
    dict lappend arrivals [get_name $clock] [list $arrival [get_full_name $pin]]
  }
}
puts "clocks: [llength $sinks] sinks, $corner corner, mode $mode"

# Fail on a sink that no clock of the mode reaches
set failed 0
if {[llength $unclocked] > 0} {
  puts "clocks: [llength $unclocked] sinks reached by no clock, such as [lindex $unclocked 0]  FAIL"
  set failed 1
}

# Compare insertion and skew of each clock with the limits
dict for {clock list} $arrivals {
  set sorted [lsort -real -index 0 $list]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set verdict ok
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    set failed 1
  }
  puts [format "clocks: %-5s %-5s %-8s %6d sinks  insertion %5.1f to %5.1f ps  skew %5.1f ps  %s" \
    $corner $mode $clock [llength $sorted] $earliest $latest $skew $verdict]
  puts "clocks:   latest   $latest_pin"
  puts "clocks:   earliest $earliest_pin"
}

puts "clock tree $corner $mode: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
