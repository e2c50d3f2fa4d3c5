# Partition timing in mode func

# Core clock
create_clock -name core_clk -period 1176 [get_ports clk]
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
# Of the 1176 ps period, 35 ps go to setup uncertainty, 90 ps to clock skew
# between the levels (50 ps in the partition and 40 ps in the spine) and 51 ps
# to 5% OCV on the unshared clock branches (2 x 5% of 510 ps, the planned
# 550 ps insertion less the 40 ps from the slice pin to the clock mux).
# That leaves 1000 ps, of which the partition side, a register at the pin,
# gets 150 ps and the spine side 850 ps. The spine side is the port delay.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 850 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 850 $outputs
set_output_delay {*}$outside -min 0 $outputs


# Revision B round-up input
# Revision B loads this register with a round-up bit built from spare gates
# on the product. The bound keeps 250 ps of the incrementer's paths free, so
# that the bit could also be wired past the register to the incrementer. A
# tighter bound within the clock.
set_max_delay 926 -from [get_cells {u_error_scale.round_up*}]
