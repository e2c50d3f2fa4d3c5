# Partition timing view and abstract for one corner

# Leave the clock driver out, as the view would count it into every arc
set ::writing_views 1

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Take extracted wires once the partition is routed, else the placement estimate
if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dre_partition_$::env(VIEW_CORNER) $::env(VIEW_LIB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
