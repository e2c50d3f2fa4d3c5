# Keep the scaled error's low half

# Bits 15 to 0 of the scaled error feed only their own hold multiplexers in
# revision A, because truncation drops them, so the floorplan step would remove
# them as dead logic. Revision B rounds from them by a metal-only change, so the
# cells that drive their D pins are kept.
set round_drivers {}
foreach pin [get_pins -of_objects [get_cells {u_error_scale.error_whole*}] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    lappend round_drivers [get_property $driver full_name]
  }
}
if {[llength $round_drivers] != 32} {
  utl::error FLW 910 "expected 32 drivers of the scaled error registers, found [llength $round_drivers]"
}
set_dont_touch [get_cells -of_objects [get_pins $round_drivers]]
puts "kept: [llength $round_drivers] drivers of u_error_scale.error_whole"
