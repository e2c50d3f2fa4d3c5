# Slice drop by layer

set net_name $::env(IR_NET)
set out_dir $::env(IR_OUT)
file mkdir $out_dir

# Read the layout
if {[info exists ::env(IR_ODB)]} {
  read_db $::env(IR_ODB)
} else {
  foreach lef $::env(IR_LEFS) {
    read_lef $lef
  }
  read_def $::env(IR_DEF)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Set the kit's sheet and cut resistances, which the platform leaves out above M7
foreach {layer ohms} {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Load each instance with the power of the workload run
set names {}
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}
set powered 0
set total 0.0
set file [open $::env(IR_POWER)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name watts
  if {[dict exists $names $name] && [string is double -strict $watts]
      && [[[dict get $names $name] getMaster] getName] ne "dre_partition"} {
    psm::set_inst_power [dict get $names $name] [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
    incr powered
  }
}
close $file

# Give every partition its own run's power
set partition_watts [expr {$::env(IR_PARTITION_MW) / 1000.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dre_partition"} {
    psm::set_inst_power $inst [sta::cmd_scene] $partition_watts
    set total [expr {$total + $partition_watts}]
  }
}
puts [format "ir: %d instances and 8 partitions draw %.1f mW" $powered [expr {$total * 1000}]]

# Feed the net only at the bump points, as 1.6 um squares on M9
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_source]
}
set pin [odb::dbBPin_create $port]
set sources 0
set file [open $::env(IR_SOURCES)]
set in_net 0
while {[gets $file line] >= 0} {
  if {[regexp {^sources\.(\w+)} $line -> which]} {
    set in_net [expr {$which eq $net_name}]
  }
  if {$in_net && [regexp {\["(M\d)",\s*([\d.]+),\s*([\d.]+)\]} $line -> layer x y]} {
    set half [expr {round(0.8 * $dbu)}]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    incr sources
  }
}
close $file
$pin setPlacementStatus FIRM
puts "ir: $net_name fed at $sources points"

analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv

# Dump the drop on each layer of the path from the bumps to the partitions
gui::set_heatmap IRDrop Net $net_name
foreach layer {M9 M8 M7 M6 M5 M1} {
  gui::set_heatmap IRDrop Layer $layer
  gui::set_heatmap IRDrop rebuild
  gui::dump_heatmap IRDrop $out_dir/$net_name.$layer.csv
  puts "ir: $net_name $layer map written"
}

# Draw the drop on M7, where the spine and the partition pins meet
if {[info exists ::env(IR_PICTURE)]} {
  gui::set_heatmap IRDrop Layer M7
  gui::set_heatmap IRDrop rebuild
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  gui::set_display_controls "Layers/*" visible false
  save_image -resolution 0.5 $::env(IR_PICTURE)
  puts "ir: picture $::env(IR_PICTURE)"
}
