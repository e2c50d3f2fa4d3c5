# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set stripe [expr {round(12.0 * $dbu)}]

# Give every cell a first place if the flow has not
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare* $name]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 920 "only $total scan flops for $chains chains"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Flops that must not end a chain, such as a synchroniser's first stage
set not_last {}
if {[info exists ::env(SCAN_NOT_LAST)]} {
  set not_last $::env(SCAN_NOT_LAST)
}
proc may_end {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Find the blocks whose own chains lead each chain, by their index
set chain_starts {}
if {[info exists ::env(SCAN_START_MASTER)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_START_MASTER)
        && [regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set chain_starts $index $inst
    }
  }
}

# Name the clock source of a clock pin, through clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# A lockup latch goes where a chain passes from one clock tree to another.
# It is clocked with the launching flop and opens half a period later, so the
# hop meets hold in shift without buffers on a path that func times too.
set lockup_master ""
if {[info exists ::env(SCAN_LOCKUP_CELL)]} {
  set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
}
set lockups 0

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chains} {incr chain} {
  # Take an equal share of the flops from west to east
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $flops $first $last]

  # With lockup latches, each clock tree's flops form one group, and a block
  # that leads the chain puts its own tree first
  set previous_clock ""
  if {[dict exists $chain_starts $chain]} {
    set previous_clock [[dict get $chain_starts $chain] findITerm $::env(SCAN_START_CLOCK_PIN)]
  }
  set domains {all}
  if {$lockup_master ne ""} {
    set domains {}
    if {$previous_clock ne ""} {
      lappend domains [clock_root $previous_clock]
    }
    foreach member $members {
      set root [clock_root [[lindex $member 0] findITerm CLK]]
      if {$root ni $domains} {
        lappend domains $root
      }
    }
    puts "scan chain $chain: clock trees $domains"
  }

  # Order each clock tree's flops up and down stripes of fixed width
  set ordered {}
  foreach domain $domains {
    set keyed {}
    set x0 ""
    foreach member $members {
      lassign $member inst x y
      if {$domain ne "all" && [clock_root [$inst findITerm CLK]] ne $domain} {
        continue
      }
      if {$x0 eq ""} {
        set x0 $x
      }
      set column [expr {($x - $x0) / $stripe}]
      set key [expr {$column % 2 == 0 ? $y : -$y}]
      lappend keyed [list $column $key $inst [lindex $member 3]]
    }
    set group [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    # Move a flop that must not end the chain forward
    if {$domain eq [lindex $domains end] && [llength $group] > 0} {
      set end [expr {[llength $group] - 1}]
      set swap_with $end
      while {$swap_with > 0 && ![may_end [lindex $group $swap_with 3] $not_last]} {
        incr swap_with -1
      }
      if {$swap_with != $end} {
        set tail [lindex $group $end]
        lset group $end [lindex $group $swap_with]
        lset group $swap_with $tail
      }
    }
    lappend ordered {*}$group
  }

  # End the chain on the leading block's tree, so that scan_out keeps the
  # clock that its port is timed against. The flop of that tree nearest the
  # chain's last flop moves to the end, behind a latch of its own.
  if {[llength $domains] > 1 && $previous_clock ne ""} {
    set lead [lindex $domains 0]
    lassign [[lindex $ordered end 2] getLocation] end_x end_y
    set nearest -1
    set best 0
    for {set index 0} {$index < [llength $ordered]} {incr index} {
      set inst [lindex $ordered $index 2]
      if {[clock_root [$inst findITerm CLK]] ne $lead || ![may_end [lindex $ordered $index 3] $not_last]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$nearest < 0 || $distance < $best} {
        set nearest $index
        set best $distance
      }
    }
    if {$nearest >= 0} {
      set entry [lindex $ordered $nearest]
      set ordered [lreplace $ordered $nearest $nearest]
      lappend ordered $entry
    }
  }

  # Wire the chain through the flops, from scan_in or from the block's scan output
  if {[dict exists $chain_starts $chain]} {
    set start [dict get $chain_starts $chain]
    set previous [output_net $start $::env(SCAN_START_PIN)]
  } else {
    set previous [port_net $block "scan_in\[$chain\]"]
  }
  foreach entry $ordered {
    set inst [lindex $entry 2]
    set clock [$inst findITerm CLK]
    if {$lockup_master ne "" && $previous_clock ne ""
        && [clock_root $previous_clock] ne [clock_root $clock]} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      set lockup_out [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [$previous_clock getNet]
      [$lockup findITerm Q] connect $lockup_out
      $lockup setLocation {*}[$inst getLocation]
      $lockup setPlacementStatus PLACED
      puts "scan chain $chain: lockup latch scan_lockup_$lockups from [clock_root $previous_clock] to [clock_root $clock] before [lindex $entry 3]"
      set previous $lockup_out
      incr lockups
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
    set previous_clock $clock
  }

  # Drive scan_out from the last flop through a buffer of its own
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }

    # A net that keeps the port's name after the port leaves it would write
    # a second driver of the port into the Verilog netlist
    if {$loads > 0 && [$old_net getName] eq [$out_port getName]} {
      $old_net rename "scan_chain_${chain}_start"
    }

    # Remove the tie cell that held the port low
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_${chain}_net"]
  $out_port connect $out_net
  set tail_inst [lindex $ordered end 2]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$tail_inst getLocation]
  $buffer setPlacementStatus PLACED

  puts "scan chain $chain: [llength $ordered] flops, from [lindex $ordered 0 3] to [lindex $ordered end 3]"
}
