# Where a level's register skew comes from: the earliest and latest clock
# sinks, the buffer that drives each, and the tree from the clock port down to
# the first sink at either end, at one corner with the extracted wires.
#
# A diagnostic beside the clock figures (scripts/clock_figures.tcl), which
# hold the budgets; this script judges nothing and only stops when it cannot
# read its inputs.

proc stop { message } {
  puts "TRACE ERROR: $message"
  exit 1
}

foreach name {LEFS LIBS DEF SPEF SDC CLOCK COUNT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
foreach file [list $::env(DEF) $::env(SPEF) $::env(SDC) {*}$::env(LEFS) {*}$::env(LIBS)] {
  if { ![file readable $file] } {
    stop "$file is missing or not readable"
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A pin's arrival is the rising edge's, midway between early and late, as in
# the clock figures.
proc arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 } {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc driver_of { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
}

proc place_of { cell } {
  set inst [$::block findInst [get_full_name $cell]]
  if { $inst eq "NULL" } {
    stop "[get_full_name $cell] is not in the layout"
  }
  lassign [$inst getLocation] x y
  set micron [$::block getDbUnitsPerMicron]
  return [format "%.1f %.1f" [expr { double($x) / $micron }] [expr { double($y) / $micron }]]
}

proc master_of { cell } {
  return [get_name [get_lib_cells -of_objects $cell]]
}

# registers only: SRAMs and hardened blocks are left out, as in the clock
# figures' register group
set clock $::env(CLOCK)
if { [get_clocks -quiet $clock] eq "" } {
  stop "clock $clock is not defined"
}
set sinks {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [master_of $cell] in {fakeram7_256x34 sf_bank} } {
    continue
  }
  set driver [driver_of $pin]
  if { $driver eq "" } {
    stop "no driver at [get_full_name $pin]"
  }
  lappend sinks [list [arrival $pin] [get_full_name $pin] [get_full_name [get_cells -of_objects $driver]]]
}
if { $sinks == {} } {
  stop "clock $clock reaches no register"
}
set sinks [lsort -real -index 0 $sinks]
set low [lindex $sinks 0 0]
set high [lindex $sinks end 0]
puts [format "trace %s registers %d min %.1f max %.1f skew %.1f" $clock [llength $sinks] $low $high [expr { $high - $low }]]

# the buffers that drive the sinks: count and spread of each
set of_buffer {}
foreach sink $sinks {
  dict lappend of_buffer [lindex $sink 2] [lindex $sink 0]
}
proc buffer_line { end buffer times } {
  set cell [get_cells $buffer]
  return [format "trace %s buffer %s %s sinks %d min %.1f max %.1f at %s" $end $buffer [master_of $cell] \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [place_of $cell]]
}
set count $::env(COUNT)
set buffers [lsort -real -index 1 [lmap {buffer times} $of_buffer {list $buffer [tcl::mathfunc::max {*}$times]}]]
foreach entry [lrange $buffers 0 [expr { $count - 1 }]] {
  puts [buffer_line early [lindex $entry 0] [dict get $of_buffer [lindex $entry 0]]]
}
foreach entry [lrange $buffers end-[expr { $count - 1 }] end] {
  puts [buffer_line late [lindex $entry 0] [dict get $of_buffer [lindex $entry 0]]]
}

# the tree above the earliest and the latest sink: each stage's cell, its
# output arrival, the fanout of the net it drives and where it stands
proc trace_up { end pin } {
  puts "trace $end sink [get_full_name $pin] [format %.1f [arrival $pin]] at [place_of [get_cells -of_objects $pin]]"
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver [driver_of $pin]
    if { $driver eq "" } {
      puts "trace $end port [get_full_name [get_nets -of_objects $pin]]"
      return
    }
    set cell [get_cells -of_objects $driver]
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]]
    puts [format "trace %s stage %s %s out %.1f fanout %d at %s" $end [get_full_name $cell] [master_of $cell] \
      [arrival $driver] $fanout [place_of $cell]]
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if { [get_property $input is_clock] } {
        set next $input
      }
    }
    if { $next eq "" } {
      set inputs [get_pins -of_objects $cell -filter "direction==input"]
      if { [llength $inputs] != 1 } {
        stop "no clock input on [get_full_name $cell]"
      }
      set next [lindex $inputs 0]
    }
    set pin $next
  }
  stop "no clock port within 40 stages of [get_full_name $pin]"
}
trace_up early [get_pins [lindex $sinks 0 1]]
trace_up late [get_pins [lindex $sinks end 1]]
puts "TRACE DONE"
