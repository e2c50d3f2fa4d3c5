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

# M7 straps over everything, landing on the partitions' M6 supply pins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 and M9 under the bumps
# Each rail has its own 50 um grid of bumps, VSS 25 um from VDD in x and y.
# Three straps of a rail pass under each 16 um pad. Offsets run from the
# core edge to the strap's centre line.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_x0 [expr {[[$block getCoreArea] xMin] / $dbu}]
set core_y0 [expr {[[$block getCoreArea] yMin] / $dbu}]
foreach {net centre} {VDD 25.0 VSS 50.0} {
  foreach shift {-5.0 0.0 5.0} {
    add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 50.0 -offset [expr {$centre + $shift - $core_y0}] -nets $net
    add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 50.0 -offset [expr {$centre + $shift - $core_x0}] -nets $net
  }
}

# Via pitches that the rule deck accepts between the upper straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dre_partition \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
