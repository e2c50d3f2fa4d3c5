# Scan enable buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set fanout 24
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set root_net [[$block findBTerm scan_en] getNet]

# The func constraints hold scan_en constant, so repair may leave the net
# alone. The tree is built here by location and kept.

# Start behind the port buffer if the flow has put one in
set loads [$root_net getITerms]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
    set root_net [[$port_buffer findITerm Y] getNet]
  }
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split loads in halves, across x and y in turn, down to the fanout
proc split_loads {loads fanout axis} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$axis + 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout [expr {1 - $axis}]] \
    [split_loads [lrange $sorted $half end] $fanout [expr {1 - $axis}]]]
}

set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [concat [list $iterm] [pin_centre $iterm]]
  }
}

# Add levels of buffers until the port drives few enough
set level 0
set kept {}
while {[llength $loads] > $fanout} {
  set next {}
  set index 0
  foreach group [split_loads $loads $fanout 0] {
    set name "scan_en_tree_${level}_${index}"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root_net
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend kept $name
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan enable tree: level $level, $index buffers"
  set loads $next
  incr level
}
if {[llength $kept] > 0} {
  set_dont_touch [get_cells $kept]
} else {
  puts "scan enable tree: [$root_net getName] drives [llength $loads] pins, already buffered"
}

# Connect the new cells to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
