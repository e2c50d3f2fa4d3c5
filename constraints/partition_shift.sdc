# Partition timing in mode shift

# Scan clock on the core clock pin
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The state and token macros have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Every scan flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set inputs [get_ports -filter "direction == input" {rst_n part_id* bc_* col_* cfg_* scan_in*}]
set outputs [get_ports -filter "direction == output" {bc_* col_* sts_* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports scan_en]
set_load 5 $outputs

# Drive the clock pin too, except while layout writes the timing views,
# which would count the driver into every arc.
if {!([info exists ::writing_views] && $::writing_views)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

# Boundary budget
# The neighbours shift on the same clock. Every port keeps the slice's 4.0 ns
# scan budget against scan_clk, which leaves the partition side about 6 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs

# Minimum input delays by group
# The four-lane derivative gives each input group the shortest spine-side
# delay that its flat layout measured at FF, less a fifth, as pairs of port
# pattern and picoseconds in PARTITION_MIN_INPUT_PS. Without them every
# input took hold buffers for a spine side of 0. scan_in keeps 0, because the
# slice joins scan_out[0] to scan_in[1] over a few microns.
if {[info exists ::env(PARTITION_MIN_INPUT_PS)]} {
    foreach {pattern delay} $::env(PARTITION_MIN_INPUT_PS) {
        set_input_delay {*}$outside -min $delay [get_ports -filter "direction == input" $pattern]
    }
}
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

