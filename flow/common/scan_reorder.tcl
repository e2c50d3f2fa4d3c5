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
      if {$pin eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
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

# Walk each chain from its scan input, which the stitch drove directly, or
# from the scan output of the block that leads it
# Flops that share a clock leaf then follow one another, so that a scan hop
# seldom crosses the skew between two branches of the tree. Each group of a
# leaf keeps the place of its first flop in the chain, and the order of its
# flops, so the chain stays short. A lockup latch splits the chain into
# segments that are reordered apart, since each lies on one clock tree.
set moved 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {[info exists ::env(SCAN_START_MASTER)]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $::env(SCAN_START_MASTER)
          && [regexp {\[(\d+)\\?\]} [$inst getName] -> index] && $index == $chain} {
        set start [[$inst findITerm $::env(SCAN_START_PIN)] getNet]
      }
    }
  }
  set segments {}
  set flops {}
  set iterm [next_stage $start]
  set count 0
  while {$iterm ne "NULL" && $count < 100000} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend segments $flops
      set flops {}
      set iterm [next_stage [[$inst findITerm Q] getNet]]
      continue
    }
    lappend flops $inst
    incr count
    set iterm [next_stage [[$inst findITerm QN] getNet]]
  }
  lappend segments $flops

  set groups_total 0
  foreach flops $segments {
    if {[llength $flops] < 3} {
      continue
    }

    # Keep the segment's first and last flop where they are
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
    incr groups_total [llength $order]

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
  }
  puts "scan reorder: chain $chain, $count flops in [llength $segments] segments and $groups_total leaf groups"
}
puts "scan reorder: $moved scan inputs moved"
