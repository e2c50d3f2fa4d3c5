# Static IR drop of one rail, with its map

set level $::env(IR_LEVEL)
set rail $::env(IR_RAIL)
set volts $::env(IR_VOLTS)
set report $::env(IR_REPORT)
set stem $::env(IR_WORK)/[file rootname [file tail $report]]

# Load the layout from DEF at the typical corner
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
set block [ord::get_db_block]

# Give the layers the platform's resistance, and M8 and M9 theirs
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(IR_LAYER_RC)
set sheets [lmap layer {M1 V1 M6 V6 M8 M9} { format "%s %.4g" $layer [[[ord::get_db_tech] findLayer $layer] getResistance] }]
puts "ir: $level $rail, ohms a square or a cut: [join $sheets {, }]"

# Toggle the inputs at 10% of the clock rate, which the timer carries
# through the logic
set_power_activity -input -activity 0.1

# Give the macros, or the partitions at the slice, their budgeted power
set power [sta::design_power [sta::cmd_scene]]
set logic_power [expr {[lindex $power 3] - [lindex $power 19]}]
set macro_power 0.0
set overrides 0
foreach {master watts} $::env(IR_MACRO_POWER) {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      set macro_power [expr {$macro_power + $watts}]
      incr overrides
    }
  }
}
set total_power [expr {$logic_power + $macro_power}]
puts [format "ir: logic %.2f mW, %d macro instances %.2f mW, total %.2f mW" \
  [expr {$logic_power * 1e3}] $overrides [expr {$macro_power * 1e3}] [expr {$total_power * 1e3}]]
if {[info exists ::env(IR_POWER_OUT)] && $::env(IR_POWER_OUT) ne ""} {
  set channel [open $::env(IR_POWER_OUT) w]
  puts $channel $total_power
  close $channel
}

# Set the rails
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# Feed a partition over its whole top layer, since its share of the budget
# counts from its own supply pins
set source_args [list -source_type FULL]
set feed "every node of the top supply layer"

# Feed the slice at its bump points, a square of the M9 strap width at each
if {$::env(IR_SOURCES) ne ""} {
  set channel [open $::env(IR_SOURCES)]
  set text [read $channel]
  close $channel
  if {![regexp "sources\\.$rail = \\\[(.*?)\n\\\]" $text -> points]} {
    puts "ir: no sources for $rail in $::env(IR_SOURCES)"
    exit 1
  }

  # Refuse points off the die, which a file left from an older outline gives
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set vsrc $stem.vsrc
  set channel [open $vsrc w]
  set count 0
  set outside 0
  foreach {-> x y} [regexp -all -inline {\["M9",\s*([-\d.]+),\s*([-\d.]+)\]} $points] {
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    if {$x_dbu < [$die xMin] || $x_dbu > [$die xMax] || $y_dbu < [$die yMin] || $y_dbu > [$die yMax]} {
      incr outside
    }
    puts $channel "$x, $y, 1.6, [expr {$rail eq "VSS" ? 0 : $volts}]"
    incr count
  }
  close $channel
  if {!$count || $outside} {
    puts "ir: $count M9 points for $rail in $::env(IR_SOURCES), $outside of them off the die"
    exit 1
  }
  set source_args [list -vsrc $vsrc]
  set feed "$count bump points on M9 from [file tail $::env(IR_SOURCES)]"
}
puts "ir: fed at $feed"

# Solve
set voltage_csv $stem.voltage.csv
file delete $voltage_csv
analyze_power_grid -net $rail {*}$source_args -voltage_file $voltage_csv
if {![file exists $voltage_csv]} {
  puts "ir: the solver wrote no voltages for $rail"
  exit 1
}

# Rank the instance pins by drop, the partitions apart from the cells
set partition_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dre_partition"} {
    dict set partition_names [$inst getName] 1
  }
}
set channel [open $voltage_csv]
gets $channel
set cells {}
set partitions {}
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] < 6} continue
  lassign [lrange $fields end-4 end] terminal layer x y voltage
  set name [join [lrange $fields 0 end-5] ,]
  set instance [string map {\\ {}} $name]
  set drop [expr {$rail eq "VSS" ? $voltage : $volts - $voltage}]
  if {[dict exists $partition_names $name]} {
    lappend partitions [list $drop $instance/$terminal $x $y $layer]
  } else {
    lappend cells [list $drop $instance/$terminal $x $y $layer]
  }
}
close $channel
if {![llength $cells]} {
  puts "ir: no voltages written for $rail"
  exit 1
}
set cells [lsort -real -decreasing -index 0 $cells]
set partitions [lsort -real -decreasing -index 0 $partitions]
set worst [lindex $cells 0 0]
if {[llength $partitions]} {
  set worst [expr {max($worst, [lindex $partitions 0 0])}]
}

# Write the report
set out [open $report w]
puts $out "IR drop of $rail on $level ([file tail $::env(IR_DEF)])"
puts $out ""
puts $out "supply            $volts V"
puts $out "feed              $feed"
puts $out "activity          0.1 at the inputs, typical corner"
puts $out "budgeted power    $::env(IR_MACRO_POWER) (watts, for each instance)"
puts $out [format "power             %.2f mW of logic, %.2f mW in %d macros, %.2f mW in all" \
  [expr {$logic_power * 1e3}] [expr {$macro_power * 1e3}] $overrides [expr {$total_power * 1e3}]]
puts $out [format "instance pins     %d, average drop %.3f mV" [expr {[llength $cells] + [llength $partitions]}] \
  [expr {1e3 * ([tcl::mathop::+ 0.0 {*}[lmap entry [concat $cells $partitions] { lindex $entry 0 }]]) / ([llength $cells] + [llength $partitions])}]]
puts $out [format "worst drop        %.2f mV, %.3f%% of the supply" [expr {$worst * 1e3}] [expr {100.0 * $worst / $volts}]]
if {[llength $partitions]} {
  set cell_worst [lindex $cells 0 0]
  puts $out [format "  at a partition  %.2f mV, %.3f%%, its load taken at one node" \
    [expr {[lindex $partitions 0 0] * 1e3}] [expr {100.0 * [lindex $partitions 0 0] / $volts}]]
  puts $out [format "  at a cell       %.2f mV, %.3f%%" [expr {$cell_worst * 1e3}] [expr {100.0 * $cell_worst / $volts}]]
}
foreach {title entries} [list "partitions" $partitions "cells" $cells] {
  if {![llength $entries]} continue
  puts $out ""
  puts $out "Worst $title"
  puts $out "  drop mV   x um      y um      layer  instance pin"
  foreach entry [lrange $entries 0 19] {
    lassign $entry drop instance x y layer
    puts $out [format "  %7.3f   %-8s  %-8s  %-5s  %s" [expr {$drop * 1e3}] $x $y $layer $instance]
  }
}
close $out
puts [format "ir: %s %s worst drop %.2f mV, %.3f%%" $level $rail [expr {$worst * 1e3}] [expr {100.0 * $worst / $volts}]]

# Draw the drop over the layout, with the supply wiring hidden. The heat map
# needs the viewer, which runs the drawing and closes again.
set picture [file normalize $::env(IR_MAP)]
file delete $picture
proc draw_map {rail picture} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_heatmap IRDrop Net $rail
  gui::set_heatmap IRDrop Layer M1
  gui::set_heatmap IRDrop GridX $::env(IR_GRID)
  gui::set_heatmap IRDrop GridY $::env(IR_GRID)
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  save_image -resolution $::env(IR_RESOLUTION) $picture
}
gui::show [list draw_map $rail $picture] false
if {![file exists $picture]} {
  puts "ir: no drop map written"
  exit 1
}
puts "ir: drop map of $rail on $level in $picture"
