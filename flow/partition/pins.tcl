# Partition pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set centre [expr {($die_x0 + $die_x1) / 2.0}]
set layer $::env(IO_PLACER_V)

# Sort the ports into groups by prefix
set broadcast {}
set collector {}
set others {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob -- $name {
    clk     {}
    bc_*    {lappend broadcast $name}
    col_*   {lappend collector $name}
    default {lappend others $name}
  }
}

# Span the broadcast pins across the token buffers
set buffer_x0 $die_x1
set buffer_x1 $die_x0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    set buffer_x0 [expr {min($buffer_x0, [$box xMin] / double($dbu))}]
    set buffer_x1 [expr {max($buffer_x1, [$box xMax] / double($dbu))}]
  }
}

# Start them 24 um west of the first buffer, so that the broadcast
# registers need fewer rows in front of the buffers.
set bc_x0 [expr {max($die_x0 + 2.0, $buffer_x0 - 24.0)}]
set bc_x1 [expr {$buffer_x1 + 2.0}]

# Keep the collector pins east of the centre for the output stage
set col_x0 [expr {$centre + 12.0}]
set col_x1 [expr {$die_x1 - 4.0}]

# Spread a group evenly over its span, in the order of its names
# Every copy of the partition then has the same pin map, whatever the
# placement, and a bus keeps its bit order along the spine.
proc spread_pins {names x0 x1 layer} {
  set names [lsort -dictionary $names]
  set count [llength $names]
  set step [expr {($x1 - $x0) / double($count)}]
  set index 0
  foreach name $names {
    set x [expr {$x0 + ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    incr index
  }
  return $step
}

# Place the clock at the centre, then the three groups
place_pin -pin_name clk -layer $layer -location [list $centre 0] -force_to_die_boundary
set bc_step [spread_pins $broadcast $bc_x0 $bc_x1 $layer]
set col_step [spread_pins $collector $col_x0 $col_x1 $layer]

# Put the other inputs west of the clock and the other outputs east of it
set west {}
set east {}
foreach name $others {
  if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
    lappend west $name
  } else {
    lappend east $name
  }
}
spread_pins $west $bc_x1 [expr {$centre - 1.0}] $layer
spread_pins $east [expr {$centre + 1.0}] $col_x0 $layer

puts [format "pins: %d broadcast at %.1f-%.1f (%.3f um apart), %d collector at %.1f-%.1f (%.3f um apart), %d others, clk at %.1f" \
  [llength $broadcast] $bc_x0 $bc_x1 $bc_step [llength $collector] $col_x0 $col_x1 $col_step [llength $others] $centre]
