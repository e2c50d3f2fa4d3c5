# Revision B: sticky exception flag

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_round.odb 6_eco_start.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
source $::env(FLOW_DIR)/revb/eco.tcl

# Find each lane's result at its output multiplexer, exponent bits 30 to 23
# Revision A detects an all-ones exponent there already for the reductions.
# Spares build the detector only where it is missing.
set special {}
for {set lane 0} {![catch {eco_register "g_lane\[$lane\].u_lane.u_add.sum\[23\]"}]} {incr lane} {
  set exponent {}
  for {set bit 23} {$bit <= 30} {incr bit} {
    lappend exponent [eco_common_load "g_lane\[$lane\].u_lane.u_add.sum\[$bit\]" \
      "g_lane\[$lane\].u_lane.state_delay\[3\]\[$bit\]"]
  }
  set found ""
  if {[lsearch -index 1 $exponent 0] < 0} {
    set found [eco_existing_and [lmap signal $exponent {lindex $signal 0}]]
  }
  if {$found eq ""} {
    set found [eco_tree flag and $exponent]
  }
  lappend special $found
}
puts "eco: $lane lanes"
set any_special [eco_tree flag or $special 1]

# Qualify it by the two stages at which a pass's results are taken, the
# bank controller's RESULT_STAGE (read stage 2, one cycle, four in the lane)
# and the next
set result_stage 7
set taken [eco_logic flag or [eco_register_signal "u_bank_ctrl.pipe_valid\[$result_stage\]"] \
  [eco_register_signal "u_bank_ctrl.pipe_valid\[[expr {$result_stage + 1}]\]"]]
set exception [eco_logic flag and $taken $any_special]

# Hold the flag, and clear it with the net that clears the other status
# bits, which meets setup and hold at the port. rst_n taken behind its port
# register's hold buffers missed setup by 18 ps at SS.
set flag_register [eco_register {sts_word[3]}]
set sticky [eco_logic flag or [eco_register_signal {sts_word[3]}] $exception 0]
set kept [eco_shared_clear {sts_word[4] sts_word[5] sts_word[6] sts_word[7]}]
set next [eco_logic flag and $sticky $kept 1]
eco_rewire [$flag_register findITerm D] [eco_polarity flag $next 1]
eco_count flag
eco_spare_share

# Route the change and fill the rows
set drc_report $::env(REPORTS_DIR)/6_eco_flag_drc.rpt
eco_route $drc_report
eco_check_route $drc_report
filler_placement $::env(FILL_CELLS)
check_placement

eco_timing flag-after [list [[$flag_register findITerm D] getNet]]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
