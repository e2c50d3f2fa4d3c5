# Read back written constraints on their netlists

foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
if {$::env(CONSTRAINTS_LEVEL) eq "slice"} {
  read_verilog $::env(SLICE_NETLIST)
}
link_design dre_$::env(CONSTRAINTS_LEVEL)

read_sdc $::env(CONSTRAINTS_FILE)
puts "constraints: read [file tail $::env(CONSTRAINTS_FILE)], [llength [all_clocks]] clocks, [llength [all_inputs]] inputs"
