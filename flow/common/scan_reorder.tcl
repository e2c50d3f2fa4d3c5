# Scan chain reorder by clock leaf

set block [ord::get_db_block]

# Find the scan flop or block pin that a net feeds, through repair buffers
proc next_stage {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ![dict exists $seen $out]} {
          lappend queue $out
        }
      }
    }
  }
  return "NULL"
}

# Name the cell that drives a flop's clock pin
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set not_last {}
if {[info exists ::env(SCAN_NOT_LAST)]} {
  set not_last $::env(SCAN_NOT_LAST)
}

# Walk each chain from its scan input, which the stitch drove directly
# Flops that share a clock leaf then follow one another, so that a scan hop
# seldom crosses the skew between two branches of the tree. Each group of a
# leaf keeps the place of its first flop in the chain, and the order of its
# flops, so the chain stays short.
set moved 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set first [next_stage [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set flops {}
  set iterm $first
  while {$iterm ne "NULL" && [llength $flops] < 100000} {
    set inst [$iterm getInst]
    lappend flops $inst
    set iterm [next_stage [[$inst findITerm QN] getNet]]
  }
  if {[llength $flops] < 2} {
    continue
  }

  # Keep the chain's first and last flop where they are
  set head [lindex $flops 0]
  set tail [lindex $flops end]
  set order {}
  set groups {}
  foreach inst [lrange $flops 1 end-1] {
    set leaf [clock_leaf $inst]
    if {![dict exists $groups $leaf]} {
      lappend order $leaf
    }
    dict lappend groups $leaf $inst
  }
  set reordered [list $head]
  foreach leaf $order {
    lappend reordered {*}[dict get $groups $leaf]
  }
  lappend reordered $tail

  # Rewire the scan inputs from the second flop to the last
  set index 0
  foreach inst $reordered {
    if {$index > 0} {
      set previous [lindex $reordered [expr {$index - 1}]]
      set si [$inst findITerm SI]
      set source [[$previous findITerm QN] getNet]
      if {[$si getNet] ne $source} {
        $si disconnect
        $si connect $source
        incr moved
      }
    }
    incr index
  }
  puts "scan reorder: chain $chain, [llength $flops] flops in [llength $order] leaf groups"
}
puts "scan reorder: $moved scan inputs moved"
