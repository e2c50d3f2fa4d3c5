# Power, rails and feed points for the drop analysis

# Toggle the inputs at 10% of the clock rate, which the timer carries
# through the logic
set_power_activity -input -activity 0.1

# Override the macros and partitions with their budgeted power
set power [sta::design_power [sta::cmd_scene]]
set logic_power [expr {[lindex $power 3] - [lindex $power 19]}]
set macro_power 0.0
set block [ord::get_db_block]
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

# Feed the slice at its bump points, a square of the M9 strap width at each.
# A partition is fed over its whole top layer, because its share of the
# budget counts from its own supply pins.
set work [expr {[info exists ::env(IR_WORK)] ? $::env(IR_WORK) : [file dirname $report]}]
set stem $work/[file rootname [file tail $report]]
set voltage_csv $stem.voltage.csv
set source_args [list -source_type FULL]
set feed "every node of the top supply layer"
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
