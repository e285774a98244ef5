# Bank clock pins brought together after the tree

# The tree builder hangs the banks on the register tree but balances them
# only coarsely. At 1 GHz the banks' clock pins lay up to 29 ps apart at SS
# (run g5), which took the skew from a top flop to a bank register over its
# 30 ps budget. Each bank whose pin is early against the latest bank's by more
# than BANK_CLOCK_STEP gets a buffer ahead of its pin, 2.7 um out past the
# rows removed along the pin edge, of the cell in BANK_CLOCK_BUFFERS that
# brings it nearest. Arrivals are late ones at the slow corner. The banks'
# mean against the top's registers is left to the builder: corrected from
# the estimates here, it came out 22 ps the other way after routing (run g16).

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sf_bank" } {
    lappend banks $inst
  }
}

proc bank_arrival { bank } {
  return [get_property [get_pins [$bank getName]/clk] arrival_max_rise]
}

estimate_parasitics -placement
set before {}
foreach bank $banks {
  dict set before $bank [bank_arrival $bank]
}
set goal [tcl::mathfunc::max {*}[dict values $before]]

# each early bank
set delayed 0
dict for {bank arrival} $before {
  if { $goal - $arrival < $::env(BANK_CLOCK_STEP) } {
    continue
  }
  set pin [$bank findITerm clk]
  lassign [$pin getAvgXY] found x y
  set box [$bank getBBox]
  set offset [expr { $y > ([$box yMin] + [$box yMax]) / 2 ? 2.7 : -2.7 }]
  set cells $::env(BANK_CLOCK_BUFFERS)
  set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins [$bank getName]/clk] \
    -location [list [ord::dbu_to_microns $x] [expr { [ord::dbu_to_microns $y] + $offset }]] \
    -buffer_name bank_clock_delay -net_name bank_clock_delay]
  set instance [$block findInst [get_full_name $buffer]]
  set best ""
  foreach cell $cells {
    $instance swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set miss [expr { abs($goal - [bank_arrival $bank]) }]
    if { $best eq "" || $miss < [lindex $best 0] } {
      set best [list $miss $cell]
    }
  }
  $instance swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  incr delayed
}
estimate_parasitics -placement
foreach bank $banks {
  puts [format "Bank clock %s: %.1f ps, then %.1f ps" [$bank getName] [dict get $before $bank] [bank_arrival $bank]]
}
puts "Bank clock pins delayed: $delayed"
