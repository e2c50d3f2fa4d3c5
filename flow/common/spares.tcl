# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
set halo [expr {round(2.0 * $dbu)}]

# Measure the placed cell area and collect the macro keep-outs
set cell_area 0.0
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}

# Collect the placeable areas, as the spans of rows of equal extent
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [list [$box xMin] [$box xMax]]
  if {[dict exists $spans $key]} {
    lassign [dict get $spans $key] y0 y1
    dict set spans $key [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set spans $key [list [$box yMin] [$box yMax]]
  }
}
set areas {}
dict for {key range} $spans {
  lappend areas [concat [lindex $key 0] [lindex $range 0] [lindex $key 1] [lindex $range 1]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Move a site off the macros to the nearest point on the rows
proc free_site {x y keepouts areas step} {
  for {set reach 0} {$reach < 100 * $step} {incr reach $step} {
    foreach {dx dy} [list -$reach 0 $reach 0 0 -$reach 0 $reach] {
      set nx [expr {$x + $dx}]
      set ny [expr {$y + $dy}]
      if {[inside $nx $ny $areas] && ![inside $nx $ny $keepouts]} {
        return [list $nx $ny]
      }
    }
  }
  return {}
}

proc nearest {x y sites} {
  set best 1e12
  foreach site $sites {
    lassign $site sx sy
    set best [expr {min($best, hypot($x - $sx, $y - $sy))}]
  }
  return $best
}

# Lay the cluster sites on a grid over the rows
# Every grid site that lands on the rows keeps its cluster, also where no
# cell stands yet, because repair and the clock tree add cells later.
set sites {}
set step [expr {round(0.5 * $dbu)}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($pitch)))}]
set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / double($pitch)))}]
set x_pitch [expr {([$core xMax] - [$core xMin]) / $columns}]
set y_pitch [expr {([$core yMax] - [$core yMin]) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $x_pitch)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $y_pitch)}]
    set site [free_site $x $y $keepouts $areas $step]

    # Merge sites that the macros pushed together
    if {$site ne "" && [nearest {*}$site $sites] > $pitch / 2} {
      lappend sites $site
    }
  }
}

# Add a site at the centre of each named unit
foreach prefix $::env(SPARE_ANCHORS) {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [$inst getName]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count > 0} {
    set site [free_site [expr {$sum_x / $count}] [expr {$sum_y / $count}] $keepouts $areas $step]
    if {$site ne ""} {
      lappend sites $site
    }
  } else {
    utl::warn FLW 930 "no placed cells under $prefix for a spare cluster"
  }
}

# Collect the cell centres that the spares must reach
set centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$inst isPlaced] && ![string match TAPCELL* [$master getName]]} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# Add a site at any cell left out of reach
# The margin allows for legalisation and for repair buffers added later.
set cover [expr {20.0 * $dbu}]
foreach {x y} $centres {
  if {[nearest $x $y $sites] > $cover} {
    set site [free_site $x $y $keepouts $areas $step]
    if {$site ne ""} {
      lappend sites $site
    }
  }
}

# Size one set of spare cells and repeat it to reach the share
# Half adders and XOR gates serve the rounding incrementer of revision B,
# AO22 stands in for a multiplexer, which the library lacks.
set kinds {
  HAxp5_ASAP7_75t_L 2
  XOR2xp5_ASAP7_75t_L 1
  XNOR2xp5_ASAP7_75t_L 1
  NAND2xp5_ASAP7_75t_L 2
  NOR2xp33_ASAP7_75t_L 2
  INVx1_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 1
}
set set_area 0.0
dict for {name count} $kinds {
  set master [$db findMaster $name]
  set set_area [expr {$set_area + $count * [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set target [expr {$::env(SPARE_SHARE) * $cell_area}]
set sets [expr {max(1, int(ceil($target / ($set_area * [llength $sites]))))}]

# Find the clock net for the spare flops, at a port or at a cell's output
set clock_source $::env(SPARE_CLOCK)
if {[regexp {^(.*)/([^/]+)$} $clock_source -> inst_name pin_name]} {
  set clock_net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
} else {
  set clock_net [[$block findBTerm $clock_source] getNet]
}

# Create the clusters
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set spare_area 0.0
set index 0
foreach site $sites {
  lassign $site x y
  set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${index}_low"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set kept [list [$tie getName]]
  set cell 0
  for {set copy 0} {$copy < $sets} {incr copy} {
    dict for {name count} $kinds {
      set master [$db findMaster $name]
      for {set n 0} {$n < $count} {incr n} {
        set spare [odb::dbInst_create $block $master "spare_${index}_${cell}"]
        foreach iterm [$spare getITerms] {
          if {[$iterm isInputSignal]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
              $iterm connect $clock_net
            } else {
              $iterm connect $tie_net
            }
          }
        }
        $spare setLocation [expr {$x + ($cell % 4) * round(1.5 * $dbu)}] \
          [expr {$y + ($cell / 4) * round(0.27 * $dbu)}]
        $spare setPlacementStatus PLACED
        set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        if {![string match SDF* $name]} {
          lappend kept [$spare getName]
        }
        incr cell
      }
    }
  }

  # Keep the gates and the tie, and leave the flops to the clock tree
  set_dont_touch [get_cells $kept]
  set_dont_touch [get_nets [$tie_net getName]]
  incr index
}
puts [format "spares: %d clusters of %d sets, %.1f um2, %.2f%% of %.1f um2 of cells" \
  [llength $sites] $sets $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# Connect the new cells to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
