# Result stage and clock muxes of the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the spine between the two rows of partitions
set spine_y0 [$core yMin]
set spine_y1 [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dre_partition"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  }
}

# Hold the collector's registers that take res_ready next to the result pins
# through global placement, where the settings ask for it. res_ready is the
# one stream input without a register at its pin, and the token counters
# otherwise sit beside the ring at the middle of the spine, 400 um from it.
# The placer then builds their logic there, and repair and legalisation
# treat them like any other cell once they are released.
if {[info exists ::env(RESULT_STAGE_CELLS)]} {
  # Gather the cells named by the settings
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern [regexp -all -inline {\S+} $::env(RESULT_STAGE_CELLS)] {
      if {[string match $pattern $name] && ![$inst isFixed]} {
        lappend cells $inst
        break
      }
    }
  }

  # Stack them in columns west of the result pins, on every fourth row of
  # the spine, and hold them there
  set pitch_y [expr {4 * $row_h}]
  set pitch_x [expr {round(3.0 * $dbu)}]
  set per_column [expr {int(($spine_y1 - $spine_y0 - 2 * $row_h) / $pitch_y)}]
  set x1 [expr {[$core xMax] - round($::env(RESULT_STAGE_UM) * $dbu)}]
  set y0 [expr {$spine_y0 + $row_h}]
  set index 0
  foreach inst $cells {
    set column [expr {$index / $per_column}]
    set row [expr {$index % $per_column}]
    set x [expr {($x1 - ($column + 1) * $pitch_x) / $site_w * $site_w}]
    set y [expr {$y0 + $row * $pitch_y}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "result stage: %d cells held in %d columns west of x %.1f um, y %.1f-%.1f um" \
    [llength $cells] [expr {($index + $per_column - 1) / $per_column}] [expr {$x1 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$spine_y1 / double($dbu)}]]
}

# Fix the clock muxes at the middle of the spine, above the clock pins
# Left to the placer, the ring's mux was drawn 130 to 200 um east after the
# token counters, and the core's mux 30 to 45 um west of the clock pins,
# where the tree builder put a buffer on its feed and the whole tree came
# some 40 ps later. Held only through global placement, the ring's mux still
# moved 200 um east in repair, so both stay fixed for the whole flow.
set pins_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {core_clk ring_clk scan_clk}} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pins_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set centre_x [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}]
set centre_y [expr {($spine_y0 + $spine_y1) / 2 / $row_h * $row_h}]

# Step each mux a site at a time from its place until it clears the taps
# and other fixed cells in its row
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [$box yMin] < $centre_y + $row_h && [$box yMax] > $centre_y} {
    lappend blocked [list [$box xMin] [$box xMax]]
  }
}
set offset [expr {-round(2.0 * $dbu)}]
foreach name {u_core_clock_mux.u_mux u_ring_clock_mux.u_mux} {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set start [expr {($centre_x + $offset) / $site_w * $site_w}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set x [expr {$start + $step * $site_w}]
    set clear 1
    foreach interval $blocked {
      lassign $interval x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
  }
  $inst setLocation $x $centre_y
  $inst setPlacementStatus LOCKED
  lappend blocked [list $x [expr {$x + $width}]]
  puts [format "clock muxes: %s fixed at x %.2f um, y %.2f um" $name [expr {$x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
  set offset [expr {-$offset}]
}
