# Spine-side minimum delays at the partition inputs

source [file dirname [info script]]/flat_load.tcl

# Group the partitions' input pins by port prefix
proc group_of {name} {
  if {[regexp {^(bc|col|cfg|sts|scan)_} $name -> prefix]} {
    return ${prefix}_*
  }
  return [regsub {\[\d+\]$} $name ""]
}

# Early and late arrival of the rising core clock edge at a pin, from report_arrival
proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*\\($clock \\^\\) r\\s+(\\S+):(\\S+)" $line -> early late] && $early ne "---"} {
      lappend found $early $late
    }
    if {[regexp "^\\s*\\($clock \\^\\) f\\s+(\\S+):(\\S+)" $line -> early late] && $early ne "---"} {
      lappend found $early $late
    }
  }
  return $found
}

set clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
set minimum {}
set where {}
set unread 0
foreach partition $partitions {
  set name [get_full_name $partition]
  set pattern [string map {[ \\[ ] \\]} $name]

  # Mean clock arrival at the partition's registers, as its constraints count it
  set sum 0.0
  set count 0
  foreach pin [get_pins $pattern/*/CLK] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set times [arrival $pin $clock]
    if {[llength $times] >= 2} {
      set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    puts "boundary: no clocked register found in $name"
    exit 1
  }
  set mean [expr {$sum / $count}]
  puts [format "boundary: %s mean clock arrival %.1f ps over %d registers" $name $mean $count]

  # Earliest data arrival at each input pin, less that mean
  foreach pin [get_pins $pattern/* -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk part_id[0] part_id[1] part_id[2]} || [string match scan_en $port]} {
      continue
    }
    set times [arrival $pin $clock]
    if {[llength $times] == 0} {
      incr unread
      continue
    }
    set early [tcl::mathfunc::min {*}[lmap {early late} $times {set early}]]
    set delay [expr {$early - $mean}]
    set group [group_of $port]
    if {![dict exists $minimum $group] || $delay < [dict get $minimum $group]} {
      dict set minimum $group $delay
      dict set where $group "$name/$port"
    }
  }
}

puts "boundary: $unread input pins without a clocked arrival (tied or constant)"
dict for {group delay} $minimum {
  puts [format "boundary: %-5s %-5s %-8s shortest spine side %7.1f ps at %s" $corner $mode $group $delay [dict get $where $group]]
}
