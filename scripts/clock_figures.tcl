# Clock insertion delay and skew at the sinks of one level, or flat, at one corner

proc stop { message } {
  puts "CLOCK ERROR: $message"
  exit 1
}

foreach name {LEVEL CORNER SDC LEFS LIBS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)

# Each level's clocks, and the sink groups that each must have. The bank has
# no register clock.
set clocks_of {
  sf_bank {clk {registers srams}}
  sf_top {clk {registers banks} reg_clk {registers}}
  flat {clk {registers top_registers bank_registers srams} reg_clk {registers}}
}
if { ![dict exists $clocks_of $level] } {
  stop "unknown level $level, expected one of [dict keys $clocks_of]"
}
if { $corner ni {SS FF} } {
  stop "unknown corner $corner, expected SS or FF"
}
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

# modules of the two levels, the product's unless the derivative's are given
set bank_module sf_bank
set top_module sf_top
if { [info exists ::env(BANK_MODULE)] } {
  set bank_module $::env(BANK_MODULE)
}
if { [info exists ::env(TOP_MODULE)] } {
  set top_module $::env(TOP_MODULE)
}

# design
set inputs {}
if { $level in {sf_bank flat} } {
  lappend inputs BANK_NETLIST BANK_SPEF
}
if { $level in {sf_top flat} } {
  lappend inputs TOP_NETLIST TOP_SPEF
}
foreach name $inputs {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    stop "$name is missing or not readable"
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  if { ![file readable $lib] } {
    stop "library $lib is missing"
  }
  read_liberty $lib
}
if { [llength [get_lib_cells -quiet *_ASAP7_75t_L]] == 0 } {
  stop "no standard cell library was read"
}
set corner_of {SS SS FF FF TT TT slow SS fast FF typ TT}
foreach lib [get_libs *] {
  set name [get_name $lib]
  if { [regexp {_(SS|FF|TT)_|_(slow|fast|typ)$} $name -> kit_corner view_corner] \
       && [dict get $corner_of "$kit_corner$view_corner"] ne $corner } {
    stop "library $name is not of corner $corner"
  }
}
switch $level {
  sf_bank {
    read_verilog $::env(BANK_NETLIST)
    link_design $bank_module
  }
  sf_top {
    read_verilog $::env(TOP_NETLIST)
    link_design $top_module
  }
  flat {
    read_verilog $::env(BANK_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier $top_module
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# parasitics
# Flat, the banks stay modules of their own and each bank's wires are read
# under its instance name.
if { $level eq "sf_bank" } {
  read_spef $::env(BANK_SPEF)
} else {
  read_spef $::env(TOP_SPEF)
}
if { $level eq "flat" } {
  foreach bank $banks {
    read_spef -path $bank $::env(BANK_SPEF)
  }
}
set_propagated_clock [all_clocks]

if { [sta::unit_scale_abbreviation time] ne "p" } {
  stop "the libraries do not give times in ps"
}

# sinks
# A sink's arrival is the rising edge's, midway between the early and the late
# arrival, as the port budgets take it. Clock gates are no sinks. Every sink's
# clock net must carry extracted wires, so that a SPEF of another layout
# cannot pass unnoticed.
proc arrival { pin } {
  if { ![sta::parasitics_annotated $pin [lindex [sta::scenes] 0]] } {
    stop "the clock net at [get_full_name $pin] has no extracted wires"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 } {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc sinks { clock group } {
  global banks bank_module
  if { $group eq "banks" } {
    set pins {}
    foreach bank $banks {
      lappend pins {*}[get_pins -quiet $bank/clk]
    }
    return $pins
  }
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    set in_bank [string match u_bank?/* [get_full_name $pin]]
    set sram [expr { $cell eq "fakeram7_256x34" }]
    if { $cell eq $bank_module } {
      continue
    }
    switch $group {
      registers { set keep [expr { !$sram }] }
      top_registers { set keep [expr { !$sram && !$in_bank }] }
      bank_registers { set keep [expr { !$sram && $in_bank }] }
      srams { set keep $sram }
    }
    if { $keep } {
      lappend pins $pin
    }
  }
  return $pins
}

proc spread { times } {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  return [list $low $mean $high]
}

# figures
set mean_of {}
dict for {clock groups} [dict get $clocks_of $level] {
  if { [get_clocks -quiet $clock] eq "" } {
    stop "clock $clock is not defined in $::env(SDC)"
  }
  foreach group $groups {
    set pins [sinks $clock $group]
    if { $pins == {} } {
      stop "clock $clock reaches no $group"
    }
    set times [lmap pin $pins {arrival $pin}]
    lassign [spread $times] low mean high
    dict set mean_of $clock $group $mean
    puts [format "clock %s %s %s %s min %.1f mean %.1f max %.1f skew %.1f count %d" \
      $level $clock $corner $group $low $mean $high [expr { $high - $low }] [llength $pins]]
  }
}

if { $level ne "flat" } {
  puts "CLOCK PASS: $level at $corner"
  exit 0
}

# skew across the bank's edge
# The port budgets allow 30 ps of clock skew between a top flop and the bank
# register at the other end of a path across a bank pin. Every such path is
# taken, up to 20 for each end point, and the difference between its capture
# and launch arrivals is held to the budget either way. Test pins and the
# clock are left out, since no top flop drives or takes them.
set skew_limit 30.0
proc clock_pin_of { pin } {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if { [get_property $other is_register_clock] } {
      return $other
    }
  }
  stop "no register clock pin beside [get_full_name $pin]"
}

set worst -1.0
set edge_arrival {}
set edge_paths 0
set edge_pins 0
set over_limit 0
set banks_over {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    if { [regexp {/(clk|scan_en|test_mode|scan_in.*|scan_out.*)$} [get_full_name $pin]] } {
      continue
    }
    set paths [find_timing_paths -through $pin -path_delay max -group_path_count 100000 \
      -endpoint_path_count 20 -unique_paths_to_endpoint]
    set counted 0
    foreach path $paths {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if { [get_property $start is_port] || [get_property $end is_port] } {
        continue
      }
      set launch [clock_pin_of $start]
      set capture [clock_pin_of $end]
      set skew [expr { [arrival $capture] - [arrival $launch] }]
      dict set edge_arrival [get_full_name $launch] [arrival $launch]
      dict set edge_arrival [get_full_name $capture] [arrival $capture]
      incr counted
      if { abs($skew) > $skew_limit } {
        incr over_limit
        dict incr banks_over $bank
      }
      if { abs($skew) > $worst } {
        set worst [expr { abs($skew) }]
        set worst_path [list [get_full_name $pin] [get_full_name $launch] [get_full_name $capture] $skew]
      }
    }
    if { $counted > 0 } {
      incr edge_pins
      incr edge_paths $counted
    }
  }
}
if { $edge_paths == 0 } {
  stop "no path runs between a top flop and a bank register"
}
lassign $worst_path worst_pin worst_launch worst_capture worst_skew
set verdict [expr { $worst <= $skew_limit ? "PASS" : "FAIL" }]
puts [format "budget flat clk %s top_flop_to_bank_register worst %.1f limit %.1f pins %d paths %d over %d %s" \
  $corner $worst $skew_limit $edge_pins $edge_paths $over_limit $verdict]
if { $over_limit > 0 } {
  puts "over flat clk $corner paths by bank $banks_over"
}
puts [format "worst %s: launch %s, capture %s, capture minus launch %.1f ps" \
  $worst_pin $worst_launch $worst_capture $worst_skew]

# For reference, not judged: how far those registers stand from the mean
# arrival of all registers, from which the top's budgets count, and how far
# the banks' registers stand from the top's.
set mean [dict get $mean_of clk registers]
set farthest [tcl::mathfunc::max {*}[lmap time [dict values $edge_arrival] {expr { abs($time - $mean) }}]]
puts [format "info flat clk %s edge_registers_from_mean worst %.1f mean %.1f count %d" \
  $corner $farthest $mean [dict size $edge_arrival]]
set offset [expr { [dict get $mean_of clk bank_registers] - [dict get $mean_of clk top_registers] }]
puts [format "info flat clk %s bank_registers_minus_top_registers %.1f" $corner $offset]

if { $verdict ne "PASS" } {
  puts "CLOCK FAIL: flat at $corner, top flop to bank register skew [format %.1f $worst] ps over $skew_limit ps at $worst_pin"
  exit 1
}
puts "CLOCK PASS: flat at $corner"
