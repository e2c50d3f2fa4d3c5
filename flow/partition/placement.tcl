# Port registers and output stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Find the registers that load an input net, through buffers and inverters
proc loading_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {$depth > 0 && [is_repeater $inst] && [output_net $inst] ne "NULL"} {
      lappend found {*}[loading_registers [output_net $inst] [expr {$depth - 1}]]
    }
  }
  return $found
}

# Find the register that drives an output net, through buffers and inverters
proc driving_register {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {$depth > 0 && [is_repeater $inst] && [input_net $inst] ne "NULL"} {
      return [driving_register [input_net $inst] [expr {$depth - 1}]]
    }
  }
  return "NULL"
}

# Pair every port with the one register at its pin
# Ports with no register of their own, such as scan_en and the scan ports,
# are left to placement.
set pairs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"
      || [string match scan_* [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [lsort -unique [loading_registers $net 2]]
    if {[llength $registers] != 1} {
      continue
    }
    set register [lindex $registers 0]
  } else {
    set register [driving_register $net 2]
    if {$register eq "NULL"} {
      continue
    }
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lappend pairs [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $register [$bterm getName]]
}

# Collect the rows of the port band and what already stands in them
set port_rows 8
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set band_top [expr {[$core yMin] + $port_rows * $row_h}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_top} {
    lappend rows $row
  }
}
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
set taken {}
foreach row $rows {
  dict set taken [$row getName] {}
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

proc is_free {spans x0 x1} {
  foreach span $spans {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Place each register in front of its pin, in the lowest row with room
# within reach, and hold it there through global placement. The placer
# then pulls the logic behind each port towards the edge, in pin order.
set reach [expr {round(3.0 * $dbu)}]
set placed 0
set displacement 0.0
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair pin_x register port
  if {[$register isFixed]} {
    continue
  }
  set width [[$register getMaster] getWidth]
  set best {}
  foreach row $rows {
    set row_box [$row getBBox]
    set site_w [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set target [expr {$origin + round(($pin_x - $width / 2 - $origin) / double($site_w)) * $site_w}]
    for {set step 0} {$step * $site_w <= $reach && $best eq ""} {incr step} {
      foreach x [list [expr {$target - $step * $site_w}] [expr {$target + $step * $site_w}]] {
        if {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax]
            && [is_free [dict get $taken [$row getName]] $x [expr {$x + $width}]]} {
          set best [list $row $x]
          break
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    utl::warn FLW 950 "no room in the port band for $port's register [$register getName]"
    continue
  }
  lassign $best row x
  $register setOrient [$row getOrient]
  $register setLocation $x [[$row getBBox] yMin]
  $register setPlacementStatus FIRM
  dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
  set displacement [expr {$displacement + abs($x + $width / 2 - $pin_x) / double($dbu)}]
  incr placed
}
puts [format "port registers: %d of %d ports placed at their pins, %.2f um from the pin on average" \
  $placed [llength [$block getBTerms]] [expr {$placed ? $displacement / $placed : 0.0}]]

# Keep the output stage in the east of the spine-edge band
# It holds about 1,000 registers at two lanes and twice that at four,
# between the error-and-scale unit and the collector pins. The region starts
# a few microns west of those pins, and its height (OUTPUT_STAGE_UM) grows
# with the lanes.
set collector_x0 [$core xMax]
foreach bterm [$block getBTerms] {
  if {[string match col_* [$bterm getName]]} {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set collector_x0 [expr {min($collector_x0, [$pin_box xMin])}]
  }
}
set output_height [expr {round($::env(OUTPUT_STAGE_UM) * $dbu)}]
set region [odb::dbRegion_create $block output_stage]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$collector_x0 - round(8.0 * $dbu)}] [$core yMin] \
  [$core xMax] [expr {[$core yMin] + $output_height}]
set group [odb::dbGroup_create $region output_stage]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_output.* [$inst getName]] && ![$inst isFixed]} {
    $group addInst $inst
    incr members
  }
}
puts [format "output stage: %d cells kept in x %.1f-%.1f, y %.1f-%.1f um" $members \
  [expr {$collector_x0 / double($dbu) - 8.0}] [expr {[$core xMax] / double($dbu)}] \
  [expr {[$core yMin] / double($dbu)}] [expr {([$core yMin] + $output_height) / double($dbu)}]]
