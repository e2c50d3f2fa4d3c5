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
