# Partition macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Find the macros
set banks [macros_of $block fakeram_256x128]
set buffers [macros_of $block fakeregfile_64x64]
if {[llength $banks] != 8 || [llength $buffers] != 4} {
  utl::error FLW 901 "expected 8 state banks and 4 token buffers, found [llength $banks] and [llength $buffers]"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master getHeight] / double($dbu)}]

# Place the banks as facing pairs along the top edge
# The channels take what the banks leave of the core width, so that no row
# stub narrower than a tap distance is left at either end. Every macro needs
# its y on the 0.048 um pitch of M4, so that its pins lie on routing tracks.
set channel [expr {floor((($core_x1 - $core_x0) - 8 * $bank_w) / 4.0 * 1000.0) / 1000.0}]
if {abs($channel - $::env(BANK_CHANNEL_UM)) > 1.0} {
  utl::warn FLW 902 "pin-access channels are [format %.2f $channel] um wide"
}
set pair_w [expr {2 * $bank_w + $channel}]
set bank_y [snap [expr {$core_y1 - $bank_h}] 0.048]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$core_x0 + $pair * $pair_w}]
  set west [lindex $banks [expr {2 * $pair}]]
  set east [lindex $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -location [list $x $bank_y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list [expr {$x + $bank_w + $channel}] $bank_y] -orientation R0 -exact
}

# Place the token buffers above the port registers, west of the middle
# They stand between the broadcast pins in the west and the lanes under the
# middle of the bank row, which leaves the east of the band to the output
# stage. Each buffer keeps a channel on its pin side (west) for hold buffers.
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_w [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_h [expr {[$buffer_master getHeight] / double($dbu)}]
set buffer_channel 6.0
set buffer_pitch [expr {$buffer_w + $buffer_channel}]
set port_band 10.0
set buffer_y [snap [expr {$core_y0 + $port_band}] 0.048]
set buffer_centre [expr {$core_x0 + 0.3 * ($core_x1 - $core_x0)}]
set buffer_x0 [snap [expr {$buffer_centre - 2 * $buffer_pitch + $buffer_channel}] 0.054]
set index 0
foreach buffer $buffers {
  set x [expr {$buffer_x0 + $index * $buffer_pitch}]
  place_macro -macro_name [$buffer getName] -location [list $x $buffer_y] -orientation R0 -exact
  incr index
}

foreach inst [concat $banks $buffers] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "macro %-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Keep logic out of the pin-access channels
# Soft blockages keep global placement out, while hold and repair buffers
# can still be legalised there next to the bank pins.
set halo $::env(MACRO_ROWS_HALO_X)
for {set pair 0} {$pair < 4} {incr pair} {
  set x0 [expr {$core_x0 + $pair * $pair_w + $bank_w + $halo}]
  set x1 [expr {$x0 + $channel - 2 * $halo}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($bank_y * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]
  $blockage setSoft
}
set index 0
foreach buffer $buffers {
  set x1 [expr {$buffer_x0 + $index * $buffer_pitch - $halo}]
  set x0 [expr {$x1 - $buffer_channel + 2 * $halo}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($buffer_y * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($buffer_y + $buffer_h) * $dbu)}]]
  $blockage setSoft
  incr index
}
