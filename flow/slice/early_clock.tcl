# Earlier clock at the collector's first registers

set block [ord::get_db_block]
set levels $::env(EARLY_CLOCK_LEVELS)

# Find the clock buffer that drives a net, if any
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Move each named clock gate up the tree, one buffer at a time
set moved 0
set short 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set named 0
  foreach pattern $::env(EARLY_CLOCK_CELLS) {
    if {[string match $pattern $name]} {
      set named 1
    }
  }
  if {!$named} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set climbed 0
  while {$climbed < $levels} {
    set buffer [clock_driver $net]
    if {$buffer eq "NULL"} {
      break
    }
    set net [[$buffer findITerm A] getNet]
    incr climbed
  }
  if {$climbed < $levels} {
    incr short
  }
  if {$climbed > 0} {
    $clock_pin disconnect
    $clock_pin connect $net
    incr moved
  }
}
puts "early clock: $moved clock gates moved up to $levels levels, $short of them fewer"
if {$moved == 0} {
  utl::error FLW 960 "early clock: no clock gate matches $::env(EARLY_CLOCK_CELLS)"
}
