# Partition power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps and M6 supply pins
# The M5 straps run the full height, so they also cross the banks and
# the token buffers and pick up their M4 supply bars. They stand at half
# the M6 pitch, because the drop in the rails and the via stacks below M5
# sets the partition's share of the IR budget.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro supply bars
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
