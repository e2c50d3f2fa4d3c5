# Slice hold ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_1_fill.sdc

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set margin $::env(ECO_HOLD_MARGIN)

set_dont_use $::env(DONT_USE_CELLS)

# Free the rows that the fill cells hold
remove_fillers

# Note each cell's place and master before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair hold on the extracted layout, in each mode
# Both modes time the same endpoints at the fast corner, and the flow's
# estimates left a few of them short once the layout was extracted. The
# layout is extracted once, because the first new buffer leaves wires on
# the wrong nets until they are routed again.
set ::clock_tree_built 1
set spef $::env(RESULTS_DIR)/6_eco.spef
extract_parasitics -ext_model_file $rules
write_spef $spef

# Repair setup first where the settings give a margin for it
# The estimates before routing read the long spine wires some 100 ps worse
# than the extracted layout, so the last few setup misses are repaired here.
# Cells may be sized, swapped in Vt, buffered and moved, which the reroute
# below follows. Pin swaps, rebuilt logic and removed buffers would leave
# old wires on nets whose cells stay put, so they are left out.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  read_sdc $::env(PROJECT_SDC)
  read_spef $spef
  report_worst_slack -max -digits 4
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  report_worst_slack -max -digits 4
}

foreach sdc [list $::env(PROJECT_SHIFT_SDC) $::env(PROJECT_SDC)] {
  read_sdc $sdc
  read_spef $spef
  report_worst_slack -min -digits 4
  repair_timing -hold -hold_margin $margin
}

# Repair setup once more where hold buffers took it
# A hold buffer on an input pin that a port path shares delays that path as
# well, so the same repair runs again on the new buffers and their drivers.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  read_sdc $::env(PROJECT_SDC)
  report_worst_slack -max -digits 4
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
}

# Take back hold buffers from setup paths whose hold has room without them
# Hold repair in shift does not see setup in func, so it can put buffers on a
# func path that misses setup, although hold in both modes keeps tens of ps
# to spare once the path is final. For each setup endpoint that still
# misses, the hold buffers in front of its pin are removed from the pin end
# while their delay at the fast corner, as the hold path gives it, stays
# within the smaller hold slack of the two modes less the margin.
set trimmed_pins {}
if {[info exists ::env(ECO_HOLD_TRIM)] && $::env(ECO_HOLD_TRIM)} {
  read_sdc $::env(PROJECT_SDC)
  set chains {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set pin_name [get_full_name [$path_end pin]]
    set chain {}
    set iterm [$block findITerm $pin_name]
    while {$iterm ne "NULL"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
        break
      }
      lappend chain [[$driver getInst] getName]
      set iterm [[$driver getInst] findITerm A]
    }
    if {[llength $chain] > 0} {
      dict set chains $pin_name $chain
    }
  }
  puts "eco: [dict size $chains] setup endpoints that miss have hold buffers in front"

  # Hold slack at each of those pins in both modes, and the buffers' delays in func
  set room {}
  set delays {}
  foreach sdc [list $::env(PROJECT_SHIFT_SDC) $::env(PROJECT_SDC)] {
    read_sdc $sdc
    dict for {pin_name chain} $chains {
      set path_end [lindex [find_timing_paths -path_delay min -to [get_pins $pin_name]] 0]
      set slack [expr {[$path_end slack] * 1e12}]
      if {![dict exists $room $pin_name] || $slack < [dict get $room $pin_name]} {
        dict set room $pin_name $slack
      }
      if {$sdc eq $::env(PROJECT_SDC)} {
        set arrivals {}
        foreach point [get_property $path_end points] {
          dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        dict set delays $pin_name $arrivals
      }
    }
  }

  # Remove the buffers from the pin end within the room
  set removed {}
  dict for {pin_name chain} $chains {
    set arrivals [dict get $delays $pin_name]
    set budget [expr {[dict get $room $pin_name] - $margin - 3.0}]
    set taken 0.0
    set names {}
    foreach name $chain {
      set driver_net [[[$block findInst $name] findITerm A] getNet]
      set upstream [get_full_name [get_pins -of_objects [get_nets [$driver_net getName]] -filter "direction == output"]]
      if {![dict exists $arrivals $name/Y] || ![dict exists $arrivals $upstream]} {
        break
      }
      set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $upstream]}]
      if {$taken + $delay > $budget} {
        break
      }
      set taken [expr {$taken + $delay}]
      lappend names $name
    }
    puts [format "eco: %s hold %.1f ps, %d of %d hold buffers taken back (%.1f ps)" \
      $pin_name [dict get $room $pin_name] [llength $names] [llength $chain] $taken]
    if {[llength $names] > 0} {
      lappend removed {*}$names
      lappend trimmed_pins $pin_name
    }
  }
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  puts "eco: [llength $removed] hold buffers taken back"

  # Report both modes after the change
  foreach sdc [list $::env(PROJECT_SHIFT_SDC) $::env(PROJECT_SDC)] {
    read_sdc $sdc
    report_worst_slack -min -digits 4
  }
  report_worst_slack -max -digits 4
}

# Place the new buffers and reroute every net that they touch
# A cell that hold repair resizes in place keeps its wires, as in the layout
# signed off at 850 MHz, where sign-off's LVS passed with them. Setup repair
# resizes across footprints, so with it those cells are routed again too.
detailed_placement
global_route -congestion_iterations 30
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE" || [string match FILLER* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    puts "eco: added $name ($master)"
  } else {
    lassign [dict get $before $name] location original
    if {$original ne $master && [info exists ::env(ECO_SETUP_MARGIN)]} {
      puts "eco: resized $name ($master)"
    } elseif {$location eq [$inst getLocation]} {
      continue
    } else {
      puts "eco: moved $name"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach pin_name $trimmed_pins {
  set net [[$block findITerm $pin_name] getNet]
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0

# Fill the rows again and report what is left
filler_placement $::env(FILL_CELLS)
check_placement
extract_parasitics -ext_model_file $rules
write_spef $spef
foreach sdc [list $::env(PROJECT_SHIFT_SDC) $::env(PROJECT_SDC)] {
  read_sdc $sdc
  read_spef $spef
  report_worst_slack -min -digits 4
  report_worst_slack -max -digits 4
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
