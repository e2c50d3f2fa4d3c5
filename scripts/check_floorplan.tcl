# Floorplan and scan check

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "partition"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/$level/placed.def"}]
set config "flow/$level/config.mk"
set misses 0

proc item {ok name text} {
  global misses
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $text]
  } else {
    puts [format "FAIL  %-22s %s" $name $text]
    incr misses
  }
}

proc setting {config name} {
  set handle [open $config]
  set value ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp "^export\\s+$name\\s*\\??=\\s*(\\S.*)$" $line -> found]} {
      set value [string trim $found]
    }
  }
  close $handle
  return $value
}

# Read the kit, the macros and the placed design
puts "check_floorplan: level $level, $def"
if {![file exists $def]} {
  item 0 design "no placed design at $def"
  exit 1
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeregfile_64x64.lef
if {$level eq "slice"} {
  read_lef [expr {[info exists ::env(CHECK_PARTITION_LEF)] ? $::env(CHECK_PARTITION_LEF) : "build/layout/partition/views/dre_partition.lef"}]
}
read_def $def

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Fill and decap cells count neither as cells nor as spares
proc filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc masters_named {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Routing layers in the flow settings
set top_layer [setting $config MAX_ROUTING_LAYER]
set wanted [dict get {partition M6 slice M7} $level]
item [expr {$top_layer eq $wanted}] routing_layers "MAX_ROUTING_LAYER $top_layer (wanted $wanted)"

# Utilisation as cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[filler $master]} {
    continue
  }
  if {[$master isBlock] || [$master isCore] || [$master getType] eq "CORE_WELLTAP"} {
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilisation [expr {100.0 * $used / $core_area}]

# The slice's band follows from the share of its core that the partitions
# cover, with up to 5 points of spine cells and taps on top.
set low 49.0
set high 55.0
if {$level eq "slice"} {
  set covered 0.0
  foreach inst [masters_named $block dre_partition] {
    set master [$inst getMaster]
    set covered [expr {$covered + [$master getWidth] * double([$master getHeight])}]
  }
  set low [expr {100.0 * $covered / $core_area}]
  set high [expr {$low + 5.0}]
}
item [expr {$utilisation >= $low && $utilisation <= $high}] utilisation \
  [format "%.1f%% (band %.1f to %.1f%%)" $utilisation $low $high]

if {$level eq "partition"} {
  # Banks in one row along the top, as MY and R0 pairs
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [masters_named $block fakeram_256x128]]
  set orients {}
  set tops {}
  foreach bank $banks {
    lappend orients [$bank getOrient]
    lappend tops [format %.2f [um [[$bank getBBox] yMax]]]
  }
  set pairs_ok [expr {[llength $banks] == 8 && $orients eq {MY R0 MY R0 MY R0 MY R0}}]
  item $pairs_ok bank_orientation "west to east: $orients"
  set row_ok [expr {[llength [lsort -unique $tops]] == 1
    && [um [expr {[$core yMax] - [[[lindex $banks 0] getBBox] yMax]}]] < 0.3}]
  item $row_ok bank_row "bank tops at [lsort -unique $tops] um, core top [format %.2f [um [$core yMax]]] um"

  # Pin-access channels between each MY and R0 bank
  set widths {}
  for {set pair 0} {$pair < 4 && [llength $banks] == 8} {incr pair} {
    set west [[lindex $banks [expr {2 * $pair}]] getBBox]
    set east [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
    lappend widths [format %.2f [um [expr {[$east xMin] - [$west xMax]}]]]
  }
  set channel_ok [expr {[llength $widths] == 4}]
  foreach width $widths {
    if {$width < 14.0 || $width > 18.0} {
      set channel_ok 0
    }
  }
  item $channel_ok bank_channels "widths $widths um (14 to 18)"

  # Token buffers in the band at the pin edge
  set buffers [masters_named $block fakeregfile_64x64]
  set buffer_ok [expr {[llength $buffers] == 4}]
  foreach buffer $buffers {
    if {[$buffer getOrient] ne "R0" || [um [expr {[[$buffer getBBox] yMin] - [$core yMin]}]] > 20.0} {
      set buffer_ok 0
    }
  }
  item $buffer_ok token_buffers "[llength $buffers] R0 within 20 um of the pin edge"
}

if {$level eq "slice"} {
  # Outline on the bump period, 50 um or the derivative's 40 um
  set period [expr {[info exists ::env(CHECK_BUMP_PERIOD)] ? double($::env(CHECK_BUMP_PERIOD)) : 50.0}]
  set die_w [um [$die dx]]
  set die_h [um [$die dy]]
  set outline_ok [expr {fmod($die_w, $period) < 0.001 && fmod($die_h, $period) < 0.001}]
  item $outline_ok outline [format "%.2f x %.2f um (multiples of %.0f)" $die_w $die_h $period]

  # Partition p = 2h + half in column h, even p above the spine at R0
  set placed {}
  foreach inst [masters_named $block dre_partition] {
    if {[regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set placed $index $inst
    }
  }
  # Columns in order of x, the lower row at the same x as the upper one
  set columns [lsort -integer -unique [lmap inst [dict values $placed] {[$inst getBBox] xMin}]]
  set wrong {}
  dict for {index inst} $placed {
    set box [$inst getBBox]
    set column [lsearch -exact $columns [$box xMin]]
    set upper [expr {[$box yMin] > [$die dy] / 2}]
    set orient [$inst getOrient]
    if {$column != $index / 2 || $upper != ($index % 2 == 0) || $orient ne [expr {$upper ? "R0" : "MX"}]} {
      lappend wrong "$index:$orient"
    }
  }
  item [expr {[dict size $placed] == 8 && [llength $wrong] == 0}] partition_rows \
    "[dict size $placed] partitions, [llength $wrong] out of place [lrange $wrong 0 3]"

  # Channels between the columns of each row
  set widths {}
  foreach row {R0 MX} {
    set boxes {}
    dict for {index inst} $placed {
      if {[$inst getOrient] eq $row} {
        lappend boxes [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
      }
    }
    set boxes [lsort -real -index 0 $boxes]
    for {set n 1} {$n < [llength $boxes]} {incr n} {
      lappend widths [format %.2f [expr {[lindex $boxes $n 0] - [lindex $boxes [expr {$n - 1}] 1]}]]
    }
  }
  set channel_ok [expr {[llength $widths] == 6}]
  foreach width $widths {
    if {$width > 12.0 || $width < 0.0} {
      set channel_ok 0
    }
  }
  item $channel_ok partition_channels "widths $widths um (at most 12)"
}

# Macro pins on routing tracks: bank and buffer pins run on M4 (y pitch
# 0.048 um), the partition's pins on M5 (x pitch 0.048 um)
set pitch [expr {round(0.048 * $dbu)}]
set off_track {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set offset [expr {$level eq "partition" ? [$box yMin] : [$box xMin]}]
  if {$offset % $pitch != 0} {
    lappend off_track [$inst getName]
  }
}
item [expr {[llength $off_track] == 0}] macro_tracks "[llength $off_track] macros off the pin track pitch [lrange $off_track 0 3]"

# Keep-outs: no row under a macro or its halo, and soft blockages
set overlaps 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [$box xMax] && [$r xMax] > [$box xMin] && [$r yMin] < [$box yMax] && [$r yMax] > [$box yMin]} {
      incr overlaps
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
set soft_wanted [dict get {partition 8 slice 0} $level]
item [expr {$overlaps == 0 && $soft >= $soft_wanted}] keepouts \
  "$overlaps rows under macros, $soft soft blockages (at least $soft_wanted)"

# Pins on the stated edges
set bad_pins {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {$level eq "partition"} {
    set edge bottom
  } else {
    switch -glob -- $name {
      tok_*   {set edge left}
      res_*   {set edge right}
      default {set edge bottom}
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr pin_count
      set on [dict create \
        bottom [expr {[$box yMin] == [$die yMin]}] \
        left [expr {[$box xMin] == [$die xMin]}] \
        right [expr {[$box xMax] == [$die xMax]}]]
      if {![dict get $on $edge]} {
        lappend bad_pins $name
      }
    }
  }
}
item [expr {[llength $bad_pins] == 0 && $pin_count > 0}] pin_edges \
  "$pin_count pin shapes, [llength $bad_pins] off their edge [lrange $bad_pins 0 3]"

# Scan chains from scan_in to scan_out
set chains [expr {$level eq "partition" ? 2 : 8}]
set scan_flops {}
foreach inst [masters_named $block SDFH*] {
  if {![string match spare* [$inst getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set on_chain 0
set chain_text {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set blocks 0
  set ended 0
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    # Search the net and the repair buffers behind it for the next stage
    set next "NULL"
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0 && $next eq "NULL" && !$ended} {
      set queue [lassign $queue current]
      dict set seen $current 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [dict exists $scan_flops [$inst getName]]} {
          dict incr scan_flops [$inst getName]
          incr length
          set next [[$inst findITerm QN] getNet]
          break
        }

        # Pass through a partition from a chain input to the same chain's output
        if {[[$inst getMaster] getName] eq "dre_partition" && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
          set next [[$inst findITerm "scan_out\[$inner\]"] getNet]
          incr blocks
          break
        }
        # Pass through a lockup latch where a chain changes clock tree
        if {[string match DLL* [[$inst getMaster] getName]] && $pin eq "D"} {
          set out [[$inst findITerm Q] getNet]
          if {$out ne "NULL" && ![dict exists $seen $out]} {
            lappend queue $out
          }
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL" && ![dict exists $seen $out]} {
            lappend queue $out
          }
        }
      }
    }
    set net $next
  }
  set through [expr {$blocks > 0 ? "+${blocks}p" : ""}]
  lappend chain_text "$chain:$length$through[expr {$ended ? "" : "(open)"}]"
  if {!$ended} {
    set on_chain -1
  }
}
set missing 0
set twice 0
dict for {name count} $scan_flops {
  if {$count == 0} {
    incr missing
  } elseif {$count > 1} {
    incr twice
  }
}
item [expr {$on_chain == 0 && $missing == 0 && $twice == 0 && [dict size $scan_flops] > 0}] scan_chains \
  "[dict size $scan_flops] scan flops, chains $chain_text, $missing off a chain, $twice on two"

# Spares: share of the cell area and distance from every cell
set spare_area 0.0
set cell_area 0.0
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [filler $master] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare* [$inst getName]] && ![string match TIE* [$master getName]]} {
    set spare_area [expr {$spare_area + $area}]
    set box [$inst getBBox]
    lappend spares [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
set reach [expr {30.0 * $dbu}]
set far 0
set worst 0.0
set worst_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [filler $master] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e12
  foreach {sx sy} $spares {
    set distance [expr {hypot($x - $sx, $y - $sy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
  if {$nearest > $reach} {
    incr far
  }
}
item [expr {$share >= 2.0 && $far == 0}] spares \
  [format "%.2f%% of cell area, %d cells beyond 30 um, farthest %.1f um (%s)" $share $far [um $worst] $worst_name]

puts "check_floorplan: $misses misses"
if {$misses > 0} {
  exit 1
}
