# Partition timing view and abstract for one corner

# Leave the clock driver out, as the view would count it into every arc
set ::writing_views 1

# Propagate the clock once the database holds a tree
set stage [string range [file tail $::env(VIEW_ODB)] 0 0]
set ::clock_tree_built [expr {$stage >= 4}]

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract a routed database, else estimate the wires from the placement
if {$stage >= 5} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(VIEW_LIB)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dre_partition_$::env(VIEW_CORNER) $::env(VIEW_LIB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
