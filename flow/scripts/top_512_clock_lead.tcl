# The top's registers brought one bank insertion delay behind the bank pins
#
# A bank's registers take the edge its own insertion delay after its clk pin,
# so the top's flops that talk to them must take it that much after the bank
# pins too. The register tree that the builder hangs on clock_registers is
# shallower than that, and a chain of CLOCK_LEAD_BUFFER cells ahead of its
# root makes up the rest: cells are added until the mean arrival at the top's
# registers stands the bank's insertion delay at SS behind the mean of the
# bank pins, and the last cell is then sized to come nearest. The delay is the
# one that top_512_view_insertion.tcl finds, scaled by
# BANK_CLOCK_ESTIMATE_RATIO to the estimates here.

set block [ord::get_db_block]

proc mean_arrival { pins } {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

proc top_register_pins { } {
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    if { ![get_property [$pin instance] is_macro] } {
      lappend pins $pin
    }
  }
  return $pins
}

set bank_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend bank_pins [get_pins [$inst getName]/clk]
  }
}
set root [$block findInst clock_registers]
if { $root eq "NULL" || $bank_pins == {} } {
  utl::error FLW 800 "Clock lead: no clock_registers buffer or no bank."
}

proc offset { } {
  upvar bank_pins bank_pins
  estimate_parasitics -placement
  return [expr { [mean_arrival [top_register_pins]] - [mean_arrival $bank_pins] }]
}

source $::env(LAYOUT_SCRIPTS)/top_512_view_insertion.tcl
set insertion [bank_view_insertion]
if { $insertion <= 0 } {
  utl::error FLW 803 "Clock lead: the bank's view has no clock tree, so no insertion delay to follow."
}
set goal [expr { $insertion * $::env(BANK_CLOCK_ESTIMATE_RATIO) }]
set before [offset]
set now $before
set chain {}
lassign [$root getLocation] x y
while { $now < $goal && [llength $chain] < $::env(CLOCK_LEAD_LIMIT) } {
  set net [[$root findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  set index [llength $chain]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_LEAD_BUFFER) -load_pins [get_pins $loads] \
    -location [list [ord::dbu_to_microns $x] [expr { [ord::dbu_to_microns $y] + 0.27 * ($index + 1) }]] \
    -buffer_name clock_lead_$index -net_name clock_lead_$index]
  set root [$block findInst [get_full_name $buffer]]
  lappend chain $root
  set now [offset]
}

# the last cell sized to come nearest
if { $chain != {} } {
  set best ""
  foreach cell $::env(BANK_CLOCK_REGISTER_BUFFERS) {
    $root swapMaster [[ord::get_db] findMaster $cell]
    set reached [offset]
    if { $best eq "" || abs($reached - $goal) < [lindex $best 0] } {
      set best [list [expr { abs($reached - $goal) }] $cell]
    }
  }
  $root swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  foreach inst $chain {
    $inst setDoNotTouch 1
  }
}
set now [offset]
if { $now < $goal - 10 } {
  utl::warn FLW 801 [format "Clock lead: %d cells leave the registers %.1f ps short of the goal." [llength $chain] [expr { $goal - $now }]]
}
puts [format "Clock lead: registers behind the bank pins by %.1f ps, then %.1f ps with %d cells, for %.1f ps asked" \
  $before $now [llength $chain] $goal]
