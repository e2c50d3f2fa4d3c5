# Tap cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tap_name $::env(TAP_CELL_NAME)
set tap_master [$db findMaster $tap_name]
set tap_pitch 25.0

tapcell \
  -distance $tap_pitch \
  -tapcell_master $tap_name \
  -endcap_master $tap_name \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Count the taps in each row
set row_taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend row_taps [$box yMin] [$box xMin]
  }
}

# Fill rows that tapcell left without taps
# Rows narrower than 14 um beside a macro, such as the bank pin-access
# channels, get no taps from tapcell, yet their cells need one within 30 um.
set added 0
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set tap_w [$tap_master getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set xs {}
  if {[dict exists $row_taps $y]} {
    foreach x [dict get $row_taps $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend xs $x
      }
    }
  }
  if {[llength $xs] > 0} {
    continue
  }
  set step [expr {round($tap_pitch * $dbu / $site_w) * $site_w}]
  for {set x [$box xMin]} {$x + $tap_w <= [$box xMax]} {incr x $step} {
    set tap [odb::dbInst_create $block $tap_master "TAP_FILL_${added}"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "tapcell: $added taps added in rows that had none"
