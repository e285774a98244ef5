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

# wire length from an SRAM's clock pin
# Where SRAM_CLOCK_NEAR_LOAD is 1, the nearest flop and the buffer's place
# are found by the length of a wire that runs round the row's top edge
# wherever an SRAM stands between its ends below that edge. The nearest flop
# is taken whose net above its leaf has a load within SRAM_CLOCK_REACH um of
# wire from the pin, else the one whose net comes nearest. By straight
# lines the 512-set bank took a flop and a branch beyond the next SRAM, and
# the clock of way 3 of its lower half came 52 ps after the registers that
# capture its read data (run bank512-b).
set near_load [env_var_equals SRAM_CLOCK_NEAR_LOAD 1]
if { $near_load } {
  global sram_clock_boxes
  set sram_clock_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend sram_clock_boxes [$inst getBBox]
    }
  }
  proc wire_length { x1 y1 x2 y2 } {
    global sram_clock_boxes
    set length [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
    set margin [ord::microns_to_dbu 1.0]
    foreach box $sram_clock_boxes {
      set overlap [expr { min(max($x1, $x2), [$box xMax]) - max(min($x1, $x2), [$box xMin]) }]
      if { $y1 < [$box yMax] && $y2 < [$box yMax] && $overlap > $margin } {
        set length [expr { abs($x1 - $x2) + 2 * [$box yMax] - $y1 - $y2 }]
      }
    }
    return $length
  }

  # wire from the pin to the nearest load of the net SRAM_CLOCK_LEVEL levels
  # above a leaf
  proc branch_length { leaf x y } {
    set net $leaf
    for { set level 0 } { $level < $::env(SRAM_CLOCK_LEVEL) } { incr level } {
      set parent "NULL"
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
          set parent [[[$iterm getInst] findITerm A] getNet]
        }
      }
      if { $parent == "NULL" } {
        return inf
      }
      set net $parent
    }
    set shortest inf
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found load_x load_y
        set shortest [expr { min($shortest, [wire_length $x $y $load_x $load_y]) }]
      }
    }
    return $shortest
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
    if { $near_load } {
      lappend candidates [list [wire_length $x $y $flop_x $flop_y] $flop]
      continue
    }
    lappend candidates [list [expr { abs($flop_x - $x) + abs($flop_y - $y) }] $flop]
  }
  set leaf "NULL"
  foreach candidate [lsort -integer -index 0 $candidates] {
    set net [[[lindex $candidate 1] findITerm CLK] getNet]
    if { [lsearch -exact $taken_leaves [$net getName]] >= 0 } {
      continue
    }
    if { [ungated_from $net $root_name] } {
      if { $near_load } {
        set length [branch_length $net $x $y]
        if { $length > [ord::microns_to_dbu $::env(SRAM_CLOCK_REACH)] } {
          if { ![info exists shortest] || $length < [lindex $shortest 0] } {
            set shortest [list $length $net]
          }
          continue
        }
      }
      set leaf $net
      break
    }
  }
  set climb 0
  if { $leaf == "NULL" && [info exists shortest] } {
    set leaf [lindex $shortest 1]
    set climb 1
  }
  unset -nocomplain shortest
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
  # A branch beyond SRAM_CLOCK_REACH takes the net one level higher, whose
  # earlier clock pays for the longer wire. From the nearer level, way 3 of
  # the 512-set bank's upper half took the clock 9 ps after the registers
  # that capture its read data (run bank512-d).
  if { $near_load && $climb } {
    set parent [leaf_parent $parent]
    puts "SRAM $sram_name has no branch within reach and hangs one level higher"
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
  # Where SRAM_CLOCK_NEAR_LOAD is 1 the buffer stands instead by the parent
  # net's load nearest the SRAM, a branch point that the net's wire already
  # reaches. In the 512-set bank a parent's driver stood 58 um from the
  # lower half's way 0, whose clock then came 11 ps after the mean of the
  # registers that capture its read data (run bank512-a).
  if { $near_load } {
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    foreach iterm [$parent getITerms] {
      if { [$iterm isInputSignal] && [$iterm getInst] != $buffer } {
        lassign [$iterm getAvgXY] found load_x load_y
        set distance [wire_length $pin_x $pin_y $load_x $load_y]
        if { $nearest eq "" || $distance < $nearest } {
          set nearest $distance
          set x $load_x
          set y $load_y
        }
      }
    }
  }
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  puts "SRAM $sram_name clocked from [$parent getName], $::env(SRAM_CLOCK_LEVEL) levels above [$leaf getName], through [$buffer getName]"
}
global_connect
