# Revision B: round to nearest even

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
source $::env(FLOW_DIR)/revb/eco.tcl

# The layout of revision A has no registers for bits 15 to 0 of the scaled
# error, since nothing reads them. The round-up bit is therefore formed from
# the multiplier's product register, which error_whole copies on the same
# edge, and taken into the tied round-up register in place of its tie.
proc product_bit {bit} {
  set register [eco_register "u_error_scale.u_mul.product\[$bit\]"]
  set signal [eco_register_signal "u_error_scale.u_mul.product\[$bit\]"]
  puts [format "eco: reads product\[%d\] from register %s (%s), net %s in polarity %d" $bit \
    [eco_plain [$register getName]] [[$register getMaster] getName] [[lindex $signal 0] getName] [lindex $signal 1]]
  return $signal
}

set round_register [eco_register u_error_scale.round_up]
lassign [eco_register_signal u_error_scale.round_up] increment
lassign [eco_tied_input $round_register] tied_pin tied_polarity
puts "eco: round-up register [$round_register getName], tied at [[$tied_pin getInst] getName]/[[$tied_pin getMTerm] getName]"
eco_timing increment [list $increment]

# OR the lsb and the sticky bits 14 to 0
set bits [list [product_bit 16]]
for {set bit 14} {$bit >= 0} {incr bit -1} {
  lappend bits [product_bit $bit]
}
set lower [eco_tree round or $bits]

# Round up when the guard bit is set too, in the polarity of the tie it replaces
set round_up [eco_logic round and [product_bit 15] $lower $tied_polarity]
set round_up_net [eco_polarity round $round_up $tied_polarity]
eco_rewire $tied_pin $round_up_net
eco_count round
eco_spare_share

# Route the change and fill the rows
set drc_report $::env(REPORTS_DIR)/6_eco_round_drc.rpt
eco_route $drc_report
eco_check_route $drc_report
filler_placement $::env(FILL_CELLS)
check_placement

eco_timing round [list $round_up_net]
eco_timing increment [list $increment]
write_db $::env(RESULTS_DIR)/6_eco_round.odb
