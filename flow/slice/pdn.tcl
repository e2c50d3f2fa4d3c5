# Slice power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and straps, as in the partition
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps in the spine and the channels, where the router also uses M7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 and M9 carry only power, so both are meshes at the deck's widest strap
# (2 um) and the spacing that it then needs (1 um). Each rail gets a third of
# either layer, 1.2 ohm a square in each direction.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Via pitches that the rule deck accepts between the upper straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins
# Nothing routes over a partition on M7, so the straps there stand 0.176 um
# apart, which gives each rail 38% of M7 and puts a via array on every M6
# supply pin every 1.44 um. The deck allows M7 no wider than 0.64 um.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dre_partition \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.176 -pitch 1.44 -offset 0.5
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}
