# Counter freeze as a metal-only ECO of the routed top
#
# Spare gates of the base take the freeze register, its next state, the read
# of CONTROL bit 2 and a gate on each counter's clock-gate enable, and the
# ID's revision bits 0 and 1 move to their other tie. No cell is added,
# removed, resized or moved. The nets whose pins change lose their wires and
# are listed for the router, which routes them alone.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]

# queries
# Names are compared without the escapes of their brackets, and a register's
# name without the kind that synthesis appends after '$'.
proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

proc register_named { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isSequential] && [lindex [split [plain_name $inst] \$] 0] eq $name } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error ECO 1 "[llength $found] registers are named $name, one was expected."
  }
  return [lindex $found 0]
}

proc inst_named { name } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [plain_name $inst] eq $name } {
      return $inst
    }
  }
  utl::error ECO 2 "No instance $name in the base."
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error ECO 3 "[$inst getName]/$pin has no net."
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error ECO 4 "Net [$net getName] has no driving cell."
}

# the net a cell's input reads, through the buffers that repair added
proc source_net { net } {
  while { [regexp {^BUF} [[[driver_of $net] getMaster] getName]] } {
    set net [pin_net [driver_of $net] A]
  }
  return $net
}

proc function_of { inst } {
  regsub {x\d+(p\d+)?_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} function
  return $function
}

# the input of an inverter that drives a net, or "" if no inverter drives it
proc inverted { net } {
  set driver [driver_of [source_net $net]]
  if { [function_of $driver] ne "INV" } {
    return ""
  }
  return [source_net [pin_net $driver A]]
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# changed nets
set changed {}
proc touch { net } {
  global changed
  if { [lsearch -exact $changed $net] < 0 } {
    lappend changed $net
  }
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# spare cells
# Each cell is taken from the group nearest to the logic that it joins, among
# the groups whose cell of that kind is still free.
set used {}
set report {}
proc take_spare { kind near purpose } {
  global used report
  lassign [centre_of $near] x y
  set best "NULL"
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp "^spare_\\d+_(${kind})\$" [$inst getName]] || [lsearch -exact $used $inst] >= 0 } {
      continue
    }
    lassign [centre_of $inst] spare_x spare_y
    set distance [expr { hypot($spare_x - $x, $spare_y - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error ECO 5 "No free spare $kind near [$near getName]."
  }
  lappend used $best
  lappend report [format "%-20s %-20s %6.1f um from %-44s %s" [$best getName] [[$best getMaster] getName] \
    [ord::dbu_to_microns [expr { round($best_distance) }]] [$near getName] $purpose]
  return $best
}

proc spare_kind_exists { kind } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp "^spare_\\d+_${kind}\$" [$inst getName]] } {
      return 1
    }
  }
  return 0
}

proc output_of { inst name } {
  set iterm [$inst getFirstOutput]
  if { [$iterm getNet] != "NULL" } {
    touch [$iterm getNet]
    $iterm disconnect
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $iterm connect $net
  touch $net
  return $net
}

# what the base gives
# force_broadcast's next state is one AO33 of two terms: reset_ok, the
# complement of the CONTROL write and force_broadcast itself, or reset_ok, the
# CONTROL write and wdata[0]. The freeze register takes the same nets.
set force_broadcast [register_named u_registers.force_broadcast]
set broadcast_next [driver_of [source_net [pin_net $force_broadcast D]]]
if { [function_of $broadcast_next] ne "AO33" } {
  utl::error ECO 6 "force_broadcast's next state comes from [[$broadcast_next getMaster] getName], not from an AO33."
}
set broadcast_state [pin_net $force_broadcast QN]
set wdata0 [pin_net [register_named {u_register_port.request_wdata[0]}] QN]
foreach term {A B} {
  set nets [lmap pin {1 2 3} {source_net [pin_net $broadcast_next $term$pin]}]
  foreach net $nets {
    if { [inverted $net] eq $broadcast_state } {
      set hold_term $nets
      set state_input $net
    }
    if { [inverted $net] eq $wdata0 } {
      set write_term $nets
      set wdata_input $net
    }
  }
}
if { ![info exists hold_term] || ![info exists write_term] } {
  utl::error ECO 7 "force_broadcast's AO33 has no term of its own state and one of wdata\[0\]."
}
foreach net $hold_term {
  if { [lsearch -exact $write_term $net] >= 0 } {
    set reset_ok $net
  } elseif { $net ne $state_input } {
    set write_n $net
  }
}
foreach net $write_term {
  if { $net ne $reset_ok && $net ne $wdata_input } {
    set write $net
  }
}
if { ![info exists reset_ok] || ![info exists write_n] || ![info exists write] } {
  utl::error ECO 8 "The terms of force_broadcast's AO33 share no reset net or lack the write decode."
}

# The complement of the CONTROL write is an OR of the access's complement,
# the address decodes and the write's complement (request_write's QN).
# Without the last it is the complement of a CONTROL access, read or write.
set write_decode [driver_of $write_n]
set function [function_of $write_decode]
if { ![regexp {^OR[2-5]$} $function] } {
  utl::error ECO 9 "The CONTROL write decode is [[$write_decode getMaster] getName], not an OR."
}
set request_write [pin_net [register_named u_register_port.request_write] QN]
set access_terms {}
set write_read 0
foreach pin [lrange {A B C D E} 0 [expr { [string index $function 2] - 1 }]] {
  set net [source_net [pin_net $write_decode $pin]]
  if { $net eq $request_write } {
    set write_read 1
  } else {
    lappend access_terms $net
  }
}
if { !$write_read || [llength $access_terms] > 3 } {
  utl::error ECO 10 "The CONTROL write decode does not read request_write's QN beside three terms at most."
}
puts "reset_ok [$reset_ok getName], CONTROL write [$write getName] and [$write_n getName],\
  CONTROL access terms [lmap net $access_terms {$net getName}]"

# freeze register
# D = reset_ok & (write_n & freeze | write & wdata[2]), with the scan flop's
# inverted output: freeze = !QN.
set freeze_flop [take_spare flop $force_broadcast "freeze register"]
set freeze_n [pin_net $freeze_flop QN]
set invert_state [take_spare inv|inv_second $freeze_flop "freeze from the register's QN"]
connect $invert_state A $freeze_n
set freeze [output_of $invert_state eco_freeze]

set wdata2_register [register_named {u_register_port.request_wdata[2]}]
set invert_wdata [take_spare inv|inv_second $freeze_flop "wdata\[2\] from its register's QN"]
connect $invert_wdata A [pin_net $wdata2_register QN]
set wdata2 [output_of $invert_wdata eco_wdata2]

set write_and [take_spare and2 $freeze_flop "reset_ok and wdata\[2\]"]
connect $write_and A $reset_ok
connect $write_and B $wdata2
set write_value [output_of $write_and eco_freeze_write]

set next_state [take_spare ao32 $freeze_flop "freeze next state"]
connect $next_state A1 $reset_ok
connect $next_state A2 $write_n
connect $next_state A3 $freeze
connect $next_state B1 $write
connect $next_state B2 $write_value
connect $freeze_flop D [output_of $next_state eco_freeze_next]

# read of CONTROL bit 2
# The read data register loads its D whenever an access is made, so freeze
# is ORed in where the access is to CONTROL.
set read_register [register_named {u_registers.read_data[2]}]
set read_old [source_net [pin_net $read_register D]]
if { [llength $access_terms] == 1 } {
  set access_n [lindex $access_terms 0]
  touch $access_n
} else {
  set kind [lindex {- - or2 or3} [llength $access_terms]]
  set access_decode [take_spare $kind $read_register "complement of a CONTROL access"]
  foreach pin {A B C} net $access_terms {
    if { $net ne "" } {
      connect $access_decode $pin $net
    }
  }
  set access_n [output_of $access_decode eco_control_access_n]
}
set invert_access [take_spare inv|inv_second $read_register "CONTROL access"]
connect $invert_access A $access_n
set access [output_of $invert_access eco_control_access]
# An AO21 is taken where the groups hold one. Where synthesis used AO21 too
# little for the groups to carry it, an AO32 serves, with its third AND input
# on the freeze and both of its second AND's inputs on the old data.
set read_data [pin_net $read_register D]
if { [spare_kind_exists ao21] } {
  set read_or [take_spare ao21 $read_register "CONTROL bit 2 into the read data"]
  connect $read_or B $read_data
} else {
  set read_or [take_spare ao32 $read_register "CONTROL bit 2 into the read data"]
  connect $read_or A3 $freeze
  connect $read_or B1 $read_data
  connect $read_or B2 $read_data
}
connect $read_or A1 $access
connect $read_or A2 $freeze
connect $read_register D [output_of $read_or eco_read_data2]

# counter clock-gate enables
# enable = old enable & (!freeze | clear | !reset_ok), so that a clear and
# the reset still open the gates while frozen.
set gates {}
foreach inst [$block getInsts] {
  if { [string match u_counters.*.u_gate.u_cell [$inst getName]] } {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
if { [llength $gates] != 9 } {
  utl::error ECO 11 "[llength $gates] counter clock gates, nine were expected."
}
set clear_register [register_named u_registers.clear_counters]
set middle [lindex $gates 4]
set invert_clear [take_spare inv|inv_second $middle "clear from its register's QN"]
connect $invert_clear A [pin_net $clear_register QN]
set clear [output_of $invert_clear eco_clear]
set invert_reset [take_spare inv|inv_second $middle "reset from reset_ok"]
connect $invert_reset A $reset_ok
set reset [output_of $invert_reset eco_reset]
set hold_or [take_spare or3 $middle "counters may step"]
connect $hold_or A $freeze_n
connect $hold_or B $clear
connect $hold_or C $reset
set may_step [output_of $hold_or eco_counters_may_step]
foreach gate $gates {
  regexp {^u_counters\.u_(\w+)\.u_gate} [$gate getName] -> counter
  set enable_and [take_spare and2 $gate "$counter clock-gate enable"]
  connect $enable_and A [pin_net $gate ENA]
  connect $enable_and B $may_step
  connect $gate ENA [output_of $enable_and eco_enable_$counter]
}

# revision 0x0002
# Bit 0 moves from its tie-high to its tie-low, bit 1 the other way.
set removed {}
foreach bit {0 1} from {high low} to {low high} {
  set source [inst_named "u_registers.u_revision/g_bit\[$bit\].u_$from"]
  set target [inst_named "u_registers.u_revision/g_bit\[$bit\].u_$to"]
  set old [[$source getFirstOutput] getNet]
  if { $old == "NULL" } {
    utl::error ECO 12 "Revision bit $bit is not wired to its tie-$from."
  }
  set new [output_of $target eco_revision_$bit]
  foreach iterm [$old getITerms] {
    if { [$iterm getInst] ne $source } {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      connect $load $pin $new
    }
  }
  lappend report [format "%-20s %-20s moved to %s" [$source getName] [[$source getMaster] getName] [$target getName]]
  [$source getFirstOutput] disconnect
  set changed [lsearch -all -inline -not -exact $changed $old]
  lappend removed [$old getName]
  odb::dbNet_destroy $old
}

# old wires of the changed nets
# A net left with one pin or none, such as the open output of a tie before,
# needs no route, and one left with none goes.
set routed {}
foreach net $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { $pins >= 2 } {
    lappend routed $net
  } elseif { $pins == 0 } {
    lappend removed [$net getName]
    odb::dbNet_destroy $net
  } else {
    lappend removed [$net getName]
  }
}
set changed $routed

# The nets to route, and every net whose wiring may differ from the base's:
# those and the nets removed or left without a route.
set names [open $::env(ECO_NETS) w]
foreach net [lsort [lmap net $changed {$net getName}]] {
  puts $names $net
}
close $names
set names [open $::env(ECO_ALLOWED_NETS) w]
foreach net [lsort [concat [lmap net $changed {$net getName}] $removed]] {
  puts $names $net
}
close $names
write_def $::env(ECO_PATCHED_DEF)

puts "ECO summary"
puts "spare cells rewired: [llength $used]"
foreach line $report {
  puts "  $line"
}
puts "nets routed: [llength $changed]"
puts "nets removed or left with one pin: [llength $removed]"
