# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Collect the plain flops
# SDFH has CLK, D and QN like DFFHQN, plus SE and SI, and no Q.
set plain {}
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    lappend plain [list $inst SDFHx${drive}_ASAP7_75t_${vt}]
  } elseif {[string match DFF*_ASAP7_* $master_name]} {
    lappend unswapped [$inst getName]
  }
}

# Report flops without a scan twin
# Asynchronous reset flops (reset synchronisers) stay off the chains.
if {[llength $unswapped] > 0} {
  utl::warn FLW 911 "[llength $unswapped] flops have no scan twin and stay off the chains: [lrange $unswapped 0 3]"
}

# Replace each flop by its scan twin in place
set swapped 0
foreach entry $plain {
  lassign $entry inst new_name
  set master [$db findMaster $new_name]
  if {$master eq "NULL"} {
    utl::error FLW 912 "scan flop $new_name is not loaded"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flops now SDFH, scan_en drives [llength [$enable_net getITerms]] pins"
