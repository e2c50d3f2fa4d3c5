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

# Scan inputs in the channel beside their partition's column
# Each scan_in[i] feeds partition i directly, and from the centre channel the
# wire to an outer column is about 500 um, more than a 1000 ps clock leaves
# it. Columns 0 and 3 take the channels west and east of the centre.
if {[info exists ::env(SCAN_INPUTS_BESIDE_PARTITIONS)] && $::env(SCAN_INPUTS_BESIDE_PARTITIONS)} {
  foreach column {0 3} channel {0 2} {
    set x0 [expr {[lindex $lower $channel 1] + 1.0}]
    set x1 [expr {[lindex $lower [expr {$channel + 1}] 0] - 1.0}]
    set inputs [list "scan_in\[[expr {2 * $column}]\]" "scan_in\[[expr {2 * $column + 1}]\]"]
    set_io_pin_constraint -pin_names $inputs -region bottom:[format %.3f-%.3f $x0 $x1]
    set south [lmap name $south {if {$name in $inputs} continue; set name}]
    puts [format "pins: %s at %.1f-%.1f um" $inputs $x0 $x1]
  }
}

# Ring, clocks, resets and scan come up the centre channel of the lower row
set_io_pin_constraint -pin_names $south -region bottom:[format %.3f-%.3f $channel_x0 $channel_x1]

puts [format "pins: %d token west, %d result east at %s um, %d south at %.1f-%.1f um" \
  [llength $token] [llength $result] $band [llength $south] $channel_x0 $channel_x1]
