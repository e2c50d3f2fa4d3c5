# Slice timing in mode shift

# Scan clock. The clock muxes keep core_clk and ring_clk from every register.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_mode is a strap, 1 in shift, so both clock muxes pass scan_clk and the
# synchronised resets are held inactive.
set_case_analysis 1 [get_ports scan_mode]

# Every scan flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan chains to the adjacent slices
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# The neighbours of the streams and the ring shift on the same clock, so those
# ports keep the scan budget against scan_clk.
set stream_inputs [get_ports {tok_valid tok_data* tok_head* tok_kind* tok_first tok_last res_ready ring_in_*}]
set stream_outputs [get_ports {tok_ready res_valid res_data* res_head* res_kind res_index* res_last ring_out_*}]
set_input_delay {*}$scan_outside -max 4000 $stream_inputs
set_input_delay {*}$scan_outside -min 0 $stream_inputs
set_output_delay {*}$scan_outside -max 4000 $stream_outputs
set_output_delay {*}$scan_outside -min 0 $stream_outputs

# The resets are asserted asynchronously. Each reaches its synchroniser and,
# through one gate, the valid and ready outputs of its domain, which it holds
# low at once. One period of the reset's own clock bounds these paths, and hold
# is cut because the release is synchronised inside.
# In shift both domains run on scan_clk, so core_rst_n is bounded by the
# scan period. The core period left no room for the 4 ns output budget.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 10000
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 10000
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
