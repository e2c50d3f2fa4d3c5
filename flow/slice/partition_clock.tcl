# Clock trunk of the partitions, apart from the spine's tree
#
# Each partition's clock pin leads into its own tree of about 240 ps at SS
# (its view's max_clock_tree_path), and the tree builder balances the
# slice's registers against the partitions' pins plus that. On one tree with
# the spine's 8,500 registers, the pins hung at the ends of trunks that ran
# first to the spine's register clusters, back and forth along the spine and
# six or seven levels deep. Here the pins get a trunk of their own, built
# before the tree: a leaf buffer in the spine at each column of partitions
# drives the column's two pins, a branch buffer drives the leaves on each
# side of the core clock mux, and a root buffer beside the mux drives the
# branches. The trunk's cells and nets are kept as they are, and the tree
# builder times the root buffer with the trunk and the partitions' insertion
# delay behind it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_cell $::env(PARTITION_CLOCK_LEAF_CELL)
set branch_cell $::env(PARTITION_CLOCK_BRANCH_CELL)
set root_cell $::env(PARTITION_CLOCK_ROOT_CELL)

# The core clock mux and its output net
set mux [$block findInst $::env(PARTITION_CLOCK_MUX)]
if {$mux eq "NULL"} {
  error "partition clock: no instance $::env(PARTITION_CLOCK_MUX)"
}
set mux_net [[$mux findITerm Y] getNet]
set mux_box [$mux getBBox]
set mux_x [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}]
set spine_y [$mux_box yMin]

# The partitions' clock pins on that net, by column
# A column is the pins whose x lies within 20 um of each other.
set pins {}
foreach iterm [$mux_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "dre_partition"} {
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
  }
}
if {[llength $pins] == 0} {
  error "partition clock: no partition clock pin on [$mux_net getName]"
}
set columns {}
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin x sta_pin
  if {[llength $columns] > 0 && $x - [lindex $columns end 0] < 20 * $dbu} {
    lset columns end 1 [concat [lindex $columns end 1] [list $sta_pin]]
  } else {
    lappend columns [list $x [list $sta_pin]]
  }
}

# Name of the instance that insert_buffer returns
proc trunk_inst {buffer} {
  if {[catch {get_full_name $buffer} name]} {
    set name $buffer
  }
  return [[ord::get_db_block] findInst $name]
}

# One leaf buffer in the spine at each column
set trunk_insts {}
set sides {west {} east {}}
foreach column $columns {
  lassign $column x column_pins
  set buffer [insert_buffer -buffer_cell $leaf_cell -load_pins $column_pins \
    -location [list [expr {$x / double($dbu)}] [expr {$spine_y / double($dbu)}]] \
    -buffer_name partition_clock_leaf -net_name partition_clock_leaf]
  set inst [trunk_inst $buffer]
  lappend trunk_insts $inst
  set side [expr {$x < $mux_x ? "west" : "east"}]
  dict lappend sides $side [list $x [get_pins [$inst getName]/A]]
}

# One branch buffer for each side of the mux, between its leaves
set branch_pins {}
dict for {side leaves} $sides {
  if {[llength $leaves] == 0} {
    continue
  }
  set sum 0
  set leaf_pins {}
  foreach leaf $leaves {
    lassign $leaf x pin
    incr sum $x
    lappend leaf_pins $pin
  }
  set x [expr {$sum / [llength $leaves]}]
  set buffer [insert_buffer -buffer_cell $branch_cell -load_pins $leaf_pins \
    -location [list [expr {$x / double($dbu)}] [expr {$spine_y / double($dbu)}]] \
    -buffer_name partition_clock_branch -net_name partition_clock_branch]
  set inst [trunk_inst $buffer]
  lappend trunk_insts $inst
  lappend branch_pins [get_pins [$inst getName]/A]
}

# The root buffer beside the mux
set buffer [insert_buffer -buffer_cell $root_cell -load_pins $branch_pins \
  -location [list [expr {[$mux_box xMax] / double($dbu) + 1.0}] [expr {$spine_y / double($dbu)}]] \
  -buffer_name partition_clock_root -net_name partition_clock_root]
set root [trunk_inst $buffer]
lappend trunk_insts $root

# Legalize the trunk, then keep its cells and the nets that they drive
detailed_placement
set trunk_nets {}
foreach inst $trunk_insts {
  set_dont_touch [get_cells [$inst getName]]
  set net [[$inst findITerm Y] getNet]
  set_dont_touch [get_nets [$net getName]]
  lappend trunk_nets [$net getName]
}
set_cts_config -skip_nets $trunk_nets
foreach inst $trunk_insts {
  set loc [$inst getLocation]
  puts [format "partition clock: %s %s at x %.2f um, y %.2f um drives %d pins" [$inst getName] \
    [[$inst getMaster] getName] [expr {[lindex $loc 0] / double($dbu)}] [expr {[lindex $loc 1] / double($dbu)}] \
    [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]]
}
