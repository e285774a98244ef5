# Floorplan and scan targets of a placed level

set level $::env(LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0
set passes 0

proc pass { item detail } {
  global passes
  puts "PASS $item: $detail"
  incr passes
}

proc fail { item detail } {
  global failures
  puts "FAIL $item: $detail"
  incr failures
}

# targets of the specification
set targets {
  sf_bank {utilization 54 utilization_tolerance 1.5 pin_edges {NORTH} sram_count 4 sram_lift_max 1.5 slvt_max 32}
  sf_top {aspect 2.0 aspect_tolerance 0.2 channel_max 12 strap_pitch_max 10 pin_edges {NORTH SOUTH}
          bank_rows 2 bank_columns 4 strap_layer M8 slvt_max 32}
  sf_bank_512 {utilization 54 utilization_tolerance 1.5 pin_edges {NORTH} sram_count 8 sram_lift_max 1.5 slvt_max 32}
  sf_top_512 {aspect 3.1 aspect_tolerance 0.2 channel_max 12 strap_pitch_max 10 pin_edges {NORTH SOUTH}
              bank_rows 2 bank_columns 4 strap_layer M8 slvt_max 32}
}
set target [dict get $targets $level]

# flow settings, from the level's configuration and the shared one
set settings {}
foreach config [list $root/flow/common.mk $root/flow/$level/config.mk] {
  set text [string map [list "\\\n" " "] [read [set channel [open $config]]]]
  close $channel
  foreach line [split $text "\n"] {
    if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name [regsub -all {\s+} $value " "]
    }
  }
}
proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    fail settings "$name is not set in the flow's configuration"
    return ""
  }
  return [dict get $settings $name]
}

# routing limits
set limits_file $root/signoff/$level.limits.toml
if { ![file exists $limits_file] } {
  fail limits "$limits_file is missing"
  set top_layer ""
  set top_supply_layer ""
} else {
  set text [read [set channel [open $limits_file]]]
  close $channel
  regexp {\ntop_layer\s*=\s*"(\w+)"} $text -> top_layer
  regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer
}

# design
if { [info exists ::env(ODB)] } {
  read_db $::env(ODB)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { dbu } {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}
proc layer_number { name } {
  global tech
  set layer [$tech findLayer $name]
  if { $layer == "NULL" } {
    return -1
  }
  return [$layer getRoutingLevel]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} } {
    lappend cells $inst
  }
}

# routing layers
set max_layer [setting MAX_ROUTING_LAYER]
if { $top_layer ne "" } {
  if { [layer_number $max_layer] > 0 && [layer_number $max_layer] <= [layer_number $top_layer] } {
    pass routing_layers "signals up to $max_layer, limit $top_layer"
  } else {
    fail routing_layers "MAX_ROUTING_LAYER is $max_layer, limit $top_layer"
  }
  set highest 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          set highest [expr { max($highest, [[$box getTechLayer] getRoutingLevel]) }]
        }
      }
    }
  }
  if { $highest > 0 && $highest <= [layer_number $top_supply_layer] } {
    pass supply_layers "supply wires up to M$highest, limit $top_supply_layer"
  } else {
    fail supply_layers "supply wires up to M$highest, limit $top_supply_layer"
  }
}

# outline
set core_area [expr { double([$core dx]) * [$core dy] }]
if { [dict exists $target utilization] } {
  set wanted [dict get $target utilization]
  if { [setting FLOORPLAN_UTILIZATION] != $wanted } {
    fail utilization_setting "FLOORPLAN_UTILIZATION is [setting FLOORPLAN_UTILIZATION], target $wanted"
  }
  if { ![info exists ::env(NETLIST)] || ![file readable $::env(NETLIST)] } {
    fail utilization "the synthesized netlist (NETLIST) is not readable"
  } else {
    # flops count at their scan twin's area, as in the outline script
    set area 0.0
    set text [read [set channel [open $::env(NETLIST)]]]
    close $channel
    foreach {match name} [regexp -all -inline -line {^\s*(\w+)\s+\\?\S+\s*\(} $text] {
      regsub {^DFF([HL])QNx} $name {SDF\1x} name
      set master [[ord::get_db] findMaster $name]
      if { $master != "NULL" } {
        set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
      }
    }
    set start [expr { 100.0 * $area / $core_area }]
    set tolerance [dict get $target utilization_tolerance]
    if { abs($start - $wanted) <= $tolerance } {
      pass utilization [format "starting utilization %.1f%%, target %s%%" $start $wanted]
    } else {
      fail utilization [format "starting utilization %.1f%%, target %s%% within %s" $start $wanted $tolerance]
    }
  }
}
if { [dict exists $target aspect] } {
  set aspect [expr { double([$die dx]) / [$die dy] }]
  if { abs($aspect - [dict get $target aspect]) <= [dict get $target aspect_tolerance] } {
    pass outline [format "%s x %s um, %.2f:1" [um [$die dx]] [um [$die dy]] $aspect]
  } else {
    fail outline [format "%s x %s um is %.2f:1, target about %s:1" [um [$die dx]] [um [$die dy]] $aspect [dict get $target aspect]]
  }
}
set placed_area 0.0
foreach inst [concat $cells $macros] {
  set box [$inst getBBox]
  set placed_area [expr { $placed_area + double([$box getDX]) * [$box getDY] }]
}
puts [format "INFO placed utilization %.1f%% of the core, %d cells, %d macros" \
  [expr { 100.0 * $placed_area / $core_area }] [llength $cells] [llength $macros]]

# macros and keep-outs
proc by_x { insts } {
  return [lsort -command {apply {{a b} {expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}}} $insts]
}
set halo_x [ord::microns_to_dbu [setting MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [setting MACRO_ROWS_HALO_Y]]

if { [string match sf_bank* $level] } {
  set srams [by_x $macros]
  set orients {}
  foreach sram $srams {
    lappend orients [$sram getOrient]
  }
  set pair_count [expr { [dict get $target sram_count] / 2 }]
  set expected_orients [concat {*}[lrepeat $pair_count {R180 MX}]]
  set rows [lsort -unique [lmap sram $srams {[$sram getBBox] yMin}]]
  if { [llength $srams] != [dict get $target sram_count] } {
    fail macros "[llength $srams] SRAMs, the bank holds [dict get $target sram_count]"
  } elseif { [llength $rows] != 1 || [lindex $rows 0] < [$core yMin]
             || [lindex $rows 0] - [$core yMin] > [ord::microns_to_dbu [dict get $target sram_lift_max]] } {
    fail macros "the SRAMs do not stand in one row on the south edge"
  } elseif { $orients ne $expected_orients } {
    fail macro_orientation "west to east $orients, expected $expected_orients (pin edges facing in each pair, read data pins at the top)"
  } else {
    set column_min [ord::microns_to_dbu [setting SRAM_COLUMN]]
    set side_min [ord::microns_to_dbu [setting SRAM_SIDE_MIN]]
    set boxes [lmap sram $srams {$sram getBBox}]
    set columns {}
    set problems {}
    for { set pair 0 } { $pair < $pair_count } { incr pair } {
      set west [lindex $boxes [expr { 2 * $pair }]]
      set east [lindex $boxes [expr { 2 * $pair + 1 }]]
      lappend columns [expr { [$east xMin] - [$west xMax] }]
      if { $pair > 0 && [$west xMin] != [[lindex $boxes [expr { 2 * $pair - 1 }]] xMax] } {
        lappend problems "the pairs do not stand back to back"
      }
    }
    set sides [list [expr { [[lindex $boxes 0] xMin] - [$core xMin] }] [expr { [$core xMax] - [[lindex $boxes end] xMax] }]]
    foreach column $columns {
      if { $column < $column_min } {
        lappend problems "logic column of [um $column] um, at least [setting SRAM_COLUMN]"
      }
    }
    foreach side $sides {
      if { $side != 0 && $side < $side_min } {
        lappend problems "side of [um $side] um beside an SRAM, at least [setting SRAM_SIDE_MIN]"
      }
    }
    set widths [lmap column $columns {um $column}]
    set widths "[join [lrange $widths 0 end-1] {, }] and [lindex $widths end]"
    if { $problems == {} } {
      pass macro_orientation "$orients on the south edge, columns $widths um"
    } else {
      fail macro_orientation [join [lsort -unique $problems] "; "]
    }
  }
} else {
  set banks [by_x $macros]
  set row_of {}
  foreach bank $banks {
    dict lappend row_of [[$bank getBBox] yMin] $bank
  }
  set problems {}
  if { [dict size $row_of] != [dict get $target bank_rows] } {
    lappend problems "[dict size $row_of] rows of banks, expected [dict get $target bank_rows]"
  }
  set channel_max [ord::microns_to_dbu [dict get $target channel_max]]
  set widest 0
  dict for {y row} $row_of {
    if { [llength $row] != [dict get $target bank_columns] } {
      lappend problems "[llength $row] banks in the row at [um $y] um"
    }
    set row [by_x $row]
    for { set k 1 } { $k < [llength $row] } { incr k } {
      set widest [expr { max($widest, [[[lindex $row $k] getBBox] xMin] - [[[lindex $row [expr { $k - 1 }]] getBBox] xMax]) }]
    }
    foreach bank $row {
      if { [$bank getOrient] ni {R0 MY} } {
        lappend problems "[$bank getName] is [$bank getOrient], its ports would not face north"
      }
    }
  }
  set row_bottoms [lsort -integer [dict keys $row_of]]
  for { set k 1 } { $k < [llength $row_bottoms] } { incr k } {
    set lower [lindex [dict get $row_of [lindex $row_bottoms [expr { $k - 1 }]]] 0]
    set widest [expr { max($widest, [lindex $row_bottoms $k] - [[$lower getBBox] yMax]) }]
  }
  if { $widest > $channel_max } {
    lappend problems "a channel of [um $widest] um, at most [dict get $target channel_max]"
  }
  if { $problems == {} } {
    pass macro_orientation "[llength $banks] banks in [dict size $row_of] rows, ports north, channels up to [um $widest] um"
  } else {
    fail macro_orientation [join $problems "; "]
  }
}

# The rows stop at each macro's keep-out. Global placement may still leave
# cells there for the legalizer, so cells are not judged.
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x_low [expr { [$box xMin] - $halo_x }]
  set x_high [expr { [$box xMax] + $halo_x }]
  set y_low [expr { [$box yMin] - $halo_y }]
  set y_high [expr { [$box yMax] + $halo_y }]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if { [$area xMin] < $x_high && [$area xMax] > $x_low && [$area yMin] < $y_high && [$area yMax] > $y_low } {
      lappend intruders "[$row getName] by [$macro getName]"
    }
  }
}
if { $intruders == {} } {
  pass keepouts "no row within [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um of a macro"
} else {
  fail keepouts "[llength $intruders] rows in a macro's keep-out, such as [lindex $intruders 0]"
}

# pins: side, order and layer
proc port_bits { block name } {
  set exact [$block findBTerm $name]
  if { $exact != "NULL" } {
    return [list $exact]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^$name\\\[(\\d+)\\\]$" [$bterm getName] -> index] } {
      lappend bits [list $index $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
set pin_layer [setting PIN_LAYER]
if { $top_layer ne "" && [layer_number $pin_layer] > [layer_number $top_layer] } {
  fail pin_layer "pins on $pin_layer, above $top_layer"
}
set named {}
foreach edge [dict get $target pin_edges] {
  set expected {}
  set problems {}
  foreach name [setting ${edge}_PINS] {
    set bits [port_bits $block $name]
    if { $bits == {} } {
      lappend problems "$name is no port"
    }
    lappend expected {*}$bits
  }
  if { [dict exists $settings ${edge}_CENTRE_PIN] } {
    set centre_pin [port_bits $block [setting ${edge}_CENTRE_PIN]]
    set expected [linsert $expected [expr { [llength $expected] / 2 }] {*}$centre_pin]
  }
  set edge_y [expr { $edge eq "NORTH" ? [$die yMax] : [$die yMin] }]
  set last_x -1
  foreach bterm $expected {
    lappend named [$bterm getName]
    set box [$bterm getBBox]
    set pins [$bterm getBPins]
    if { $pins == {} || [[lindex $pins 0] getPlacementStatus] eq "NONE" } {
      lappend problems "[$bterm getName] is not placed"
      continue
    }
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if { ($edge eq "NORTH" && [$box yMax] != $edge_y) || ($edge eq "SOUTH" && [$box yMin] != $edge_y) } {
      lappend problems "[$bterm getName] is not on the $edge edge"
    } elseif { [$box xMin] <= $last_x } {
      lappend problems "[$bterm getName] is out of order"
    } elseif { $layer ne $pin_layer } {
      lappend problems "[$bterm getName] is on $layer"
    }
    set last_x [$box xMin]
  }
  if { [info exists centre_pin] } {
    set box [[lindex $centre_pin 0] getBBox]
    set offset [expr { abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) }]
    if { $offset > [[$tech findLayer $pin_layer] getPitch] } {
      lappend problems "[[lindex $centre_pin 0] getName] is [um $offset] um off the centre"
    }
    unset centre_pin
  }
  if { $problems == {} } {
    pass pins_$edge "[llength $expected] pins on the $edge edge in interface order"
  } else {
    fail pins_$edge "[lindex $problems 0] ([llength $problems] in all)"
  }
}
set stray {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $named } {
    lappend stray [$bterm getName]
  }
}
if { $stray == {} } {
  pass pin_sides "every signal port on [join [dict get $target pin_edges] { or }] edge"
} else {
  fail pin_sides "[llength $stray] ports outside the pin lists, such as [lindex $stray 0]"
}

# top power straps over the banks
if { [dict exists $target strap_layer] } {
  set layer [dict get $target strap_layer]
  set pitch_max [ord::microns_to_dbu [dict get $target strap_pitch_max]]
  set problems {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      lappend problems "no $net_name net"
      continue
    }
    set lines {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getDX] > [$box getDY] } {
          lappend lines [list [expr { ([$box yMin] + [$box yMax]) / 2 }] [$box xMin] [$box xMax]]
        }
      }
    }
    foreach macro $macros {
      set box [$macro getBBox]
      set over {}
      foreach line $lines {
        lassign $line y x_low x_high
        if { $x_low <= [$box xMin] && $x_high >= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
          lappend over $y
        }
      }
      set over [lsort -integer -unique $over]
      set gaps [list [expr { [lindex [concat $over [$box yMax]] 0] - [$box yMin] }]]
      for { set k 1 } { $k < [llength $over] } { incr k } {
        lappend gaps [expr { [lindex $over $k] - [lindex $over [expr { $k - 1 }]] }]
      }
      if { $over != {} } {
        lappend gaps [expr { [$box yMax] - [lindex $over end] }]
      }
      if { [tcl::mathfunc::max {*}$gaps] > $pitch_max } {
        lappend problems "$net_name straps $layer over [$macro getName] [um [tcl::mathfunc::max {*}$gaps]] um apart"
      }
    }
  }
  if { $problems == {} } {
    pass power_straps "$layer straps of each net at most [dict get $target strap_pitch_max] um apart over every bank"
  } else {
    fail power_straps "[lindex $problems 0] ([llength $problems] in all)"
  }
}

# scan chains
proc is_repeater { inst } {
  set master [$inst getMaster]
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    }
  }
  return [expr { ![$master isBlock] && $inputs == 1 && [regexp {^(BUF|INV|HB)} [$master getName]] }]
}

# scan inputs, scan outputs and block scan inputs reached from a net through
# repeaters
proc fanout_of { net } {
  set scan_inputs {}
  set outputs {}
  set pending [list $net]
  while { $pending != {} } {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if { [string match {scan_out*} [$bterm getName]] } {
        lappend outputs [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend scan_inputs $inst
      } elseif { [is_repeater $inst] } {
        set next [[$inst getFirstOutput] getNet]
        if { $next != "NULL" } {
          lappend pending $next
        }
      } elseif { [[$inst getMaster] isBlock] && [string match {scan_in*} [[$iterm getMTerm] getName]] } {
        lappend outputs [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [list $scan_inputs $outputs]
}

proc source_of { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return "undriven"
    }
    set inst [$driver getInst]
    if { [regexp {^ICG} [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_repeater $inst] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set net [$iterm getNet]
        }
      }
    } else {
      return [$inst getName]
    }
  }
  return "unknown"
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if { [regexp {^SDF[HL]x} $name] } {
    lappend scan_flops $inst
  } elseif { [regexp {^DFF[HL]Q} $name] } {
    lappend plain_flops $inst
  }
}
if { $plain_flops == {} } {
  pass scan_swap "[llength $scan_flops] scan flops, no plain flop left"
} else {
  fail scan_swap "[llength $plain_flops] flops without scan, such as [[lindex $plain_flops 0] getName]"
}

set bad_enable {}
foreach inst $scan_flops {
  if { [source_of [[$inst findITerm SE] getNet]] ne "scan_en" } {
    lappend bad_enable [$inst getName]
  }
}
if { $bad_enable == {} } {
  pass scan_enable "every SE pin reaches scan_en"
} else {
  fail scan_enable "[llength $bad_enable] SE pins do not reach scan_en, such as [lindex $bad_enable 0]"
}

set on_chain {}
set problems {}
set lengths {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set net [$bterm getNet]
  set chain {}
  set domains {}
  while 1 {
    lassign [fanout_of $net] scan_inputs outputs
    if { [llength $scan_inputs] + [llength $outputs] != 1 } {
      lappend problems "chain $index forks or stops after [llength $chain] flops"
      break
    }
    if { $outputs != {} } {
      set end [lindex $outputs 0]
      break
    }
    set inst [lindex $scan_inputs 0]
    if { [dict exists $on_chain $inst] } {
      lappend problems "chain $index loops at [$inst getName]"
      break
    }
    dict set on_chain $inst $index
    lappend chain $inst
    dict set domains [source_of [[$inst findITerm CLK] getNet]] 1
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      lappend problems "chain $index stops at [$inst getName]"
      break
    }
  }
  if { ![info exists end] } {
    continue
  }
  if { [string match {*/*} $end] } {
    # a hardened block's own chain, which must come back on the same bit
    set block_name [lindex [split $end /] 0]
    set back [source_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if { $chain != {} || $back ne $block_name } {
      lappend problems "scan_in\[$index\] enters $block_name but scan_out\[$index\] comes from $back"
    }
  } elseif { $end ne "scan_out\[$index\]" } {
    lappend problems "chain $index ends at $end"
  } elseif { $chain == {} } {
    lappend problems "chain $index holds no flop"
  } else {
    if { [string match [setting SCAN_SYNC_FIRST_STAGE] [[lindex $chain end] getName]] } {
      lappend problems "chain $index ends on the synchronizer stage [[lindex $chain end] getName]"
    }
    if { [dict size $domains] != 1 } {
      lappend problems "chain $index mixes the clocks [join [dict keys $domains] {, }]"
    }
    lappend lengths [llength $chain]
  }
  unset end
}
set missed [expr { [llength $scan_flops] - [dict size $on_chain] }]
if { $missed > 0 } {
  lappend problems "$missed scan flops on no chain"
}
if { $lengths == {} } {
  lappend problems "no chain of the level's own"
}
if { $problems == {} } {
  pass scan_chains "[llength $lengths] chains of [join $lengths {, }] flops, every scan flop on one"
} else {
  fail scan_chains "[lindex $problems 0] ([llength $problems] in all)"
}

# threshold voltage mix
set slvt 0
foreach inst $cells {
  if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
    incr slvt
  }
}
set share [expr { 100.0 * $slvt / max([llength $cells], 1) }]
set detail [format "%d of %d cells SLVT (%.1f%%), at most %s%%" $slvt [llength $cells] $share [dict get $target slvt_max]]
if { $share <= [dict get $target slvt_max] } {
  pass vt_mix $detail
} else {
  fail vt_mix $detail
}

puts "$passes passed, $failures failed"
if { $failures > 0 } {
  exit 1
}
