# Clock wires that would cross the SRAM row, moved to a driver on their side

# The tree builder reckons wires as straight lines, but no route crosses an
# SRAM below M5, so a clock net from one side of an SRAM to the other below
# its top edge runs round the row. At 1 GHz eight such edges made the latest
# registers of the bank, 20 ps after their neighbours (run g7). Each load of
# such an edge is moved to a clock buffer on its own side, behind the same
# clock gate and within CLOCK_CROSSING_REACH um, whose output the clock
# reaches near the old driver's time with a short wire: each um is counted as
# CLOCK_CROSSING_PS_PER_UM ps of difference. Chosen by time alone, a spare
# flop at the foot of a column took a driver 110 um away and became the
# bank's latest register (run g8). An SRAM's clock buffer moves to no later
# net, and the SRAMs' own clock nets take no other load.
# The flow sources this file inside a procedure, so the list that the
# procedures below share is declared global.
global sram_boxes
set block [ord::get_db_block]
set sram_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend sram_boxes [$inst getBBox]
  }
}

proc crosses_sram { from to } {
  global sram_boxes
  lassign [$from getAvgXY] found x1 y1
  lassign [$to getAvgXY] found x2 y2
  foreach box $sram_boxes {
    if { $y1 < [$box yMax] && $y2 < [$box yMax] && min($x1, $x2) < [$box xMin] && max($x1, $x2) > [$box xMax] } {
      return 1
    }
  }
  return 0
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# the clock gate or port that a clock net comes from, through buffers
proc clock_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# whether a net lies below the given instance in the tree
proc below { net inst } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return 0
    }
    if { [[$driver getInst] getName] eq [$inst getName] } {
      return 1
    }
    set input "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set input $iterm
      }
    }
    if { $input == "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc output_arrival { iterm } {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# clock buffers and their outputs
set buffers {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [driver_of $net]
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    lappend buffers [list $driver $net [clock_source $net]]
  }
}

# Where SRAM_CLOCK_KEPT is 1 an SRAM's clock pin stays on its own buffer. In
# the 512-set bank one moved to a leaf 32 ps later and came 26 ps after the
# registers that capture its read data (run bank512-a).
set kept_srams [env_var_equals SRAM_CLOCK_KEPT 1]
set crossings {}
foreach entry $buffers {
  lassign $entry driver net source
  foreach load [$net getITerms] {
    if { $kept_srams && [[[$load getInst] getMaster] isBlock] } {
      continue
    }
    if { ![$load isOutputSignal] && [crosses_sram $driver $load] } {
      lappend crossings [list $driver $net $source $load]
    }
  }
}

set moved 0
set reach $::env(CLOCK_CROSSING_REACH)
foreach crossing $crossings {
  lassign $crossing driver net source load
  set arrival [output_arrival $driver]
  lassign [$load getAvgXY] found load_x load_y
  set best "NULL"
  foreach candidate $buffers {
    lassign $candidate other other_net other_source
    lassign [$other getAvgXY] found other_x other_y
    set distance [ord::dbu_to_microns [expr { abs($other_x - $load_x) + abs($other_y - $load_y) }]]
    if { $other_net == $net || $other_source ne $source || [string match sram_clock_* [$other_net getName]] \
         || $distance > $reach || [crosses_sram $other $load] || [below $other_net [$load getInst]] } {
      continue
    }
    set offset [expr { [output_arrival $other] - $arrival }]
    if { [string match sram_clock_buffer_* [[$load getInst] getName]] && $offset > 2.0 } {
      continue
    }
    set cost [expr { abs($offset) + $::env(CLOCK_CROSSING_PS_PER_UM) * $distance }]
    if { $best == "NULL" || $cost < $best_cost } {
      set best $other_net
      set best_cost $cost
      set best_gap $offset
    }
  }
  if { $best == "NULL" } {
    puts "Clock load [[$load getInst] getName]/[[$load getMTerm] getName] on [$net getName] has no driver on its side within reach"
    continue
  }
  puts [format "Clock load %s/%s moved from %s to %s, %+.1f ps" [[$load getInst] getName] \
    [[$load getMTerm] getName] [$net getName] [$best getName] $best_gap]
  $load disconnect
  $load connect $best
  incr moved
}
puts "Clock loads moved off wires across an SRAM: $moved"
