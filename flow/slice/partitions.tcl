# Slice partition placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Find the partitions by their index
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dre_partition" && [regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != 8} {
  utl::error FLW 940 "expected 8 partitions, found [dict size $partitions]"
}

set master [[dict get $partitions 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(PARTITION_CHANNEL_UM)
set spine $::env(SPINE_UM)

# Centre the two rows and the spine on the die
# x stays on the M5 track pitch, so the partitions' pins meet the slice tracks.
set row_w [expr {4 * $width + 3 * $channel}]
set x0 [snap [expr {($die_w - $row_w) / 2.0}] 0.048]
set spine_y0 [snap [expr {($die_h - $spine) / 2.0}] 0.048]
set spine_y1 [expr {$spine_y0 + $spine}]

# Place partition p = 2h + half in column h, upper row R0, lower row MX
dict for {index inst} $partitions {
  set column [expr {$index / 2}]
  set x [snap [expr {$x0 + $column * ($width + $channel)}] 0.048]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_y1] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$spine_y0 - $height}]] -orientation MX -exact
  }
  $inst setPlacementStatus LOCKED
}
puts [format "partitions: rows of %.2f um from x %.3f, spine %.3f to %.3f um" $row_w $x0 $spine_y0 $spine_y1]

# Remove the rows above and below the partition rows
# No spine logic belongs there, and repair buffers left in them would be out
# of reach of the spares. Below the lower row, the centre channel keeps its
# rows, where the south pins come in.
set lower_y0 [expr {round(($spine_y0 - $height) * $dbu)}]
set upper_y1 [expr {round(($spine_y1 + $height) * $dbu)}]
set centre_x0 [expr {round(($x0 + 2 * $width + $channel) * $dbu)}]
set centre_x1 [expr {round(($x0 + 2 * $width + 2 * $channel) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $upper_y1 || [$box yMax] <= $lower_y0} {
    set site [$row getSite]
    set site_w [$site getWidth]
    set orient [$row getOrient]
    set y [$box yMin]
    set name [$row getName]
    odb::dbRow_destroy $row
    incr removed
    if {[$box yMax] <= $lower_y0} {
      set start [expr {[$box xMin] + (($centre_x0 - [$box xMin] + $site_w - 1) / $site_w) * $site_w}]
      set sites [expr {($centre_x1 - $start) / $site_w}]
      odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_w
    }
  }
}
puts "partitions: $removed rows outside the partition rows cut back"
