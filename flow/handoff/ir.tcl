# Static IR drop of one rail

set level $::env(IR_LEVEL)
set rail $::env(IR_RAIL)
set volts $::env(IR_VOLTS)
set report $::env(IR_REPORT)

# Load the layout at the typical corner
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_ODB)
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)

# Take the layer resistances that the database holds, and add M8 and M9
source $::env(IR_LAYER_RC)
set sheets [lmap layer {M1 M6 M8 M9} { format "%s %.3f" $layer [[[ord::get_db_tech] findLayer $layer] getResistance] }]
puts "ir: $level $rail, [llength [get_cells *]] instances, ohms a square [join $sheets {, }]"

# Set power and feed points, then solve
source [file dirname [info script]]/ir_setup.tcl
with_output_to_variable solver_log {
  analyze_power_grid -net $rail {*}$source_args -voltage_file $voltage_csv -enable_em
}
puts $solver_log

# Rank the instance pins by drop
set channel [open $voltage_csv]
gets $channel
set drops {}
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] < 6} continue
  lassign [lrange $fields end-4 end] terminal layer x y voltage
  set instance [join [lrange $fields 0 end-5] ,]/$terminal
  set drop [expr {$rail eq "VSS" ? $voltage : $volts - $voltage}]
  lappend drops [list $drop $instance $x $y $layer]
}
close $channel
set drops [lsort -real -decreasing -index 0 $drops]
if {![llength $drops]} {
  puts "ir: no voltages written for $rail"
  exit 1
}
set worst [lindex $drops 0 0]
set worst_pct [expr {100.0 * $worst / $volts}]

# Write the report
set out [open $report w]
puts $out "IR drop of $rail on $level ([file tail $::env(IR_ODB)])"
puts $out ""
puts $out "supply            $volts V"
puts $out "feed              $feed"
puts $out "activity          0.1 at the inputs, typical corner"
puts $out "macro power       $::env(IR_MACRO_POWER) (watts, for each instance)"
puts $out [format "power             %.2f mW of logic, %.2f mW in %d macros, %.2f mW in all" \
  [expr {$logic_power * 1e3}] [expr {$macro_power * 1e3}] $overrides [expr {$total_power * 1e3}]]
puts $out ""
puts $out $solver_log
puts $out [format "worst drop        %.2f mV, %.3f%% of the supply" [expr {$worst * 1e3}] $worst_pct]
puts $out ""
puts $out "  drop mV   x um      y um      layer  instance pin"
foreach entry [lrange $drops 0 19] {
  lassign $entry drop instance x y layer
  puts $out [format "  %7.3f   %-8s  %-8s  %-5s  %s" [expr {$drop * 1e3}] $x $y $layer $instance]
}
close $out
puts [format "ir: %s %s worst drop %.2f mV, %.3f%%" $level $rail [expr {$worst * 1e3}] $worst_pct]
