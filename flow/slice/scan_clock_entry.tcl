# Scan clock entry

# The func constraints have no clock on scan_clk, so the flow buffers its
# path from the south pin to the clock muxes as data, with small cells that
# cost some 80 ps in shift. Size each buffer on that path as a clock buffer,
# and keep the path and the muxes as they are, because later repairs
# buffered it again and sized the core mux down by another 50 ps. The
# muxes go back to the cell that the RTL instantiates.
set entry_master $::env(SCAN_CLOCK_BUFFER)
set entry_nets [list [get_nets -of_objects [get_ports $::env(SCAN_CLOCK_PORT)]]]
set entry_sized 0
while {[llength $entry_nets] > 0} {
  set net [lindex $entry_nets 0]
  set entry_nets [lrange $entry_nets 1 end]
  set_dont_touch $net
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set inst [get_cells -of_objects $load]
    set master [get_property $inst ref_name]
    if {![string match BUF* $master]} {
      if {$master ne $::env(SCAN_CLOCK_MUX)} {
        replace_cell $inst $::env(SCAN_CLOCK_MUX)
      }
      puts "scan clock entry: [get_full_name $load] ($master, kept as $::env(SCAN_CLOCK_MUX))"
      set_dont_touch $inst
      continue
    }
    if {$master ne $entry_master} {
      replace_cell $inst $entry_master
      incr entry_sized
    }
    set_dont_touch $inst
    lappend entry_nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
  }
}
puts "scan clock entry: $entry_sized buffers sized to $entry_master"
