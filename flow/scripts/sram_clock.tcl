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

# net at the input of the buffer that drives a leaf
proc leaf_parent { leaf } {
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      foreach input [[$iterm getInst] getITerms] {
        if { [$input isInputSignal] } {
          return [$input getNet]
        }
      }
    }
  }
  utl::error FLW 761 "Leaf [$leaf getName] has no buffer driving it."
}

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

# leaf of the nearest flop that no clock gate drives
# Each SRAM gets a leaf of its own.
set taken_leaves {}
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
    if { [lsearch -exact $taken_leaves [$net getName]] >= 0 } {
      continue
    }
    if { [ungated_from $net $root_name] } {
      set leaf $net
      break
    }
  }
  if { $leaf == "NULL" } {
    utl::error FLW 760 "No ungated leaf of $root_name for $sram_name."
  }
  lappend taken_leaves [$leaf getName]

  # A buffer of its own at the pin, since an SRAM clock pin on a leaf net
  # took that leaf's slew over the kit's limit at the typical corner. It
  # hangs SRAM_CLOCK_LEVEL levels above the leaf. One level lower than beside
  # the leaf's buffer, it came 45 ps after the flops, and the bank's timing
  # model then gave the top that later arrival as the bank's insertion delay.
  set parent $leaf
  for { set level 0 } { $level < $::env(SRAM_CLOCK_LEVEL) } { incr level } {
    set parent [leaf_parent $parent]
  }
  set index [llength $taken_leaves]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] sram_clock_buffer_$index]
  set branch [odb::dbNet_create $block sram_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  # The buffer stands by the parent net's driver, so that its own long wire
  # to the SRAM loads the buffer and not a net that drives half the tree.
  # Placed at the SRAM's pin, it put that wire on the upper net and made the
  # leaves below it the bank's latest (run g11).
  foreach iterm [$parent getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found x y
    }
  }
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  puts "SRAM $sram_name clocked from [$parent getName], $::env(SRAM_CLOCK_LEVEL) levels above [$leaf getName], through [$buffer getName]"
}
global_connect
