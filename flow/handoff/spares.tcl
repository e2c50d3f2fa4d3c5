# Spare cells of a routed level, free and in use

read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(SPARES_LEVEL)

# Count each spare as in use once its output drives a pin
set rows {}
set summary {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_\d+_\d+$} $name]} continue
  set master [$inst getMaster]
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      }
    }
  }
  lassign [$inst getLocation] x y
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  lappend rows [format "%-16s %-24s %9.3f %9.3f  %s" $name [$master getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$used ? "in use" : "free"}]]
  dict update summary [$master getName] counts {
    if {![info exists counts]} {
      set counts {0 0 0.0}
    }
    lassign $counts total in_use cell_area
    set counts [list [incr total] [expr {$in_use + $used}] [expr {$cell_area + $area}]]
  }
}
if {![llength $rows]} {
  puts "spares: no spare cells in $level"
  exit 1
}

# Write the report, a summary by cell and then every spare
set out [open $::env(SPARES_REPORT) w]
puts $out "Spare cells of $level ([file tail $::env(SPARES_ODB)])"
puts $out ""
puts $out [format "%-24s %6s %7s %6s %10s" cell total "in use" free "area um2"]
set totals {0 0 0.0}
foreach master [lsort [dict keys $summary]] {
  lassign [dict get $summary $master] total in_use area
  puts $out [format "%-24s %6d %7d %6d %10.2f" $master $total $in_use [expr {$total - $in_use}] $area]
  lassign $totals all used all_area
  set totals [list [expr {$all + $total}] [expr {$used + $in_use}] [expr {$all_area + $area}]]
}
lassign $totals all used all_area
puts $out [format "%-24s %6d %7d %6d %10.2f" all $all $used [expr {$all - $used}] $all_area]
puts $out ""
puts $out [format "%-16s %-24s %9s %9s  %s" instance cell "x um" "y um" state]
foreach row [lsort $rows] {
  puts $out $row
}
close $out
puts "spares: $level has $all spare cells, $used in use"
