# Slice timing in mode func

# Clocks, asynchronous to each other. The core clock is 1176 ps (850 MHz);
# the 1.0 GHz speed grade sets CORE_PERIOD_PS = 1000 in the environment.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1176}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_mode is a strap, 0 in func, so the clock muxes pass core_clk and ring_clk.
set_case_analysis 0 [get_ports scan_mode]

# Scan is idle in func. The chains stay wired to the scan ports and are timed
# like any other path, because the timer does not let scan_en = 0 stop them.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Token stream, west edge
set core_outside [at_mean_arrival core_clk]
set token_inputs [get_ports {tok_valid tok_data* tok_head* tok_kind* tok_first tok_last}]
set_input_delay {*}$core_outside -max 590 $token_inputs
set_input_delay {*}$core_outside -min 0 $token_inputs
set_output_delay {*}$core_outside -max 530 [get_ports tok_ready]
set_output_delay {*}$core_outside -min 0 [get_ports tok_ready]

# Result stream, east edge
set result_outputs [get_ports {res_valid res_data* res_head* res_kind res_index* res_last}]
set_input_delay {*}$core_outside -max 590 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 530 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# Scan ports, south edge. In func they keep the stream budgets against core_clk.
set_input_delay {*}$core_outside -max 590 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 530 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Register ring, south edge
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# The resets are asserted asynchronously. Each reaches its synchroniser and,
# through one gate, the valid and ready outputs of its domain, which it holds
# low at once. One period of the reset's own clock bounds these paths, and hold
# is cut because the release is synchronised inside.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 10000
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Settings and status cross between the ring and core domains by toggle
# handshakes through synchronisers, with the data word held while the toggle
# travels. One core period bounds each crossing, so the held word settles
# before the toggle leaves its synchroniser, and hold is cut because the
# clocks have no phase relation.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
