# SRAM clock pins back on the register tree

global sram_clock_nets
set block [ord::get_db_block]

proc ungated_from { net root_name } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    if { [$net getName] eq $root_name } {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

# leaf of the nearest flop that no clock gate drives
dict for {sram_name root_name} $sram_clock_nets {
  set sram [$block findInst $sram_name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set candidates {}
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    lappend candidates [list [expr { abs($flop_x - $x) + abs($flop_y - $y) }] $flop]
  }
  set leaf "NULL"
  foreach candidate [lsort -integer -index 0 $candidates] {
    set net [[[lindex $candidate 1] findITerm CLK] getNet]
    if { [ungated_from $net $root_name] } {
      set leaf $net
      break
    }
  }
  if { $leaf == "NULL" } {
    utl::error FLW 760 "No ungated leaf of $root_name for $sram_name."
  }
  $pin connect $leaf
  puts "SRAM $sram_name clocked from [$leaf getName]"
}
