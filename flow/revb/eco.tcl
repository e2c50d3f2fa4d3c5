# Spare cell ECO steps

set ::eco_block [ord::get_db_block]
set ::eco_dbu [$::eco_block getDbUnitsPerMicron]
set ::eco_touched {}
set ::eco_used {}
set ::eco_gates {}
set ::eco_limit 30

# Time with the project's constraints, read with the tree built, as
# sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

# Names as the netlist writes them, with the escapes of the database removed
proc eco_plain {name} {
  string map {\\ ""} $name
}

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    set net [$::eco_block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# The register that holds a bit, under the name that synthesis gave it
proc eco_register {name} {
  set found {}
  foreach inst [$::eco_block getInsts] {
    set plain [eco_plain [$inst getName]]
    if {($plain eq $name || [string first "${name}\$" $plain] == 0) && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: register $name matches [llength $found] cells, expected one"
  }
  return [lindex $found 0]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# Mean place of the cells that drive a list of nets
proc eco_anchor {nets} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [eco_centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    error "eco: no driver on [lmap net $nets {$net getName}]"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# A spare is free while every input sits on its cluster's tie net
proc eco_free {inst} {
  if {[lsearch -exact $::eco_used [$inst getName]] >= 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc eco_nearest_spare {family x y} {
  set best ""
  set best_distance 1e18
  foreach inst [$::eco_block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    if {![string match ${family}_ASAP7_75t_* [[$inst getMaster] getName]] || ![eco_free $inst]} {
      continue
    }
    lassign [eco_centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free $family spare left"
  }
  list $best [expr {$best_distance / $::eco_dbu}]
}

proc eco_touch {net} {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

# Take the nearest free spare of a kind, wire its inputs in pin order and
# give its output a new net
proc eco_gate {change family inputs} {
  lassign [eco_anchor $inputs] x y
  lassign [eco_nearest_spare $family $x $y] inst distance
  lappend ::eco_used [$inst getName]
  $inst setDoNotTouch 0

  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    error "eco: [$inst getName] has [llength $pins] inputs, [llength $inputs] given"
  }
  foreach iterm $pins net $inputs {
    set tie [$iterm getNet]
    eco_touch $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    eco_touch $net
  }

  set output [odb::dbNet_create $::eco_block "${change}_[llength $::eco_gates]"]
  [eco_output $inst] connect $output
  eco_touch $output
  $inst setDoNotTouch 1

  lappend ::eco_gates [list $change [$inst getName] [[$inst getMaster] getName]]
  puts [format "eco: %s gate %d %s (%s) from %s, %.1f um from its inputs" $change [llength $::eco_gates] \
    [$inst getName] [[$inst getMaster] getName] [join [lmap net $inputs {$net getName}] ", "] $distance]
  return $output
}

# A signal is a net and its polarity: 1 where the net carries the value,
# 0 where it carries the complement
proc eco_register_signal {name} {
  set output [eco_output [eco_register $name]]
  list [$output getNet] [expr {[[$output getMTerm] getName] eq "QN" ? 0 : 1}]
}

proc eco_invert {change signal} {
  lassign $signal net polarity
  list [eco_gate $change INVx1 [list $net]] [expr {!$polarity}]
}

# AND or OR of two signals on the NAND, NOR, AND and OR spares. The inverting
# gate serves unless the other polarity is asked for.
proc eco_logic {change operation a b {polarity ""}} {
  if {[lindex $a 1] != [lindex $b 1]} {
    set b [eco_invert $change $b]
  }
  set inputs [list [lindex $a 0] [lindex $b 0]]
  set positive [lindex $a 1]
  set inverting [expr {$polarity eq "" || $polarity != $positive}]
  if {$operation eq "and"} {
    set family [expr {$positive ? ($inverting ? "NAND2xp5" : "AND2x2") : ($inverting ? "NOR2xp33" : "OR2x2")}]
  } else {
    set family [expr {$positive ? ($inverting ? "NOR2xp33" : "OR2x2") : ($inverting ? "NAND2xp5" : "AND2x2")}]
  }
  list [eco_gate $change $family $inputs] [expr {$inverting ? !$positive : $positive}]
}

# Reduce a list of signals pairwise, level by level, and give the last gate
# the polarity asked for
proc eco_tree {change operation signals {polarity ""}} {
  while {[llength $signals] > 1} {
    set last [expr {[llength $signals] == 2 ? $polarity : ""}]
    set next {}
    foreach {a b} $signals {
      if {$b eq ""} {
        lappend next $a
      } else {
        lappend next [eco_logic $change $operation $a $b $last]
      }
    }
    set signals $next
  }
  lindex $signals 0
}

# The net that carries a signal in the polarity asked for
proc eco_polarity {change signal polarity} {
  if {[lindex $signal 1] != $polarity} {
    set signal [eco_invert $change $signal]
  }
  lindex $signal 0
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc eco_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Nets that an AND of buffered inputs reaches back to, through AND cells,
# buffers and pairs of inverters, which repair uses as buffers too
proc eco_and_leaves {net} {
  set driver [eco_driver $net]
  if {$driver ne "" && [regexp {^INV} [[$driver getMaster] getName]]} {
    set inner [eco_driver [eco_input_net $driver]]
    if {$inner ne "" && [regexp {^INV} [[$inner getMaster] getName]]} {
      return [eco_and_leaves [eco_input_net $inner]]
    }
  }
  if {$driver eq "" || ![regexp {^(AND|BUF|HB)} [[$driver getMaster] getName]]} {
    return [list [$net getName]]
  }
  set leaves {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaves {*}[eco_and_leaves [$iterm getNet]]
    }
  }
  lsort -unique $leaves
}

# Registers whose values a cell reads, through buffers and inverters
proc eco_register_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set driver [eco_driver [$iterm getNet]]
    while {$driver ne "" && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      set input ""
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set input [$pin getNet]
        }
      }
      set driver [eco_driver $input]
    }
    if {$driver ne "" && [[$driver getMaster] isSequential]} {
      lappend found [regsub {\$.*$} [eco_plain [$driver getName]] ""]
    }
  }
  lsort -unique $found
}

# A net already in the layout that is the AND of the same values, if any. A
# leaf matches when its driver is of the same kind as the given net's driver
# and reads the same registers, as a copy that repair cloned does.
proc eco_leaf_key {net} {
  set driver [eco_driver $net]
  if {$driver eq ""} {
    return [$net getName]
  }
  list [[$driver getMaster] getName] [eco_register_inputs $driver]
}

proc eco_existing_and {nets} {
  set wanted [lsort -unique [lmap net $nets {eco_leaf_key $net}]]
  set waiting $nets
  set seen {}
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]
          || ![regexp {^(AND|BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set output [[eco_output $inst] getNet]
      set leaves [lsort -unique [lmap leaf [eco_and_leaves $output] {eco_leaf_key [eco_net $leaf]}]]
      if {$leaves eq $wanted} {
        puts "eco: [$output getName] from [$inst getName] is already the AND of [join [lmap net $nets {$net getName}] {, }]"
        return [list $output 1]
      }
      lappend waiting $output
    }
  }
  return ""
}

# The input of a register's next-state gate that a tie cell holds, and the
# polarity in which a signal must replace it: 1 for a tie low, which stands
# for the value 0, and 0 for a tie high
proc eco_tied_input {register} {
  set driver [eco_driver [[$register findITerm D] getNet]]
  while {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set driver [eco_driver [eco_input_net $driver]]
  }
  if {$driver eq ""} {
    error "eco: [$register getName]/D has no driver"
  }
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set tie [eco_driver [$iterm getNet]]
    if {$tie ne "" && [regexp {^TIE(LO|HI)} [[$tie getMaster] getName] -> level]} {
      return [list $iterm [expr {$level eq "LO"}]]
    }
  }
  error "eco: no tie cell in front of [$register getName]/D"
}

# A net back through buffers to the output of the cell that makes it
proc eco_source {net} {
  set driver [eco_driver $net]
  while {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set net [eco_input_net $driver]
    set driver [eco_driver $net]
  }
  return $net
}

# The clear that several registers share: the one net that reaches the gate
# in front of each D pin. It is active high, the complement of the kept
# value, where those gates are NOR or AOI cells.
proc eco_shared_clear {names} {
  set common ""
  set masters {}
  foreach name $names {
    set gate [eco_driver [eco_source [[[eco_register $name] findITerm D] getNet]]]
    lappend masters [[$gate getMaster] getName]
    set sources {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sources [[eco_source [$iterm getNet]] getName]
      }
    }
    if {$common eq ""} {
      set common $sources
    } else {
      set shared {}
      foreach source $common {
        if {$source in $sources} {
          lappend shared $source
        }
      }
      set common $shared
    }
  }
  if {[llength $common] != 1} {
    error "eco: [join $names {, }] share [llength $common] nets in front of their D pins, expected one"
  }
  set inverting [llength [lsearch -all -regexp $masters {^(NOR|AOI|OAI|NAND)}]]
  if {$inverting != 0 && $inverting != [llength $masters]} {
    error "eco: the gates in front of [join $names {, }] differ in kind: [join $masters {, }]"
  }
  set net [eco_net [lindex $common 0]]
  puts "eco: [$net getName] clears [join $names {, }] through [join [lsort -unique $masters] {, }]"
  list $net [expr {$inverting == 0}]
}

# Loads of a register's value through buffers and inverters, with the
# polarity of the value at each load
proc eco_reached {net polarity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[eco_reached [[eco_output $inst] getNet] $polarity]
    } elseif {[regexp {^INV} $master]} {
      lappend found {*}[eco_reached [[eco_output $inst] getNet] [expr {!$polarity}]]
    } else {
      lappend found [list $inst $polarity]
    }
  }
  return $found
}

# The one cell that reads the values of both registers, such as the
# multiplexer that selects between them, and the polarity of its output.
# AOI, OAI, NAND and NOR cells invert every input, AO, OA, AND and OR none.
proc eco_common_load {first second} {
  lassign [eco_register_signal $first] net_a polarity_a
  lassign [eco_register_signal $second] net_b polarity_b
  set reached {}
  foreach entry [eco_reached $net_a $polarity_a] {
    dict set reached [[lindex $entry 0] getName] $entry
  }
  set common {}
  foreach entry [eco_reached $net_b $polarity_b] {
    set name [[lindex $entry 0] getName]
    if {[dict exists $reached $name]} {
      if {[lindex [dict get $reached $name] 1] != [lindex $entry 1]} {
        error "eco: $name reads $first and $second in opposite polarities"
      }
      lappend common $entry
    }
  }
  if {[llength $common] != 1} {
    error "eco: $first and $second meet in [llength $common] cells, expected one"
  }
  lassign [lindex $common 0] inst polarity
  set master [[$inst getMaster] getName]
  if {[regexp {^(AOI|OAI|NAND|NOR)} $master]} {
    set polarity [expr {!$polarity}]
  } elseif {![regexp {^(AO|OA|AND|OR)} $master]} {
    error "eco: $first and $second meet in [$inst getName] ($master), which is no multiplexer"
  }
  list [[eco_output $inst] getNet] $polarity
}

proc eco_rewire {iterm to} {
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $to
  eco_touch $to
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now on [$to getName]"
}

proc eco_count {change} {
  set count 0
  foreach gate $::eco_gates {
    if {[lindex $gate 0] eq $change} {
      incr count
    }
  }
  puts "eco: $change uses $count spare gates (at most $::eco_limit)"
  if {$count > $::eco_limit} {
    error "eco: $change needs $count gates, more than $::eco_limit"
  }
  return $count
}

# Share of the cell area that the free spares still hold, and the farthest
# cell from a cluster that still has a free spare
proc eco_spare_share {} {
  set total 0.0
  set free 0.0
  set cells {}
  set clusters {}
  foreach inst [$::eco_block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($::eco_dbu * $::eco_dbu)}]
    set total [expr {$total + $area}]
    set centre [eco_centre $inst]
    if {[regexp {^spare_(\d+)_\d+$} [$inst getName] -> cluster]} {
      if {[eco_free $inst]} {
        set free [expr {$free + $area}]
        dict lappend clusters $cluster $centre
      }
    } elseif {![string match spare_* [$inst getName]]} {
      lappend cells $centre
    }
  }

  # Reach of the clusters, each at the mean place of its free spares
  set sites {}
  dict for {cluster centres} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach centre $centres {
      lassign $centre x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend sites [list [expr {$sum_x / [llength $centres]}] [expr {$sum_y / [llength $centres]}]]
  }
  set farthest 0.0
  foreach centre $cells {
    lassign $centre x y
    set nearest 1e18
    foreach site $sites {
      lassign $site sx sy
      set nearest [expr {min($nearest, hypot($x - $sx, $y - $sy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  puts [format "eco: free spares %.1f of %.1f um2 of cells, %.2f%%, in %d clusters, farthest cell %.1f um from one" \
    $free $total [expr {100.0 * $free / $total}] [llength $sites] [expr {$farthest / $::eco_dbu}]]
}

# Route the touched nets again and leave every other wire
proc eco_route {drc_report} {
  dict for {name net} $::eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $::eco_touched] nets to route again"
  global_route -end_incremental -verbose
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
}

# Count the router's violations in its report
proc eco_check_route {drc_report} {
  set count 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $file
  }
  puts "eco: $count routing violations"
  if {$count > 0} {
    error "eco: the router left $count violations, see $drc_report"
  }
}

# Worst setup and hold paths through the new nets, on the extracted layout
proc eco_timing {label nets} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set through [get_nets [lmap net $nets {$net getName}]]
  foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
      with_output_to_variable text {report_checks -through $through -path_delay $delay -corner $corner \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1}
      puts $text
      if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack state]} {
        error "eco: no $check path through the $label nets at $corner"
      }

      # Take the arrival at the first net's driver from the path
      set driver [eco_plain [[eco_driver [lindex $nets 0]] getName]]
      set arrival ""
      foreach line [split $text "\n"] {
        if {[regexp {(-?[0-9.]+)\s+[\^v]\s+(\S+)/\S+\s+\(} $line -> time pin] && $pin eq $driver} {
          set arrival $time
        }
      }
      puts [format "eco: %s %s %s slack %.1f ps %s, arrival at %s %s ps" $label $corner $check $slack $state \
        [[lindex $nets 0] getName] $arrival]
    }
  }
}
