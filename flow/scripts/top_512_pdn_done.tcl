# Inner M8 straps of both nets over the banks, then the floorplan's own steps
#
# Sign-off draws each bank's current where its M5 supply pins cross the
# bank's middle row, and from there it runs along 0.12 um of M5 (3.9 ohm a
# micron) to the nearest M8 strap of its net. The pairs stand 4.8 um apart,
# so the middle row of a bank can lie up to 4.8 um from a strap of one net,
# which at the derivative's 51 mW a bank would take most of the 2% share on
# M5 alone. Every gap between two pair straps over a bank row therefore takes
# an inner strap of the net opposite the strap below it, so that each net has
# a strap every 4.8 um over the banks and no point of a bank pin lies more
# than 2.4 um from a stack of its net.
#
# pdngen draws no second set of straps on a layer that already has one, so
# the inner straps and their vias are drawn here, from the vias that pdngen
# made for the pairs. They stop INNER_STRAP_INSET um short of the die's
# edges, so that the block's M8 pins stay those of the pairs.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [ord::microns_to_dbu $::env(INNER_STRAP_WIDTH)]
set inset [ord::microns_to_dbu $::env(INNER_STRAP_INSET)]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set nets {VDD VSS}
set other {VDD VSS VSS VDD}

proc fail { message } {
  utl::error FLW 791 "Inner straps: $message"
}

# the pairs' M8 straps, the M9 straps and the stacks of each net
set straps {}
set m9_columns {}
set stacks {}
foreach net_name $nets {
  dict set straps $net_name {}
  dict set m9_columns $net_name {}
  dict set stacks $net_name {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via ne "NULL" && [string match VIA56_* [$via getName]] } {
          dict lappend stacks $net_name [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        }
        continue
      }
      if { [$box getTechLayer] eq $m8 && [$box getDX] > [$box getDY] } {
        dict lappend straps $net_name [list [$box yMin] [$box yMax] [$box getDirection] [$box getWireShapeType]]
      } elseif { [$box getTechLayer] eq $m9 } {
        dict lappend m9_columns $net_name [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
  if { [dict get $straps $net_name] == {} || [dict get $m9_columns $net_name] == {} || [dict get $stacks $net_name] == {} } {
    fail "$net_name has no M8 pairs, M9 straps or stacks to the banks"
  }
}

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend banks $inst
  }
}
if { $banks == {} } {
  fail "no bank"
}

# the pairs' stack from M5 to M8, and an M8 to M9 array of the inner strap's height
set stack_vias {}
foreach name {VIA56_8_1_78_78 via6_7_120_704_8_1_78_78 via7_8_120_704_8_1_78_78} {
  set via [$block findVia $name]
  if { $via eq "NULL" } {
    fail "the grid has no via $name"
  }
  lappend stack_vias $via
}
# Where two vias of the stack meet on a layer with boxes of different shapes,
# their union bends, which the rules forbid (M6.AUX.3), so a fill box of the
# union's bounds joins them, as pdngen's own stacks carry.
set fills {}
foreach via $stack_vias {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { [$layer getType] eq "ROUTING" } {
      dict lappend fills [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set fill_boxes {}
dict for {name boxes} $fills {
  set bounds [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
  if { [lsearch -exact $boxes $bounds] < 0 } {
    lappend fill_boxes [list [$tech findLayer $name] {*}$bounds]
  }
}

set pair_via [$block findVia via8_9_1600_1600_14_14_114_114]
if { $pair_via eq "NULL" } {
  fail "the grid has no via via8_9_1600_1600_14_14_114_114"
}
set params [$pair_via getViaParams]
set cut_pitch [expr { [$params getYCutSize] + [$params getYCutSpacing] }]
set enclosure [expr { max([$params getYTopEnclosure], [$params getYBottomEnclosure]) }]
set rows [expr { ($width - 2 * $enclosure - [$params getYCutSize]) / $cut_pitch + 1 }]
$params setNumCutRows $rows
set m9_via [odb::dbVia_create $block "via8_9_1600_[expr { $width }]_${rows}_14_114_114"]
$m9_via setViaGenerateRule [$pair_via getViaGenerateRule]
$m9_via setViaParams $params
if { [[$m9_via getBBox] getDY] > $width } {
  fail "the M8 to M9 array is [[$m9_via getBBox] getDY] high, over the strap's $width"
}

# every strap's edges, for the gaps
set all_straps {}
foreach net_name $nets {
  foreach strap [dict get $straps $net_name] {
    lappend all_straps [list {*}[lrange $strap 0 1] $net_name]
  }
}
set all_straps [lsort -integer -index 0 $all_straps]

# an inner strap in each gap over a bank row
set drawn {VDD 0 VSS 0}
set stacked 0
set fed 0
foreach below [lrange $all_straps 0 end-1] above [lrange $all_straps 1 end] {
  lassign $below below_low below_high below_net
  lassign $above above_low above_high above_net
  if { $below_net eq $above_net } {
    continue
  }
  set net_name [dict get $other $below_net]
  set room [expr { ($above_low - $below_high - $width) / 2 }]
  if { $room <= 0 } {
    continue
  }
  set low [expr { $below_high + $room }]
  set high [expr { $low + $width }]
  set middle [expr { ($low + $high) / 2 }]
  set over {}
  foreach bank $banks {
    set box [$bank getBBox]
    if { $low >= [$box yMin] && $high <= [$box yMax] } {
      lappend over $bank
    }
  }
  if { $over == {} } {
    continue
  }
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  lassign [lindex [dict get $straps $net_name] 0] - - direction shape
  odb::dbSBox_create $swire $m8 [expr { [$die xMin] + $inset }] $low [expr { [$die xMax] - $inset }] $high \
    $shape $direction $width
  dict incr drawn $net_name
  foreach x [lsort -integer -unique [dict get $m9_columns $net_name]] {
    odb::dbSBox_create $swire $m9_via $x $middle $shape
    incr fed
  }
  foreach bank $over {
    set box [$bank getBBox]
    set columns {}
    foreach stack [dict get $stacks $net_name] {
      lassign $stack x y
      if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
        dict set columns $x 1
      }
    }
    foreach x [lsort -integer [dict keys $columns]] {
      foreach via $stack_vias {
        odb::dbSBox_create $swire $via $x $middle $shape
      }
      foreach fill $fill_boxes {
        lassign $fill layer x_low y_low x_high y_high
        odb::dbSBox_create $swire $layer [expr { $x + $x_low }] [expr { $middle + $y_low }] \
          [expr { $x + $x_high }] [expr { $middle + $y_high }] DRCFILL
      }
      incr stacked
    }
  }
}
if { [dict get $drawn VDD] == 0 || [dict get $drawn VSS] == 0 || $stacked == 0 || $fed == 0 } {
  fail "$drawn straps, $stacked stacks, $fed M9 arrays drawn"
}
puts "Inner straps over the banks: VDD [dict get $drawn VDD], VSS [dict get $drawn VSS],\
  with $stacked stacks to the banks' pins and $fed M9 arrays"

source $::env(LAYOUT_SCRIPTS)/floorplan_done.tcl
