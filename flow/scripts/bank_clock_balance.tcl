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

# The banks are sf_bank instances unless the level names its own master.
set block [ord::get_db_block]
set bank_master sf_bank
if { [env_var_exists_and_non_empty BANK_MASTER] } {
  set bank_master $::env(BANK_MASTER)
}
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $bank_master } {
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

# the top's registers delayed against the banks
# The builder's own offset between the banks' registers and the top's is
# steady from one run of a layout to the next, but estimates at this step
# miss it by 10 to 20 ps (runs g10, g12, g16). So the delay that the top's
# registers take here, BANK_CLOCK_REGISTER_DELAY ps, is the offset that the
# extracted layout of the run before it showed. Every load that leads away
# from the banks, on every net between the port and a bank, gets a buffer of
# the one cell of BANK_CLOCK_REGISTER_BUFFERS (else BANK_CLOCK_BUFFERS) whose
# estimated delay, scaled by BANK_CLOCK_ESTIMATE_RATIO, comes nearest.
if { [env_var_exists_and_non_empty BANK_CLOCK_REGISTER_DELAY] } {
  proc top_register_mean { } {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
      if { ![get_property [$pin instance] is_macro] } {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  }
  proc clock_driver { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return $iterm
      }
    }
    return "NULL"
  }

  # nets from each bank's pin up to the port
  set toward {}
  foreach bank $banks {
    set net [[$bank findITerm clk] getNet]
    while { $net != "NULL" } {
      dict set toward [$net getName] 1
      set driver [clock_driver $net]
      if { $driver == "NULL" } {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }

  set before [top_register_mean]
  set inserted {}
  foreach name [dict keys $toward] {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [[$iterm getInst] getMaster] eq [[lindex $banks 0] getMaster] } {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if { $output != "NULL" && [$output getNet] != "NULL" && [dict exists $toward [[$output getNet] getName]] } {
        continue
      }
      lappend loads [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    if { $loads eq {} } {
      continue
    }
    set anchor [clock_driver $net]
    if { $anchor == "NULL" } {
      set anchor [lindex [$net getITerms] 0]
    }
    lassign [$anchor getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell [lindex $::env(BANK_CLOCK_BUFFERS) 0] -load_pins [get_pins $loads] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name tree_delay -net_name tree_delay]
    lappend inserted [$block findInst [get_full_name $buffer]]
  }
  if { $inserted eq {} } {
    utl::error FLW 773 "No clock load leads away from the banks above them."
  }
  set register_cells $::env(BANK_CLOCK_BUFFERS)
  if { [env_var_exists_and_non_empty BANK_CLOCK_REGISTER_BUFFERS] } {
    set register_cells $::env(BANK_CLOCK_REGISTER_BUFFERS)
  }
  set best ""
  foreach cell $register_cells {
    foreach instance $inserted {
      $instance swapMaster [[ord::get_db] findMaster $cell]
    }
    estimate_parasitics -placement
    set delay [expr { ([top_register_mean] - $before) / $::env(BANK_CLOCK_ESTIMATE_RATIO) }]
    set miss [expr { abs($delay - $::env(BANK_CLOCK_REGISTER_DELAY)) }]
    if { $best eq "" || $miss < [lindex $best 0] } {
      set best [list $miss $cell $delay]
    }
  }
  foreach instance $inserted {
    $instance swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  }
  estimate_parasitics -placement
  puts [format "Top register branches delayed at %d nets by %s: %.1f ps for %.1f ps asked" \
    [llength $inserted] [lindex $best 1] [lindex $best 2] $::env(BANK_CLOCK_REGISTER_DELAY)]
}
