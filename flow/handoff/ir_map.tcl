# Drop map of one rail

set level $::env(IR_LEVEL)
set rail $::env(IR_RAIL)
set volts $::env(IR_VOLTS)
set report [file rootname $::env(IR_MAP)]

# Load the layout from DEF, since this tool can't read the router's database
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)

# Give the layers the resistance of the platform's RC settings
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(IR_LAYER_RC)
set sheets [lmap layer {M1 V1 M6 V6 M8 M9} { format "%s %.4g" $layer [[[ord::get_db_tech] findLayer $layer] getResistance] }]
puts "ir: $level $rail, ohms a square or a cut [join $sheets {, }]"

# Set power and feed points, then solve
source [file dirname [info script]]/ir_setup.tcl
analyze_power_grid -net $rail {*}$source_args

# Draw the drop over the layout, with the supply wiring hidden. The heat map
# needs the viewer, which runs the drawing and closes again.
set picture [file normalize $::env(IR_MAP)]
file delete $picture
proc draw_map {rail picture} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_heatmap IRDrop Net $rail
  gui::set_heatmap IRDrop Layer M1
  gui::set_heatmap IRDrop GridX $::env(IR_GRID)
  gui::set_heatmap IRDrop GridY $::env(IR_GRID)
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  save_image -resolution $::env(IR_RESOLUTION) $picture
}
gui::show [list draw_map $rail $picture] false
if {![file exists $picture]} {
  puts "ir: no drop map written"
  exit 1
}
puts "ir: drop map of $rail on $level in $picture"
