# Flat slice for timing

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set partition_final $::env(PARTITION_FINAL)
set slice_final $::env(SLICE_FINAL)
set corner_code [dict get {slow SS fast FF} $corner]

# Read the cells of the corner and the macros, which have a typical view only
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_${corner_code}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Link the slice with the partition netlist in place of its view
read_verilog $partition_final.v
read_verilog $slice_final.v
link_design dre_slice
set partitions [get_cells -filter "ref_name == dre_partition" *]
puts "flat: dre_slice linked with [llength $partitions] partitions, $corner corner, mode $mode"

# Apply the mode constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/slice_$mode.sdc

# Annotate the extracted parasitics of both levels
read_spef $slice_final.spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $partition_final.spef
}
puts "flat: parasitics read for the slice and [llength $partitions] partitions"

# Apply the mode again, and annotate again after it
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick from the arrivals as they stand, so the pick
# must see the parasitics. A load that the constraints set is timed only
# once the parasitics are read again.
read_sdc $::env(CONSTRAINTS_DIR)/slice_$mode.sdc
read_spef $slice_final.spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $partition_final.spef
}

# Derate the macros inside the partitions, which have a typical view only
# The slice's constraints cannot name them, so the partition's 10% is set here.
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}
puts "flat: constraints read again after the parasitics, macros derated by 10%"
