# Synthesis of one level

# Read the settings that synth.mk passes
set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set sdc $::env(SYNTH_SDC)
set out $::env(SYNTH_OUT)
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set resets $::env(SYNTH_RESETS)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out
set_thread_count $threads

# Read the slow corner, LVT first so that it sets the units, then SLVT
foreach flavour {LVT SLVT} {
    read_liberty [list \
        $libdir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $libdir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $libdir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $libdir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $libdir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}

# Read the macros last, because their Liberty is in ns and pF
foreach lib $macro_libs {
    read_liberty $lib
}

# Bar the platform's weak cells, and every flop that has no scan twin.
# Only DFFHQN has one (SDFH), which layout swaps in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Set tie cells and register handling
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets

# Read the design
set rtl_options [list -top $top]
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources

# Read the constraints of mode func
read_sdc -read_dir /opt/signoff $sdc

# Keep every clock gate and tie cell that the RTL places
set placed [get_cells -hierarchical -filter "ref_name =~ ICGx* || ref_name =~ TIE*"]
if {[llength $placed]} {
    set_dont_touch $placed
}
puts "synth: $top, [llength $placed] placed clock gates and tie cells kept"

# Synthesize and write
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# Count cells by flavour, and stop where SLVT passes a quarter of them
set total 0
set fast 0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} continue
    incr total
    if {[string match *_SL $master]} {
        incr fast
    }
}
set share [expr {$total ? 100.0 * $fast / $total : 0.0}]
set report [open $out/flavours.txt w]
puts $report [format "cells %d\nslvt_cells %d\nslvt_pct %.1f" $total $fast $share]
close $report
puts [format "synth: %d standard cells, %d SLVT (%.1f%%)" $total $fast $share]
if {$share > 25.0} {
    puts "synth: SLVT share over 25%"
    exit 1
}
