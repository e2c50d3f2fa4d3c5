# Flat timing across the hierarchy

source [file dirname [info script]]/flat_load.tcl

proc worst_path {min_max} {
  set path_end [lindex [find_timing_paths -path_delay $min_max -sort_by_slack] 0]
  list [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]
}

# Load the net into the worst setup endpoint with 300 fF, as a broken route would
if {[info exists ::env(CHECK_DEMO_FAULT)] && $::env(CHECK_DEMO_FAULT)} {
  set endpoint [[lindex [find_timing_paths -path_delay max -sort_by_slack] 0] pin]
  set net [get_nets -of_objects $endpoint]
  puts "flat: demo fault, 300 fF added to net [get_full_name $net] at [get_full_name $endpoint]"
  set_load 300 $net
}

# Report the worst setup and hold paths
set failed 0
foreach {check min_max} {setup max hold min} {
  lassign [worst_path $min_max] slack from to
  set verdict [expr {$slack < 0 ? "FAIL" : "ok"}]
  if {$slack < 0} {
    set failed 1
  }
  puts [format "flat: %-5s %-5s %-5s worst slack %8.1f ps  %-4s from %s to %s" $corner $mode $check $slack $verdict $from $to]
}
puts [format "flat: %-5s %-5s setup TNS %.1f ps" $corner $mode [total_negative_slack -max]]

puts "flat timing $corner $mode: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
