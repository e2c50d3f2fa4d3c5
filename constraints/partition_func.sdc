# Partition timing in mode func

# Core clock, 1176 ps (850 MHz). The 1.0 GHz speed grade sets
# CORE_PERIOD_PS = 1000 in the environment; nothing else in this file differs.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1176}]
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# Scan is idle in func. The chains stay wired to the scan ports and are timed
# like any other path, because the timer does not let scan_en = 0 stop them.
set_case_analysis 0 [get_ports scan_en]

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
# Of the period, 35 ps go to setup uncertainty, 90 ps to clock skew between
# the levels (50 ps in the partition and 40 ps in the spine) and 51 ps to 5%
# OCV on the unshared clock branches (2 x 5% of 510 ps, the planned 550 ps
# insertion less the 40 ps from the slice pin to the clock mux). The
# partition side, a register at the pin, gets 150 ps of the rest and the
# spine side all that remains: 850 ps of 1176, 674 ps of 1000. The spine
# side is the port delay.
set spine_side [expr {$core_period - 35 - 90 - 51 - 150}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $spine_side $inputs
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
set_output_delay {*}$outside -max $spine_side $outputs
set_output_delay {*}$outside -min 0 $outputs


# Revision B round-up input
# Revision B loads this register with a round-up bit built from spare gates
# on the product. The bound keeps 250 ps of the period free on the
# incrementer's paths (926 ps of 1176, 750 ps of 1000), so that the bit could
# also be wired past the register to the incrementer. A tighter bound within
# the clock.
set_max_delay [expr {$core_period - 250}] -from [get_cells {u_error_scale.round_up*}]
