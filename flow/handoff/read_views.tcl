# Read back the partition abstract and link the slice on it

set failed 0
proc verdict {ok text} {
  puts "views: $text  [expr {$ok ? "ok" : "FAIL"}]"
  if {!$ok} {
    set ::failed 1
  }
}

# Read the abstract beside the kit's cells and macros
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)
set master [[ord::get_db] findMaster dre_partition]
verdict [expr {$master ne "NULL"}] "[file tail $::env(PARTITION_LEF)] holds dre_partition"
if {$master eq "NULL"} {
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend signals [$mterm getName]
  }
}
verdict [expr {[llength $supplies] == 2 && [llength $signals] > 0}] [format "abstract %.2f x %.2f um, %d signal pins, supplies %s" \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
  [llength $signals] [join [lsort $supplies] {, }]]

# Read each corner's Liberty and find every pin of the abstract in it
foreach corner {slow typical fast} {
  set lib_file [file dirname $::env(PARTITION_LEF)]/dre_partition_$corner.lib
  read_liberty $lib_file
  set cell [lindex [get_lib_cells -quiet dre_partition_$corner/dre_partition] 0]
  verdict [expr {$cell ne ""}] "[file tail $lib_file] holds dre_partition"
  if {$cell eq ""} continue
  set missing [lmap name $signals {
    if {[$cell find_liberty_port $name] ne "NULL"} continue
    set name
  }]
  verdict [expr {![llength $missing]}] "[file tail $lib_file] has all [llength $signals] pins of the abstract[expr {[llength $missing] ? ", not [lrange $missing 0 4]" : ""}]"
}

# Link the slice netlist on the cells, the macros and the abstract
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
link_design dre_slice
set partitions [get_cells -filter "ref_name == dre_partition" *]
verdict [expr {[llength $partitions] == 8}] "[file tail $::env(SLICE_NETLIST)] links with [llength $partitions] partitions on the abstract"

puts "views: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
