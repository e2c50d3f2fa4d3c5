# Partition power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps and M6 supply pins
# The M5 straps run the full height, so they also cross the banks and
# pick up their M4 supply bars. They stand at a quarter of the M6 pitch,
# because each rail reaches M5 through a single-cut via stack. At half the
# M6 pitch, two clock leaf buffers on one rail in a channel between token
# buffers dropped 0.48% on VSS. The four-lane derivative draws more logic
# current and sets a fifth of the M6 pitch (PDN_M5_PITCH_UM).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_pitch [expr {[info exists ::env(PDN_M5_PITCH_UM)] ? $::env(PDN_M5_PITCH_UM) : 1.35}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Token buffer straps
# Each buffer's current enters the middle of its M4 supply bars, and the
# bars are too thin to carry it 1.3 um to the nearest core strap, which set
# the worst drop of the partition. Straps at 0.54 um cover the buffers
# instead, with a VDD strap on each buffer's centre line.
set buffer_master [[ord::get_db] findMaster fakeregfile_64x64]
set buffer_halo 1.0
set buffer_strap 0.12
set buffer_pitch 0.54
set buffer_centre [expr {$buffer_halo + [$buffer_master getWidth] / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set buffer_offset [expr {fmod($buffer_centre - $buffer_strap / 2.0, $buffer_pitch)}]
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MY MX R180} -halo [lrepeat 4 $buffer_halo]
add_pdn_stripe -grid buffers -layer M5 -width $buffer_strap -spacing 0.072 -pitch $buffer_pitch -offset $buffer_offset
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

# State bank supply bars
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
