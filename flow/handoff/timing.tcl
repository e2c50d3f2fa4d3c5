# Timing reports of one level, mode and corner

set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report $::env(TIMING_REPORT)

# Link the netlists on the corner's cells and macros. The slice is timed
# flat, with the partition netlist in each of its places.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
if {$level eq "slice"} {
  read_verilog $::env(SLICE_NETLIST)
  link_design dre_slice
} else {
  link_design dre_partition
}
puts "timing: $level linked, $mode at the $corner corner"

# Apply the mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Annotate the extracted parasitics
read_spef $::env(TIMING_SPEF)
set partitions {}
if {$level eq "slice"} {
  set partitions [get_cells -filter "ref_name == dre_partition" *]
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
  }
}
puts "timing: parasitics read for $level and [llength $partitions] partitions"

# Apply the mode again, and annotate again after it
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick from the arrivals as they stand. Before the
# parasitics that pick was 39 ps early in the grade's partition, and its
# output paths read 46 ps worse than sign-off's. A load that the
# constraints set after the parasitics is timed only once they are read
# again.
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# Derate the macros inside the partitions, which have a typical view only
# The slice's constraints cannot name them, so the partition's 10% is set
# here, as in the flat timing load.
if {$level eq "slice"} {
  foreach macro {fakeram_256x128 fakeregfile_64x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
  }
  puts "timing: macros in the partitions derated by 10%"
}

# Write the reports
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
set tns [total_negative_slack -max]
set summary [format "%s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $level $mode $corner $worst_setup $tns $worst_hold]
set out [open $report w]
puts $out "Timing of $level in mode $mode at the $corner corner"
puts $out ""
puts $out "netlists   [file tail $::env(PARTITION_NETLIST)] [expr {$level eq "slice" ? [file tail $::env(SLICE_NETLIST)] : ""}]"
puts $out "spef       [file tail $::env(TIMING_SPEF)] [expr {$level eq "slice" ? "and [file tail $::env(PARTITION_SPEF)] in each partition" : ""}]"
puts $out "sdc        [file tail $::env(TIMING_SDC)]"
puts $out "summary    $summary"
puts $out ""
close $out
set redirect [list >> $report]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 {*}$redirect
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 {*}$redirect
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 {*}$redirect
report_clock_skew -setup -digits 1 {*}$redirect
report_clock_skew -hold -digits 1 {*}$redirect

# Write the constraints as applied, with every helper resolved
if {[info exists ::env(SDC_OUT)] && $::env(SDC_OUT) ne ""} {
  write_sdc -no_timestamp $::env(SDC_OUT)
  puts "timing: constraints written to $::env(SDC_OUT)"
}
puts "timing: $summary"
