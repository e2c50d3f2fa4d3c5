# Revision B: round to nearest even

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
source $::env(FLOW_DIR)/revb/eco.tcl

proc error_bit {bit} {
  eco_register_signal "u_error_scale.error_whole\[$bit\]"
}

# Find the incrementer's input, which revision A drives from a tied register
set round_register [eco_register u_error_scale.round_up]
lassign [eco_register_signal u_error_scale.round_up] increment increment_polarity
puts "eco: incrementer input [$increment getName] from [$round_register getName]"
eco_timing round-before [list $increment]

# OR the lsb and the sticky bits 14 to 0
set bits [list [error_bit 16]]
for {set bit 14} {$bit >= 0} {incr bit -1} {
  lappend bits [error_bit $bit]
}
set lower [eco_tree round or $bits]

# Round up when the guard bit is set too, in the polarity that the incrementer reads
set round_up [eco_logic round and [error_bit 15] $lower $increment_polarity]
set round_up_net [eco_polarity round $round_up $increment_polarity]
eco_move_loads $increment $round_up_net
eco_count round
eco_spare_share

# Route the change and fill the rows
set drc_report $::env(REPORTS_DIR)/6_eco_round_drc.rpt
eco_route $drc_report
eco_check_route $drc_report
filler_placement $::env(FILL_CELLS)
check_placement

eco_timing round-after [list $round_up_net]
write_db $::env(RESULTS_DIR)/6_eco_round.odb
