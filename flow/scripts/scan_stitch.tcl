# Scan chains stitched by location after global placement
#
# ASAP7 scan flops have only QN, so every stage inverts the shifted data.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set band_height [expr { 10 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

# connection queries
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_repeater { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [llength [signal_inputs $inst]] <= 1
                 && [regexp {^(BUF|INV|HB|TIE)} [$master getName]] }]
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# clock domain: the port or cell that drives the clock pin, through clock
# gates, buffers and inverters
proc clock_root { net } {
  global clock_root_of
  set start $net
  if { [info exists clock_root_of($start)] } {
    return $clock_root_of($start)
  }
  set root "unclocked"
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { [regexp {^ICG} [[$inst getMaster] getName]] && $clock_pin != "NULL" } {
      set net [$clock_pin getNet]
    } elseif { [is_repeater $inst] } {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      set root [$inst getName]
      break
    }
  }
  set clock_root_of($start) $root
  return $root
}

# does a scan bit reach a hardened block, through repeaters
proc reaches_block { net direction } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    if { $direction eq "forward" } {
      set next "NULL"
      foreach load [net_loads $net] {
        set inst [$load getInst]
        if { [[$inst getMaster] isBlock] } {
          return 1
        }
        if { [is_repeater $inst] } {
          set next [[$inst getFirstOutput] getNet]
        }
      }
      set net $next
    } else {
      set driver [driver_of $net]
      if { $driver == "NULL" } {
        return 0
      }
      set inst [$driver getInst]
      if { [[$inst getMaster] isBlock] } {
        return 1
      }
      if { ![is_repeater $inst] || [signal_inputs $inst] == {} } {
        return 0
      }
      set net [[lindex [signal_inputs $inst] 0] getNet]
    }
  }
  return 0
}

# remove what drives a scan output before stitching: the placeholder that
# synthesis left (a tie or a feedthrough from scan_in) and the port buffers
proc clear_scan_output { block bterm } {
  set net [$bterm getNet]
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![is_repeater $inst] } {
      utl::error FLW 740 "[$bterm getName] is driven by [$inst getName], which is no placeholder."
    }
    set inputs [signal_inputs $inst]
    set upstream "NULL"
    if { $inputs != {} } {
      set upstream [[lindex $inputs 0] getNet]
    }
    odb::dbInst_destroy $inst
    if { $net != [$bterm getNet] } {
      odb::dbNet_destroy $net
    }
    if { $upstream == "NULL" || [llength [$upstream getBTerms]] > 0
         || [llength [$upstream getITerms]] > 1 } {
      break
    }
    set net $upstream
  }
}

# flops by clock domain
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
    incr flop_count
  }
}

# chains that no hardened block uses, west to east by scan_in pin
# Each clock domain gets chains of its own, so no chain crosses domains.
set chains {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  if { [reaches_block [$bterm getNet] forward] || [reaches_block [$out getNet] backward] } {
    continue
  }
  set box [$bterm getBBox]
  lappend chains [list [$box xMin] [$box yMin] $index $bterm $out]
}
set chains [lsort -integer -index 0 $chains]
if { [dict size $domains] > [llength $chains] } {
  utl::error FLW 741 "[dict size $domains] clock domains need a chain each, [llength $chains] chains are free."
}

# Domains take the chains from west to east, the largest first, so that the
# constraints can name each chain's clock (the top's reg_clk chain is the
# easternmost).
set ordered {}
foreach root [lsort [dict keys $domains]] {
  lappend ordered [list [llength [dict get $domains $root]] $root]
}
set sorted_domains {}
foreach item [lsort -integer -decreasing -index 0 $ordered] {
  dict set sorted_domains [lindex $item 1] [dict get $domains [lindex $item 1]]
}
set domains $sorted_domains

# chains for each domain, by flop count
set share {}
dict for {root flops} $domains {
  dict set share $root 1
}
for { set spare [expr { [llength $chains] - [dict size $domains] }] } { $spare > 0 } { incr spare -1 } {
  set best ""
  dict for {root flops} $domains {
    set load [expr { double([llength $flops]) / [dict get $share $root] }]
    if { $best eq "" || $load > $best_load } {
      set best $root
      set best_load $load
    }
  }
  dict incr share $best
}

# order of a slice
# A domain's flops are cut into slices from west to east, one a chain. The
# chain runs away from its scan_in pin through the western half of its slice
# and back through the eastern half, band by band, to end near scan_out.
proc band_order { flops from_north band_height core descending_x } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if { $from_north } {
      set band [expr { ([$core yMax] - $y) / $band_height }]
    } else {
      set band [expr { ($y - [$core yMin]) / $band_height }]
    }
    set key_x [expr { ($band % 2 == $descending_x) ? $x : -$x }]
    lappend keyed [list $band $key_x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc by_x { flops } {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

set chain_report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set next_chain 0
set unloaded_outputs 0
dict for {root flops} $domains {
  set slices [dict get $share $root]
  set flops [by_x $flops]
  set per_slice [expr { double([llength $flops]) / $slices }]

  for { set s 0 } { $s < $slices } { incr s } {
    lassign [lindex $chains $next_chain] pin_x pin_y index scan_in scan_out
    incr next_chain
    set slice [lrange $flops [expr { round($s * $per_slice) }] [expr { round(($s + 1) * $per_slice) - 1 }]]
    set half [expr { [llength $slice] / 2 }]
    set from_north [expr { $pin_y > ([$core yMin] + [$core yMax]) / 2 }]
    set outbound [band_order [lrange $slice 0 [expr { $half - 1 }]] $from_north $band_height $core 0]
    set inbound [band_order [lrange $slice $half end] [expr { !$from_north }] $band_height $core 1]
    set chain [concat $outbound $inbound]

    # a synchronizer's first stage must not drive the scan output
    set last [expr { [llength $chain] - 1 }]
    while { $last >= 0 && [string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $chain $last] getName]] } {
      incr last -1
    }
    if { $last < 0 } {
      utl::error FLW 742 "Chain $index holds only synchronizer first stages."
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    # stitch
    clear_scan_output $block $scan_out
    if { [llength [[$scan_out getNet] getBTerms]] > 1 } {
      set own_net [odb::dbNet_create $block "scan_out_net_$index"]
      $scan_out disconnect
      $scan_out connect $own_net
    }
    set shift_net [$scan_in getNet]
    foreach inst $chain {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $shift_net
      set output [$inst findITerm QN]
      set shift_net [$output getNet]
      if { $shift_net == "NULL" } {
        set shift_net [odb::dbNet_create $block "scan_shift_[incr unloaded_outputs]"]
        $output connect $shift_net
      }
    }
    set tail [lindex $chain end]
    regexp {_(ASAP7_75t_\w+)$} [[$tail getMaster] getName] -> suffix
    set buffer [odb::dbInst_create $block [$db findMaster "BUFx2_$suffix"] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $shift_net
    [$buffer findITerm Y] connect [$scan_out getNet]
    $buffer setLocation {*}[$tail getLocation]
    $buffer setPlacementStatus PLACED

    puts $chain_report "chain $index $root [llength $chain]"
    foreach inst $chain {
      puts $chain_report "  [$inst getName]"
    }
    puts "Scan chain $index: [llength $chain] flops of $root"
  }
}
close $chain_report
puts "Scan stitch: $flop_count flops in $next_chain chains"

# The scan output buffers come after the power grid's connection, so their
# supply pins are joined here.
global_connect

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
