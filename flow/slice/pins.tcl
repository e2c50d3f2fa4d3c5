# Slice pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spine between the rows and the centre channel of the lower row
set lower {}
set spine_y0 1e9
set spine_y1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dre_partition"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    lappend lower [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    set spine_y0 [expr {min($spine_y0, [$box yMax] / double($dbu))}]
  } else {
    set spine_y1 [expr {max($spine_y1, [$box yMin] / double($dbu))}]
  }
}
set lower [lsort -real -index 0 $lower]
set channel_x0 [expr {[lindex $lower 1 1] + 1.0}]
set channel_x1 [expr {[lindex $lower 2 0] - 1.0}]

# Sort the ports by stream
set token {}
set result {}
set south {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob -- $name {
    tok_*   {lappend token $name}
    res_*   {lappend result $name}
    default {lappend south $name}
  }
}

# Tokens enter at the west end of the spine, results leave at the east end
set band [format %.3f-%.3f $spine_y0 $spine_y1]
set_io_pin_constraint -pin_names $token -region left:$band
set_io_pin_constraint -pin_names $result -region right:$band

# Ring, clocks, resets and scan come up the centre channel of the lower row
set_io_pin_constraint -pin_names $south -region bottom:[format %.3f-%.3f $channel_x0 $channel_x1]

puts [format "pins: %d token west, %d result east at %s um, %d south at %.1f-%.1f um" \
  [llength $token] [llength $result] $band [llength $south] $channel_x0 $channel_x1]
