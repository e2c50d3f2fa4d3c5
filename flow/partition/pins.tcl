# Partition pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set centre [expr {($die_x0 + $die_x1) / 2.0}]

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
set bc_x0 [expr {max($die_x0 + 2.0, $buffer_x0 - 8.0)}]
set bc_x1 [expr {$buffer_x1 + 2.0}]

# Put the clock at the centre of the edge
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $centre 0] -force_to_die_boundary

# Keep the collector pins east of the centre for the output stage
set col_x0 [expr {$centre + 12.0}]
set col_x1 [expr {$die_x1 - 4.0}]

set_io_pin_constraint -pin_names $broadcast -region bottom:[format %.3f $bc_x0]-[format %.3f $bc_x1]
set_io_pin_constraint -pin_names $collector -region bottom:[format %.3f $col_x0]-[format %.3f $col_x1]
set_io_pin_constraint -pin_names $others -region bottom:[format %.3f $bc_x1]-[format %.3f $col_x0]

puts [format "pins: %d broadcast at %.1f-%.1f, %d collector at %.1f-%.1f, %d others, clk at %.1f" \
  [llength $broadcast] $bc_x0 $bc_x1 [llength $collector] $col_x0 $col_x1 [llength $others] $centre]
