# Scan chains ordered by clock leaf once the tree is built
#
# A shift path between two flops on one clock leaf has hold in hand, one
# between two leaves mostly does not. In the bank before this step (run
# scan-a), 32 of 1,127 links on one leaf were under the 15 ps hold margin
# and 2,295 of 2,426 links between leaves were, each of which then took a
# hold buffer. Each chain keeps its flops, its ends and its length; its flops
# are regrouped by leaf, the leaves in the order in which the chain first
# reached them, so that the chain changes leaf about once a leaf. Inside a
# leaf the chain runs from the flop nearest the previous one by nearest
# neighbours, shortened by reversing segments, towards the next leaf's
# centre. Only the SI pins and the scan output buffer's input move; each
# flop's QN net stays. The chain list in the results is written anew.

set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

proc flop_xy { inst } {
  return [$inst getLocation]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# length of a path of points, from an entry point (or none) to an exit
# point (or none)
proc path_length { entry points exit } {
  set length 0
  set previous $entry
  foreach point $points {
    if { $previous ne "" } {
      set length [expr { $length + [distance $previous $point] }]
    }
    set previous $point
  }
  if { $exit ne "" } {
    set length [expr { $length + [distance $previous $exit] }]
  }
  return $length
}

# order of one leaf's flops: nearest neighbours from the entry point, then
# segment reversals while one shortens the path; with no entry point the
# first flop stays first
proc leaf_order { flops entry exit } {
  set points {}
  foreach inst $flops {
    dict set points $inst [flop_xy $inst]
  }
  set rest $flops
  set path {}
  set current $entry
  if { $entry eq "" } {
    lappend path [lindex $rest 0]
    set rest [lrange $rest 1 end]
    set current [dict get $points [lindex $path 0]]
  }
  while { [llength $rest] > 0 } {
    set best ""
    foreach inst $rest {
      set d [distance $current [dict get $points $inst]]
      if { $best eq "" || $d < $best_d } {
        set best $inst
        set best_d $d
      }
    }
    lappend path $best
    set rest [lsearch -all -inline -not -exact $rest $best]
    set current [dict get $points $best]
  }

  set first [expr { $entry eq "" ? 1 : 0 }]
  set n [llength $path]
  set xy {}
  foreach inst $path {
    lappend xy [dict get $points $inst]
  }
  set cost [path_length $entry $xy $exit]
  set improved 1
  while { $improved } {
    set improved 0
    for { set i $first } { $i < $n - 1 } { incr i } {
      for { set j [expr { $i + 1 }] } { $j < $n } { incr j } {
        set trial [concat [lrange $xy 0 [expr { $i - 1 }]] [lreverse [lrange $xy $i $j]] [lrange $xy [expr { $j + 1 }] end]]
        set trial_cost [path_length $entry $trial $exit]
        if { $trial_cost < $cost } {
          set xy $trial
          set path [concat [lrange $path 0 [expr { $i - 1 }]] [lreverse [lrange $path $i $j]] [lrange $path [expr { $j + 1 }] end]]
          set cost $trial_cost
          set improved 1
        }
      }
    }
  }
  return $path
}

proc centre { flops } {
  set sx 0
  set sy 0
  foreach inst $flops {
    lassign [flop_xy $inst] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $flops]
  return [list [expr { $sx / $n }] [expr { $sy / $n }]]
}

proc leaf_of { inst } {
  return [[[$inst findITerm CLK] getNet] getName]
}

# chains as scan_stitch.tcl wrote them
set chains {}
set handle [open $chain_file r]
while { [gets $handle line] >= 0 } {
  if { [regexp {^chain (\S+) (\S+) (\d+)$} $line -> index root length] } {
    lappend chains [list $index $root {}]
  } elseif { [regexp {^\s+(\S+)$} $line -> name] } {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 770 "Scan flop $name of the chain list is not in the design."
    }
    lset chains end 2 [concat [lindex $chains end 2] [list $inst]]
  } else {
    utl::error FLW 771 "Unread line in $chain_file: $line"
  }
}
close $handle

# buffers on chain links
# Where SCAN_LINK_REPEATERS is 1, a flop's scan input that repair has put
# behind a buffer goes back onto the previous flop's output before the chain
# is checked, and a buffer left without loads is removed. In the 512-set
# bank a spare flop at a column's foot took its scan input from a flop 100 um
# away, and the slew repair after global placement buffered that link
# (run bank512-f).
if { [env_var_equals SCAN_LINK_REPEATERS 1] } {
  set unbuffered 0
  foreach chain $chains {
    set previous ""
    foreach inst [lindex $chain 2] {
      if { $previous ne "" } {
        set output_net [[$previous findITerm QN] getNet]
        set scan_input [$inst findITerm SI]
        for { set depth 0 } { $depth < 8 && [$scan_input getNet] != $output_net } { incr depth } {
          set net [$scan_input getNet]
          set driver "NULL"
          foreach iterm [$net getITerms] {
            if { [$iterm isOutputSignal] } {
              set driver [$iterm getInst]
            }
          }
          if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
            break
          }
          $scan_input disconnect
          $scan_input connect [[$driver findITerm A] getNet]
          if { [llength [$net getITerms]] == 1 } {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
          }
          incr unbuffered
        }
      }
      set previous $inst
    }
  }
  puts "Scan inputs taken off repair buffers: $unbuffered"
}

set report [open $chain_file w]
set links_before 0
set links_after 0
set length_before 0
set length_after 0
foreach chain $chains {
  lassign $chain index root flops

  # the chain must stand as written: each flop's SI on the previous flop's QN
  set head_net [[lindex $flops 0] findITerm SI]
  set head_net [$head_net getNet]
  set previous ""
  foreach inst $flops {
    if { $previous ne "" } {
      if { [[$inst findITerm SI] getNet] != [[$previous findITerm QN] getNet] } {
        utl::error FLW 772 "Chain $index is broken at [$inst getName]."
      }
      if { [leaf_of $inst] ne [leaf_of $previous] } {
        incr links_before
      }
      set length_before [expr { $length_before + [distance [flop_xy $previous] [flop_xy $inst]] }]
    }
    set previous $inst
  }
  set tail_net [[$previous findITerm QN] getNet]
  set tail_buffer [$block findInst "scan_out_buffer_$index"]
  if { $tail_buffer == "NULL" || [[$tail_buffer findITerm A] getNet] != $tail_net } {
    utl::error FLW 773 "Chain $index does not end on scan_out_buffer_$index."
  }

  # leaves in the order the chain first reaches them
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [leaf_of $inst] $inst
  }
  set order {}
  set names [dict keys $leaves]
  set entry ""
  for { set k 0 } { $k < [llength $names] } { incr k } {
    set members [dict get $leaves [lindex $names $k]]
    set exit ""
    if { $k + 1 < [llength $names] } {
      set exit [centre [dict get $leaves [lindex $names [expr { $k + 1 }]]]]
    }
    set part [leaf_order $members $entry $exit]
    set order [concat $order $part]
    set entry [flop_xy [lindex $part end]]
  }

  # a synchronizer's first stage must not drive the scan output
  set last [expr { [llength $order] - 1 }]
  while { $last >= 0 && [string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $order $last] getName]] } {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # stitch again: only SI pins and the output buffer's input move
  set shift_net $head_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
  }
  [$tail_buffer findITerm A] disconnect
  [$tail_buffer findITerm A] connect $shift_net

  set previous ""
  foreach inst $order {
    if { $previous ne "" } {
      if { [leaf_of $inst] ne [leaf_of $previous] } {
        incr links_after
      }
      set length_after [expr { $length_after + [distance [flop_xy $previous] [flop_xy $inst]] }]
    }
    set previous $inst
  }
  puts $report "chain $index $root [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "Scan chain $index: [llength $order] flops on [dict size $leaves] clock leaves"
}
close $report
set microns [[$block getTech] getDbUnitsPerMicron]
puts "Scan links between clock leaves: $links_before before, $links_after after"
puts [format "Scan links' length from flop to flop: %.0f um before, %.0f um after" \
  [expr { double($length_before) / $microns }] [expr { double($length_after) / $microns }]]
