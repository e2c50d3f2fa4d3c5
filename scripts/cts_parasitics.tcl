# Placed parasitics of the slice's first clock tree

read_db $::env(CTS_ODB)

# Read both corners, so that each gets its own estimate
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach flavour {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_${code}_nldm_2*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $::env(PARTITION_VIEWS)/dre_partition_$corner.lib
}

# Wire resistance and capacitance as the flow sets them, once the
# libraries have set the units
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file dirname [info script]]/../flow/common/clock.tcl

# Write the netlist and the estimates from placement
set source [expr {[info exists ::env(CTS_ESTIMATE)] ? $::env(CTS_ESTIMATE) : "placement"}]
estimate_parasitics -$source -spef_file $::env(CTS_OUT).spef
write_verilog $::env(CTS_OUT).v
puts "cts parasitics: $::env(CTS_OUT).v and its estimates by corner"
